# READ-BACK OF ONE MODE AND CORNER
# Runs in sta alone, without the database: the hand-off netlist, SPEF and SDC on the kit's Liberty,
# then the block's own timing model. Every finding is printed as a "miss:" line.
source [file join [file dirname [info script]] handoff_figures.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set view $::env(READBACK_VIEW)
set failures 0

proc miss {message} {
  incr ::failures
  puts "miss: $message"
}

# Runs a command with its report and warnings caught, prints them, and returns the text.
proc captured {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    error $message
  }
  return $text
}

proc warnings_of {text} {
  return [regexp -all -inline -line {^Warning.*$} $text]
}

if {[catch {
  # LIBERTY OF THE KIT
  set stream [open $::env(READBACK_LIBERTY)]
  set liberty_files [split [string trim [read $stream]] \n]
  close $stream
  foreach liberty_file $liberty_files {
    read_liberty $liberty_file
  }

  # NETLIST
  read_verilog $handoff_dir/$design.v
  foreach warning [warnings_of [captured link_design $design]] {
    miss "netlist: $warning"
  }
  puts "netlist: [llength [get_cells *]] instances, [llength [get_ports *]] ports, [llength [get_nets *]] nets"

  # PARASITICS
  # A net that the SPEF leaves out would be timed as a bare pin without an error. Drivers without a
  # load (the tree builder's dummy loads, unused macro outputs) have no wire and are only counted.
  foreach warning [warnings_of [captured read_spef $handoff_dir/$design.spef]] {
    miss "parasitics: $warning"
  }
  set annotation [captured report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
          $annotation -> unannotated unannotated_pins partial partial_pins]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set unloaded 0
  foreach pin_name [concat $unannotated_pins $partial_pins] {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$loads > 0} {
      miss "parasitics: $pin_name drives $loads loads and has no parasitics"
    } else {
      incr unloaded
    }
  }
  puts "parasitics: $unannotated drivers unannotated and $partial partially, $unloaded of them without a load"

  # CONSTRAINTS
  # OpenSTA only warns about a name that matches nothing, and the constraint then holds nowhere.
  foreach warning [warnings_of [captured read_sdc $handoff_dir/$view.sdc]] {
    miss "constraints: $warning"
  }
  set setup [captured check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks]
  foreach warning [warnings_of $setup] {
    miss "constraints: $warning"
  }

  # FIGURES OF THE MODE SDC ON THE DATABASE
  set stream [open $::env(READBACK_FIGURES)]
  set expected {}
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 2} {
      dict set expected {*}$line
    }
  }
  close $stream
  dict for {name value} [timing_figures] {
    set reference -
    if {[dict exists $expected $name]} {
      set reference [dict get $expected $name]
    }
    puts [format "%-16s %12s %12s" $name $value $reference]
    if {$reference eq "-"} {
      miss "figures: $name is not among the figures of the database session"
    } elseif {[string is double -strict $value] && [string is double -strict $reference]} {
      if {abs($value - $reference) > 0.05} {
        miss "figures: $name $value ps, the mode SDC on the database gave $reference"
      }
    } elseif {$value ne $reference} {
      miss "figures: $name $value, the mode SDC on the database gave $reference"
    }
  }

  # TIMING MODEL
  foreach warning [warnings_of [captured read_liberty $handoff_dir/$view.lib]] {
    miss "timing model: $warning"
  }
  set model_cell [get_lib_cells -quiet $view/$design]
  if {$model_cell eq ""} {
    miss "timing model: no cell $design in library $view"
  } else {
    set model_pins {}
    foreach pin [get_lib_pins -quiet $view/$design/*] {
      dict set model_pins [get_name $pin] [get_property $pin direction]
    }
    set matched 0
    foreach port [get_ports *] {
      set name [get_name $port]
      if {![dict exists $model_pins $name]} {
        miss "timing model: no pin $name"
      } elseif {[dict get $model_pins $name] ne [get_property $port direction]} {
        miss "timing model: $name is [dict get $model_pins $name], the netlist has [get_property $port direction]"
      } else {
        incr matched
      }
    }
    puts "timing model: $matched of [llength [get_ports *]] ports found with their direction"
  }
} message]} {
  miss "read-back stopped: $message"
}

puts "read-back $view: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]

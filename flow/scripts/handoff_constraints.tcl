# HAND-OFF SDC AND HOLD FIGURES OF ONE MODE AND CORNER
# The mode SDC is read as the sign-off reads it, with the driving cells and the clock arrival
# measured on the built trees, so the figures here are the sign-off's.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] read_liberty_gates.tcl]
source [file join [file dirname [info script]] handoff_figures.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(CORNERS)
if {$mode ni {func shift} || $corner ni {slow typical fast}} {
  utl::error FLW 341 "HANDOFF_MODE must be func or shift and CORNERS one of slow, typical or fast"
}
set tag [dict get {slow ss typical tt fast ff} $corner]
set view $::env(DESIGN_NAME)_${mode}_$tag
set work_dir $::env(OBJECTS_DIR)/handoff
file mkdir $work_dir

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)
set_propagated_clock [all_clocks]

# HAND-OFF SDC
# The port delays of the mode SDC are taken against a register's clock pin (-reference_pin), which
# the chip cannot see. Each becomes a delay against the clock port: an input delay gains the clock
# arrival at that register and an output delay loses it, early for -min and late for -max, as
# OpenSTA times a reference pin.
write_sdc -no_timestamp -digits 4 $work_dir/${view}_written.sdc
set stream [open $work_dir/${view}_written.sdc]
set written [split [read $stream] \n]
close $stream

set references {}
set lines {}
foreach line $written {
  if {![regexp {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> command direction delay clock flags reference targets]} {
    lappend lines $line
    continue
  }
  if {![dict exists $references $reference]} {
    set pin [get_pins $reference]
    dict set references $reference [list $clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  lassign [dict get $references $reference] clock early late
  set sides [lsearch -all -inline -regexp $flags {^-(min|max)$}]
  if {[llength $sides] == 0} {
    set sides {-min -max}
  }
  set flags [lsearch -all -inline -not -regexp $flags {^-(min|max)$}]
  foreach side $sides {
    set arrival [expr {$side eq "-min" ? $early : $late}]
    set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    lappend lines "$command [format %.4f $value] -clock \[get_clocks {$clock}\] [join [concat $flags $side]] $targets"
  }
}
if {[dict size $references] == 0} {
  utl::error FLW 343 "write_sdc gave no port delay with a reference pin; the $mode SDC was not read as expected"
}

set header [list "# $view: the $mode constraints of $::env(DESIGN_NAME) at $tag, with no reference to another file." \
  "# Port delays count from the clock edge at the clock port. Each holds the budget of the mode plus" \
  "# the clock arrival (ps) at the register below, measured on 6_final.odb with 6_final.spef:"]
dict for {reference entry} $references {
  lassign $entry clock early late
  lappend header [format "#   %-9s early %8.2f  late %8.2f  %s" $clock $early $late $reference]
}
set stream [open $::env(HANDOFF_DIR)/$view.sdc w]
puts $stream [join [concat $header $lines] \n]
close $stream

# READ-BACK INPUTS
set stream [open $work_dir/liberty_$corner.txt w]
foreach library [get_libs *] {
  set file_name [get_property $library filename]
  if {$file_name ne ""} {
    puts $stream $file_name
  }
}
close $stream

# HOLD AND SLACK FIGURES
set stream [open $work_dir/$view.figures w]
dict for {name value} [timing_figures] {
  puts $stream "$name $value"
}
foreach endpoint [hold_endpoints 10] {
  lassign $endpoint pin slack
  puts $stream [format "endpoint %.2f %s" $slack $pin]
}
close $stream

# READ-BACK OF THE ABSTRACT AND THE PHYSICAL NETLIST
# Runs in a bare openroad on the kit's LEF files and the hand-off folder alone. Every finding is
# printed as a "miss:" line.
set handoff_dir $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set failures 0

proc miss {message} {
  incr ::failures
  puts "miss: $message"
}

if {[catch {
  set die_area {}
  set lef_files {}
  set stream [open $::env(READBACK_LAYOUT)]
  foreach line [split [read $stream] \n] {
    switch -- [lindex $line 0] {
      die_area { set die_area [lrange $line 1 end] }
      lef { lappend lef_files [lindex $line 1] }
    }
  }
  close $stream
  suppress_message ORD 2011
  foreach lef_file $lef_files {
    read_lef $lef_file
  }

  # PHYSICAL NETLIST
  # Fill, decap and taps have no Liberty, so this netlist is linked on the LEF alone.
  read_verilog $handoff_dir/${design}_physical.v
  link_design $design
  set physical 0
  set macros 0
  set instances [[ord::get_db_block] getInsts]
  foreach inst $instances {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      incr physical
    }
  }
  puts "physical netlist: [llength $instances] instances, $physical fill, decap and tap cells, $macros macros"
  if {$physical == 0} {
    miss "physical netlist: no fill, decap or tap cell"
  }

  # ABSTRACT
  read_lef $handoff_dir/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "$design.lef has no macro $design"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  lassign $die_area x1 y1 x2 y2
  set width [expr {round(($x2 - $x1) * $dbu)}]
  set height [expr {round(($y2 - $y1) * $dbu)}]
  puts [format "abstract: %.3f x %.3f um, class %s" [expr {double([$master getWidth]) / $dbu}] \
    [expr {double([$master getHeight]) / $dbu}] [$master getType]]
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    miss "abstract: size [$master getWidth] x [$master getHeight], the outline is $width x $height"
  }

  set sides {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    puts "pin $name [string tolower [$mterm getIoType]] [string tolower $type]"
    set layers {}
    set side ""
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        if {[$box xMin] == 0} {
          set side west
        } elseif {[$box xMax] == $width} {
          set side east
        } elseif {[$box yMin] == 0} {
          set side south
        } elseif {[$box yMax] == $height} {
          set side north
        }
      }
    }
    if {$type in {POWER GROUND}} {
      dict set supplies $name $type
      if {[lsort -unique $layers] ne "M7"} {
        miss "abstract: supply pin $name on [lsort -unique $layers], not on M7 alone"
      }
    } elseif {$side eq ""} {
      miss "abstract: pin $name does not reach the outline"
    } else {
      dict incr sides $side
    }
  }
  puts "abstract: signal pins by edge: $sides"
  if {![dict exists $supplies VDD] || [dict get $supplies VDD] ne "POWER"
      || ![dict exists $supplies VSS] || [dict get $supplies VSS] ne "GROUND"} {
    miss "abstract: supply pins are $supplies, not VDD (power) and VSS (ground)"
  }
} message]} {
  miss "read-back stopped: $message"
}

puts "read-back layout: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]

# DETAILED ROUTE AFTER THE REPAIR
# The repair rounds left their touched nets with guides and no wires, and every other net with the
# wires of the previous route. With ECO_ROUTE_FROM_GUIDES set, every wire is removed first and the
# block is routed again from its guides. No timing is loaded, to keep the peak memory down.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Wire signatures (entries and opcodes of the wire encoding), to count afterwards the nets whose
# wires the router left as they were.
proc wire_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
      dict set signatures [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $signatures
}

proc destroy_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# SHORTS ON THE MACROS
# On build 15 both routes left M4 wires on the outer supply rails of the macros (the first route two,
# the repair's route three), which the router's own checker marks as shorts to VSS and to the macro,
# while the route ended with 0 violations. The checker runs again over each macro's box; the nets of
# its shorts lose their wires and are routed again, and a short that is left stops the stage.
proc macro_short_nets {block report} {
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    file delete $report
    drt::check_drc -box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] -output_file $report
    if {![file exists $report]} {
      continue
    }
    set file [open $report]
    set text [read $file]
    close $file
    foreach {line sources} [regexp -all -inline {violation type: Short\s+srcs: ([^\n]*)} $text] {
      foreach source $sources {
        if {[string match net:* $source]} {
          set net [$block findNet [string range $source 4 end]]
          if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
          }
        }
      }
    }
  }
  return [lsort -unique $nets]
}

set before [wire_signatures $block]
set signal_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr signal_nets
  }
}
puts "ECO route: $signal_nets signal nets, [dict size $before] with wires, [expr {$signal_nets - [dict size $before]}] to route"

# The router's incremental mode, which keeps the other wires, did not converge. On build 16 (9,435 nets
# to route) each of its first passes ran over the whole die at the first route's peak memory, two pins
# without access (DRT-1231) sent it back to its first pass, and from its 9th pass to its 64th it stayed
# at 45,198 violations, mostly shorts on M2 and M3, with passes that took no time.
if {[info exists ::env(ECO_ROUTE_FROM_GUIDES)] && $::env(ECO_ROUTE_FROM_GUIDES)} {
  set all_nets [lmap net [$block getNets] {$net getName}]
  puts "ECO route: wires removed from [destroy_wires $block $all_nets] nets, the block is routed from its guides"
}

# The first route's gcells (detail_route_grid.tcl), so that its wires and guides meet the same grid.
source $::env(PRE_DETAIL_ROUTE_TCL)
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt -droute_end_iter 64 -verbose 1]

# The router can stop on a pin with no access point (DRT-1231) on a net next to a new cell. Those
# nets lose their wires and the route runs again, at most three times. The database keeps the
# escaped names that the router prints.
set attempt 1
while {[catch {detailed_route {*}$route_args} message]} {
  set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set text [read $log]
  close $log
  set blocked {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend blocked [[$iterm getNet] getName]
    }
  }
  if {![llength $blocked] || $attempt >= 3} {
    utl::error FLW 321 "Detailed routing of the ECO stopped: $message"
  }
  puts "ECO route: routing again after removing the wires of [destroy_wires $block [lsort -unique $blocked]] nets at pins without access"
  incr attempt
}
# The shorts on the macros get two routes of their own, apart from the retries above.
set short_report $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_macro_shorts.rpt
set shorted [macro_short_nets $block $short_report]
set short_attempt 0
while {[llength $shorted]} {
  if {$short_attempt >= 2} {
    utl::error FLW 324 "Detailed routing of the ECO left shorts on the macros: [join $shorted]"
  }
  puts "ECO route: routing again after removing the wires of [destroy_wires $block $shorted] nets with shorts on the macros: [join $shorted]"
  incr short_attempt
  detailed_route {*}$route_args
  set shorted [macro_short_nets $block $short_report]
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_antennas.log

set after [wire_signatures $block]
set unchanged 0
dict for {name signature} $before {
  if {[dict exists $after $name] && [dict get $after $name] eq $signature} {
    incr unchanged
  }
}
puts "ECO route: [dict size $after] nets with wires, $unchanged of the [dict size $before] wired before are unchanged"

# Renamed into place, as the SPEF of eco_extract.tcl.
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
write_db $output.partial
file rename -force $output.partial $output

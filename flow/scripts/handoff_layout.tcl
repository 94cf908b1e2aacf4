# ABSTRACT AND NETLISTS
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set handoff_dir $::env(HANDOFF_DIR)
set block [ord::get_db_block]
write_abstract_lef -bloat_occupied_layers $handoff_dir/$::env(DESIGN_NAME).lef
write_verilog $handoff_dir/$::env(DESIGN_NAME).v -remove_cells [find_physical_only_masters]
write_verilog -include_pwr_gnd $handoff_dir/$::env(DESIGN_NAME)_physical.v

# HOLD BUFFER AREA
# Counted as the own hold-buffer check counts them: the resizer's hold* instances and the kit's HB*
# delay cells, against every standard cell but fill, decap, taps and macros.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match hold* [$inst getName]] || [string match HB*_ASAP7_75t_* $name]} {
    lassign [expr {[dict exists $buffers $name] ? [dict get $buffers $name] : {0 0.0}}] count sum
    dict set buffers $name [list [incr count] [expr {$sum + $area}]]
  }
}
if {$cell_area == 0.0} {
  utl::error FLW 340 "6_final.odb has no standard cells"
}

set work_dir $::env(OBJECTS_DIR)/handoff
file mkdir $work_dir
set stream [open $work_dir/hold_buffers.txt w]
puts $stream "cell_area [format %.3f $cell_area]"
dict for {master entry} $buffers {
  puts $stream "buffer $master [join $entry]"
}
close $stream

# READ-BACK INPUTS
# The read-back runs outside the flow, so it takes the outline and the kit's LEF files from here.
set stream [open $work_dir/layout.txt w]
puts $stream "die_area $::env(DIE_AREA)"
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  puts $stream "lef $lef"
}
close $stream

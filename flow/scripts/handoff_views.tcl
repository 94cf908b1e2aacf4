# TIMING MODEL OF ONE MODE AND CORNER
# A session holds one corner, because with several corners loaded the fast model took the slow
# clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] read_liberty_gates.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(CORNERS)
if {$mode ni {func shift} || $corner ni {slow typical fast}} {
  utl::error FLW 341 "HANDOFF_MODE must be func or shift and CORNERS one of slow, typical or fast"
}
set view $::env(DESIGN_NAME)_${mode}_[dict get {slow ss typical tt fast ff} $corner]
set work_dir $::env(OBJECTS_DIR)/handoff
file mkdir $work_dir

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model counts an input's driving cell into every arc from that input, the clock
# port's into every arc of its clock, and the chip adds its own driver again. The SDC is read as
# before the tree, without the reference pins of the port delays, which the model leaves out anyway.
# On build 14 a model written after reading them gave rec_tvalid a clock-to-output 52 ps above the
# path that OpenSTA times at SS.
set stream [open $::env([string toupper $mode]_SDC)]
set constraints [lsearch -all -inline -not -glob [split [read $stream] \n] "set_driving_cell *"]
close $stream
set stream [open $work_dir/${view}_undriven.sdc w]
puts $stream [join $constraints \n]
close $stream

set ::clock_tree_built 0
read_sdc $work_dir/${view}_undriven.sdc
set_propagated_clock [all_clocks]
write_timing_model -scene $corner -library_name $view -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_DIR)/$view.lib

# SUPPLY PINS
# The model gives the supply ports as inputs without arcs. They become pg_pins, as in the kit's
# cells, so that the chip finds them as supplies, as the LEF has them.
set stream [open $::env(HANDOFF_DIR)/$view.lib]
set model [read $stream]
close $stream
set replaced 0
foreach {supply type} {VDD primary_power VSS primary_ground} {
  incr replaced [regsub "pin\\(\"$supply\"\\) \{\[^\}\]*\}" $model \
    "pg_pin(\"$supply\") \{\n      pg_type : $type;\n      voltage_name : \"$supply\";\n    \}" model]
}
if {$replaced != 2 || ![regexp -line {^  nom_voltage\s*:\s*([0-9.]+);} $model -> voltage]} {
  utl::error FLW 346 "$view.lib: found $replaced of the supply pins VDD and VSS, or no nom_voltage"
}
regsub -line {^  nom_voltage\s*:.*$} $model "&\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);" model
set stream [open $::env(HANDOFF_DIR)/$view.lib w]
puts -nonewline $stream $model
close $stream

# LAYER RC
# M4 to M7 are correlated to the extraction of build 15's detailed route, since with the kit's values
# setup at SS read -13.5 ps on that build's global-route estimate and -65.3 ps on the extraction. Each
# value is the kit's, scaled by the ratio of extracted to estimated R and C over the 19,326 signal nets
# with at least 20 um of global route. M2 and M3 keep the kit's values, because the estimate overstates
# their short nets and understates their long ones, and no single value fits both.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M4 -resistance 2.2522E-02 -capacitance 2.1236E-01
set_layer_rc -layer M5 -resistance 1.9764E-02 -capacitance 1.6576E-01
set_layer_rc -layer M6 -resistance 1.1613E-02 -capacitance 1.9482E-01
set_layer_rc -layer M7 -resistance 1.3283E-02 -capacitance 1.6967E-01

# DERATES
# write_sdc leaves set_timing_derate out of the SDC that each stage hands to the next, so the
# derate lines of the functional SDC are applied again at every load.
set sdc_file [open $::env(FUNC_SDC)]
foreach line [split [read $sdc_file] \n] {
  if {[regexp {^(set_timing_derate|set typical_macros) } $line]} {
    eval $line
  }
}
close $sdc_file

source [file join [file dirname [info script]] fanout_buffers.tcl]

# FLOP SIZES
# Before the clock trees exist, each clock root net carries thousands of clock pins. Resizing one flop
# changes that net's load, and the delay calculator then walks every pin of the net for every load
# that it updates, so repair_design slowed to a few hundred nets a minute. The flops keep their
# synthesis size here and are sized by the timing repair after the tree.
set_dont_use [get_lib_cells {*/SDFH* */SDFL* */DFF* */DHL* */DLL*}]

# TEST PORTS
# The functional SDC holds scan_en and scan_mode by case analysis, and repair_design leaves constant
# nets alone, so their trunks across the die kept slews of over a nanosecond. They are released for
# the repair and held again after it (resize_finish.tcl).
unset_case_analysis [get_ports {scan_en scan_mode}]

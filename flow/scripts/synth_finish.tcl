# ABC BUFFERS
# ABC sizes its buffers for unplaced loads, and the flow buffers again from the placed sinks, so they
# are removed before the netlist is written. The floorplan's own removal then finds none.
remove_buffers

source [file join [file dirname [info script]] scan_swap.tcl]

# SIGN-OFF NETLIST
# The synthesized netlist that sign-off compares the layout with: mapped, scan flops in place, SI of
# each flop on its own QN until the chains are stitched.
write_verilog $::env(RESULTS_DIR)/1_3_synth.v

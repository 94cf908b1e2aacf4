# UNPACKED ARRAYS
# Arrays are mapped to flops here, ahead of the memory passes of synthesis. Those passes join the
# write ports of neighbouring words into one wide word, and the flops of a widened array then carry the
# names of other words (count[1][0] holds count[2][0]), which the sign-off's RTL comparison pairs by
# name. -nordff keeps the read registers out of the arrays, so they keep their names as well.
# The passes are called through yosys because proc is a Tcl command.
yosys proc
yosys memory -nowiden -nordff

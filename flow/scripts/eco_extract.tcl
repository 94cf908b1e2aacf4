# EXTRACTION WITHOUT A WRITE
# The extractor takes the router's patch wires off the database in memory (build 14's sign-off found
# 57,332 minimum area and 49,730 via enclosure markers after a database was written behind it). The
# routed databases are therefore extracted here, in a session that writes only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# Written under another name and then renamed, so that a session stopped while writing leaves no file
# that make would take for a finished stage.
set spef $::env(OBJECTS_DIR)/$::env(ECO_SPEF)
write_spef $spef.partial
file rename -force $spef.partial $spef

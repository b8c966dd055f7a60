set input $::env(BUILD)/$::env(EXTRACT_STAGE).odb
source flow/common/load.tcl

# Extraction drops the router's patches from the database, so it runs in a session of its own
# that writes nothing but the parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/$::env(EXTRACT_STAGE).spef

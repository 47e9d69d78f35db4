source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
read_db $results/$::env(EXTRACT_STAGE).odb

# Extraction drops the router's patches from the database in memory, so this
# session writes nothing but the parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$::env(EXTRACT_STAGE).spef

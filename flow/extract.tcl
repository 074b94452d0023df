# parasitics of the routed database, in a session of their own: extract_parasitics drops the router's
# patches from the database it works on, so the stage that repairs the routed database reads this file
# instead of extracting in its own session
read_db $::env(STAGE_DIR)/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/5_2_route.spef

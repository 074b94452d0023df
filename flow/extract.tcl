# parasitics of a routed database, in a session of their own: extract_parasitics drops the router's
# patches from the database it works on, so the stages after it read this file instead of extracting in
# their own session
set name [expr {[info exists ::env(EXTRACT)] ? $::env(EXTRACT) : "5_2_route"}]
read_db $::env(STAGE_DIR)/$name.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$name.spef

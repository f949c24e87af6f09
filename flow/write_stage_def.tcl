# DEF of a saved stage, for the early sign-off and the floorplan check
read_db $::env(RESULTS_DIR)/$::env(DEF_STAGE).odb
write_def $::env(DEF_FILE)

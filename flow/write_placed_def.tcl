# Placed DEF for the early sign-off and the floorplan check
read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(WORK_HOME)/mbrc_placed.def

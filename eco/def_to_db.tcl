# A database from a patched DEF, for the final report and the GDS

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(DB_DEF)
write_db $::env(DB_FILE)
puts "def_to_db: wrote $::env(DB_FILE)"

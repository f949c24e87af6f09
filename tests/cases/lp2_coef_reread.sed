# Enable the coefficient RAM at every entry, whatever the held words hold
s/^([[:space:]]*assign ram_enable = command_q \| )\(entry & ~held_hit\);/\1entry;/

# Enable the coefficient RAM at every entry, whatever the skip flags say
s/^([[:space:]]*assign ram_enable = command_q \| )\(entry & ~skip\);/\1entry;/

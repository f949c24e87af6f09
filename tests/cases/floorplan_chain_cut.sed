# Scan input of chain 3 cut from its first flop
s/^(    - scan_in\[3\] \( PIN scan_in\[3\] \)) \( [^)]* SI \)/\1/

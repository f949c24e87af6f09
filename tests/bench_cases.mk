# Bench cases

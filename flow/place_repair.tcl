# Setup repair after detailed placement

# Repair setup with ideal clocks, so that the placed design meets timing
# before the clock tree is built
estimate_parasitics -placement
repair_timing -setup -verbose

# Legalize the repaired cells
detailed_placement
estimate_parasitics -placement

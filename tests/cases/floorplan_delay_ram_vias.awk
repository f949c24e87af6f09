# Delay RAMs without M7 over them

BEGIN { rams = 0 }

# Read the RAM's size from its abstract, the first file. The second is a
# floorplan DEF, which is copied without the M6 to M7 vias that stand over a
# delay RAM, as when a band covers the RAMs.
FNR == NR {
    if ($1 == "SIZE") { width = $2; height = $4 }
    next
}

$1 == "UNITS" && $2 == "DISTANCE" { scale = $4 }

# Note each delay RAM's box from its placement
$1 == "-" && $3 == "fakeram7_128x64" {
    for (field = 4; field <= NF; field++) {
        if ($field == "(") {
            left[rams] = $(field + 1)
            bottom[rams] = $(field + 2)
            right[rams] = left[rams] + width * scale
            top[rams] = bottom[rams] + height * scale
            rams++
            break
        }
    }
}

# Drop the M6 to M7 vias whose origin lies over one of them
$1 == "NEW" && $NF ~ /^via6_7_/ {
    for (field = 2; field < NF; field++) {
        if ($field == "(") { x = $(field + 1); y = $(field + 2) }
    }
    for (ram = 0; ram < rams; ram++) {
        if (x > left[ram] && x < right[ram] && y > bottom[ram] && y < top[ram]) next
    }
}

{ print }

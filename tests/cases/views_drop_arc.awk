# Drops the hold arc of trig_valid from a Liberty file

/^    pin\("trig_valid"\)/ { in_pin = 1 }
in_pin && /^      timing\(\) \{/ { held = $0 "\n"; in_group = 1; next }
in_group {
    held = held $0 "\n"
    if ($0 ~ /^      \}$/) {
        in_group = 0
        if (held !~ /timing_type : hold_rising;/) printf "%s", held
    }
    next
}
in_pin && /^    \}$/ { in_pin = 0 }
{ print }

# Timing model against the flat block

# Limits in ps on the model's error. The model may be optimistic by no more
# than its tables' interpolation leaves. It may be pessimistic by more,
# because the router that writes it times the state-dependent arcs of some
# cells more widely than the open timer, by up to 16.6 ps on one AO32x1 at SS.
set optimistic_limit 2.0
set pessimistic_limit 25.0

lassign $argv out_dir report_file
set corners [lrange $argv 2 end]
set failures {}
set labels {setup setup hold hold late "c2q max" early "c2q min"}

proc label {class} {
    global labels
    if {[dict exists $labels $class]} {
        return [dict get $labels $class]
    }
    return $class
}

proc arc_text {key} {
    lassign $key pin clock class edge
    return "$pin $clock [label $class] $edge"
}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL views-check: $message"
}

# Returns the rows of a table file as lists, failing on a missing file or a
# line of the wrong width
proc read_table {file width} {
    if {![file readable $file] || [file size $file] == 0} {
        fail "no file $file"
        return {}
    }
    set stream [open $file]
    set rows {}
    foreach line [split [read $stream] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set row [split $line \t]
        if {[llength $row] != $width} {
            fail "unparsed line in $file: $line"
            continue
        }
        lappend rows $row
    }
    close $stream
    if {![llength $rows]} {
        fail "$file holds no rows"
    }
    return $rows
}

# Returns how much more the model asks of the chip than the flat block does
proc pessimism {class model flat} {
    if {$class eq "early"} {
        return [expr {$flat - $model}]
    }
    return [expr {$model - $flat}]
}

set report [list [format "%-6s %-18s %-8s %-8s %9s %9s %8s  %-8s %9s %9s %8s  %s" \
    corner port clock check model flat diff check model flat diff result]]
set summary {}

foreach corner $corners {
    set dir [file join $out_dir $corner]

    # Compare the port lists of the two sides
    set model_pins [lsort [lmap row [read_table [file join $dir model_pins.tsv] 2] { lindex $row 0 }]]
    set flat_pins [lsort [lmap row [read_table [file join $dir flat_pins.tsv] 2] { lindex $row 0 }]]
    foreach pin $flat_pins {
        if {$pin ni $model_pins} { fail "$corner $pin: port missing from the model" }
    }
    foreach pin $model_pins {
        if {$pin ni $flat_pins} { fail "$corner $pin: port missing from the flat block" }
    }

    # Read both sides' values by port, clock, class and data edge
    foreach side {model flat} {
        set $side {}
        foreach row [read_table [file join $dir $side.tsv] 5] {
            lassign $row pin clock class edge value
            if {![string is double -strict $value]} {
                fail "unparsed value in $dir/$side.tsv: [join $row { }]"
                continue
            }
            dict set $side [list $pin $clock $class $edge] $value
        }
    }
    dict for {key value} $flat {
        if {![dict exists $model $key]} { fail "$corner [arc_text $key]: arc missing from the model" }
    }
    dict for {key value} $model {
        if {![dict exists $flat $key]} { fail "$corner [arc_text $key]: arc missing from the flat block" }
    }

    # Keep, for each port, clock and class, the edge furthest from the flat block
    set rows {}
    set worst_optimism {0.0 -}
    set worst_pessimism {0.0 -}
    set compared 0
    dict for {key model_value} $model {
        if {![dict exists $flat $key]} continue
        lassign $key pin clock class edge
        set flat_value [dict get $flat $key]
        set excess [pessimism $class $model_value $flat_value]
        incr compared
        set arc [arc_text $key]
        if {$excess > $pessimistic_limit} {
            fail [format "%s %s: model %.2f ps, flat %.2f ps, %.2f ps pessimistic, over %.1f" \
                $corner $arc $model_value $flat_value $excess $pessimistic_limit]
        } elseif {-$excess > $optimistic_limit} {
            fail [format "%s %s: model %.2f ps, flat %.2f ps, %.2f ps optimistic, over %.1f" \
                $corner $arc $model_value $flat_value [expr {-$excess}] $optimistic_limit]
        }
        if {$excess > [lindex $worst_pessimism 0]} { set worst_pessimism [list $excess $arc] }
        if {$excess < [lindex $worst_optimism 0]} { set worst_optimism [list $excess $arc] }
        set row_key [list $pin $clock [expr {$class in {setup late} ? "late" : "early"}]]
        set size [expr {abs($model_value - $flat_value)}]
        if {![dict exists $rows $row_key] || $size > [lindex [dict get $rows $row_key] 0]} {
            dict set rows $row_key [list $size $class $model_value $flat_value $excess]
        }
    }
    if {!$compared} {
        fail "$corner: no arc was compared"
    }

    # Print one line per port and clock, late check first
    set ports {}
    dict for {row_key unused} $rows { dict set ports [lrange $row_key 0 1] 1 }
    foreach port_key [lsort -dictionary [dict keys $ports]] {
        lassign $port_key pin clock
        set cells {}
        set result ok
        foreach half {late early} {
            if {![dict exists $rows [list $pin $clock $half]]} {
                lappend cells [format "%-8s %9s %9s %8s" - - - -]
                continue
            }
            lassign [dict get $rows [list $pin $clock $half]] size class model_value flat_value excess
            lappend cells [format "%-8s %9.2f %9.2f %+8.2f" [label $class] $model_value $flat_value \
                [expr {$model_value - $flat_value}]]
            if {$excess > $pessimistic_limit || -$excess > $optimistic_limit} { set result FAIL }
        }
        lappend report [format "%-6s %-18s %-8s %s  %s  %s" $corner $pin $clock [lindex $cells 0] [lindex $cells 1] $result]
    }
    lappend summary [format "%s: %d arcs compared, worst pessimism %.2f ps (%s), worst optimism %.2f ps (%s)" \
        $corner $compared [lindex $worst_pessimism 0] [lindex $worst_pessimism 1] \
        [expr {-[lindex $worst_optimism 0]}] [lindex $worst_optimism 1]]
}

# Write the table, then the summary and the verdict
set stream [open $report_file w]
puts $stream [join $report \n]
close $stream
puts [join $report \n]
puts ""
puts "Limits: model at most $optimistic_limit ps optimistic and $pessimistic_limit ps pessimistic"
foreach line $summary { puts $line }
if {[llength $failures]} {
    puts "views-check timing: FAIL, faults: [llength $failures]"
    exit 1
}
puts "views-check timing: PASS"

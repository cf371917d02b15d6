# ============================================================================
# compare_pair.tcl  Flat against Liberty pass-through slack
# ============================================================================

# Usage: tclsh compare_pair.tcl CORNER FLAT LIBERTY REPORT LIMIT_PS MODEL

lassign $argv corner flat_file liberty_file report limit model_file

# Lines as "class pin side slack"; any other line stops the check
proc read_slacks {path} {
    if {![file exists $path]} {
        puts "FAIL models/$::corner no results $path"
        exit 1
    }
    set channel [open $path r]
    set slacks {}
    while {[gets $channel line] >= 0} {
        if {![regexp {^(input|abutment|output)\s+(\S+) (max|min) (-?[0-9.]+|none)$} $line -> class pin side value]} {
            puts "FAIL models/$::corner unparsed line in $path: $line"
            exit 1
        }
        dict set slacks [list $class $pin $side] $value
    }
    close $channel
    if {![dict size $slacks]} {
        puts "FAIL models/$::corner no slack in $path"
        exit 1
    }
    return $slacks
}

# Pin names with their bits gathered, as west_syn_data[0:71]
proc gather {pins} {
    set bits {}
    set singles {}
    foreach pin [lsort -dictionary $pins] {
        if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base bit]} {
            dict lappend bits $base $bit
        } else {
            lappend singles $pin
        }
    }
    set names $singles
    dict for {base list} $bits {
        set list [lsort -integer $list]
        if {[llength $list] == 1} {
            lappend names "$base\[$list\]"
        } else {
            lappend names "$base\[[lindex $list 0]:[lindex $list end]\] ([llength $list])"
        }
    }
    return [join [lsort -dictionary $names] ", "]
}

set flat [read_slacks $flat_file]
set liberty [read_slacks $liberty_file]
if {[lsort [dict keys $flat]] ne [lsort [dict keys $liberty]]} {
    puts "FAIL models/$corner the two views time different paths"
    exit 1
}
if {![file exists $model_file]} {
    puts "FAIL models/$corner no model $model_file"
    exit 1
}

# ----------------------------------------------------------------------------
# Differences by class and side
# ----------------------------------------------------------------------------

# max is the setup side of each path, min the hold side
set largest_by_group {}
set worst_by_group {}
set pins_by_group {}
set largest_by_side {max {0.0 ""} min {0.0 ""}}
set missing {}
dict for {key flat_slack} $flat {
    set liberty_slack [dict get $liberty $key]
    if {$flat_slack eq "none" || $liberty_slack eq "none"} {
        lappend missing $key
        continue
    }
    lassign $key class pin side
    set group [list $class $side]
    dict lappend pins_by_group $group $pin
    set difference [expr {$liberty_slack - $flat_slack}]
    if {![dict exists $largest_by_group $group]
            || abs($difference) > abs([lindex [dict get $largest_by_group $group] 0])} {
        dict set largest_by_group $group [list $difference $pin]
    }
    if {abs($difference) > abs([lindex [dict get $largest_by_side $side] 0])} {
        dict set largest_by_side $side [list $difference "$class $pin"]
    }
    if {![dict exists $worst_by_group $group]} {
        dict set worst_by_group $group [list $flat_slack $liberty_slack]
    }
    lassign [dict get $worst_by_group $group] flat_worst liberty_worst
    dict set worst_by_group $group [list [expr {min($flat_worst, $flat_slack)}] \
        [expr {min($liberty_worst, $liberty_slack)}]]
}

# ----------------------------------------------------------------------------
# Arcs of the model
# ----------------------------------------------------------------------------

# Each timing group of a pin, as its type and related pin
set channel [open $model_file r]
set arcs {}
set directions {}
set pin ""
set related ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^"\)]+)"?\s*\)} $line -> pin]} {
        set related ""
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
        dict set directions $pin $direction
    } elseif {$pin ne "" && [regexp {^\s*timing\s*\(} $line]} {
        set related ""
    } elseif {$pin ne "" && [regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> name]} {
        set related $name
    } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        dict set arcs [list $type $related] $pin 1
    }
}
close $channel
if {![dict size $arcs]} {
    puts "FAIL models/$corner no timing arcs in $model_file"
    exit 1
}

set arc_names {
    setup_rising        "input setup to"
    hold_rising         "input hold to"
    recovery_rising     "input recovery to"
    removal_rising      "input removal to"
    rising_edge         "output from"
    combinational       "combinational from"
    min_pulse_width     "pulse width of"
    minimum_period      "period of"
    min_clock_tree_path "clock tree, early, of"
    max_clock_tree_path "clock tree, late, of"
}
set timed {}
dict for {key pins} $arcs {
    foreach pin [dict keys $pins] {
        dict set timed $pin 1
    }
}
set untimed {}
dict for {pin direction} $directions {
    if {![dict exists $timed $pin]} {
        lappend untimed $pin
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $report w]
puts $out "corner $corner, slack in ps, limit $limit ps on Liberty minus flat for each path"
puts $out "model [file tail $model_file], flat timing [file tail $flat_file], model timing [file tail $liberty_file]"
puts $out ""
puts $out "Worst difference by side"
foreach side {max min} check {setup hold} {
    lassign [dict get $largest_by_side $side] difference where
    puts $out [format "  %-5s %8.2f ps  at %s" $check $difference $where]
}
puts $out ""
puts $out "Paths by class"
puts $out [format "  %-9s %-5s %5s %12s %12s %11s  %s" class check paths "worst flat" "worst model" difference "largest at"]
set largest 0.0
set where ""
foreach group [lsort [dict keys $largest_by_group]] {
    lassign [dict get $largest_by_group $group] difference pin
    lassign $group class side
    set check [dict get {max setup min hold} $side]
    puts $out [format "  %-9s %-5s %5d %12.2f %12.2f %11.2f  %s" $class $check \
        [llength [dict get $pins_by_group $group]] {*}[dict get $worst_by_group $group] $difference $pin]
    if {abs($difference) > $largest} {
        set largest [expr {abs($difference)}]
        set where "$group $pin"
    }
}
foreach key $missing {
    puts $out "  no path: $key"
}
puts $out ""
puts $out "Pins of each class"
foreach group [lsort [dict keys $pins_by_group]] {
    lassign $group class side
    if {$side eq "max"} {
        puts $out "  $class: [gather [dict get $pins_by_group $group]]"
    }
}
puts $out ""
puts $out "Arcs of the model, by kind and related pin"
set kinds [dict keys $arc_names]
foreach key [dict keys $arcs] {
    if {[lindex $key 0] ni $kinds} {
        lappend kinds [lindex $key 0]
    }
}
foreach kind $kinds {
    foreach key [lsort -index 1 [dict keys $arcs]] {
        lassign $key type related
        if {$type ne $kind} {
            continue
        }
        set name [expr {[dict exists $arc_names $type] ? [dict get $arc_names $type] : $type}]
        set pins [dict keys [dict get $arcs $key]]
        puts $out [format "  %-24s %-8s %4d pins: %s" $name $related [llength $pins] [gather $pins]]
    }
}
if {[llength $untimed]} {
    puts $out "  no arc: [gather $untimed]"
}
puts $out ""
puts $out "Each path"
puts $out [format "  %-9s %-5s %-22s %10s %10s %10s" class check pin flat model difference]
foreach key [lsort -dictionary [dict keys $flat]] {
    lassign $key class pin side
    set flat_slack [dict get $flat $key]
    set liberty_slack [dict get $liberty $key]
    if {$flat_slack eq "none" || $liberty_slack eq "none"} {
        puts $out [format "  %-9s %-5s %-22s %10s %10s" $class [dict get {max setup min hold} $side] $pin $flat_slack $liberty_slack]
        continue
    }
    puts $out [format "  %-9s %-5s %-22s %10.2f %10.2f %10.2f" $class [dict get {max setup min hold} $side] $pin \
        $flat_slack $liberty_slack [expr {$liberty_slack - $flat_slack}]]
}
close $out

lassign [dict get $largest_by_side max] setup_difference setup_at
lassign [dict get $largest_by_side min] hold_difference hold_at
set figure [format "setup worst difference %.2f ps (%s), hold %.2f ps (%s), over %d paths, limit %s ps" \
    $setup_difference $setup_at $hold_difference $hold_at [dict size $flat] $limit]
if {[llength $missing]} {
    puts "FAIL models/$corner [llength $missing] paths found in one view only, $figure"
    exit 1
}
if {$largest > $limit} {
    puts "FAIL models/$corner $figure"
    exit 1
}
puts "PASS models/$corner $figure"

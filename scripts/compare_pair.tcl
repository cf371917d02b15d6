# ============================================================================
# compare_pair.tcl  Flat against Liberty pass-through slack
# ============================================================================

# Usage: tclsh compare_pair.tcl CORNER FLAT LIBERTY REPORT LIMIT_PS

lassign $argv corner flat_file liberty_file report limit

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

set flat [read_slacks $flat_file]
set liberty [read_slacks $liberty_file]
if {[lsort [dict keys $flat]] ne [lsort [dict keys $liberty]]} {
    puts "FAIL models/$corner the two views time different paths"
    exit 1
}

# ----------------------------------------------------------------------------
# Differences by class and side
# ----------------------------------------------------------------------------

set largest_by_group {}
set worst_by_group {}
set missing {}
dict for {key flat_slack} $flat {
    set liberty_slack [dict get $liberty $key]
    if {$flat_slack eq "none" || $liberty_slack eq "none"} {
        lappend missing $key
        continue
    }
    lassign $key class pin side
    set group [list $class $side]
    set difference [expr {$liberty_slack - $flat_slack}]
    if {![dict exists $largest_by_group $group]
            || abs($difference) > abs([lindex [dict get $largest_by_group $group] 0])} {
        dict set largest_by_group $group [list $difference $pin]
    }
    if {![dict exists $worst_by_group $group]} {
        dict set worst_by_group $group [list $flat_slack $liberty_slack]
    }
    lassign [dict get $worst_by_group $group] flat_worst liberty_worst
    dict set worst_by_group $group [list [expr {min($flat_worst, $flat_slack)}] \
        [expr {min($liberty_worst, $liberty_slack)}]]
}

set out [open $report w]
puts $out "corner $corner, slack in ps, limit $limit ps on Liberty minus flat for each path"
puts $out [format "%-9s %-4s %12s %12s %11s  %s" class side "worst flat" "worst model" difference "largest at"]
set largest 0.0
set where ""
dict for {group item} $largest_by_group {
    lassign $item difference pin
    puts $out [format "%-9s %-4s %12.2f %12.2f %11.2f  %s" {*}$group {*}[dict get $worst_by_group $group] \
        $difference $pin]
    if {abs($difference) > $largest} {
        set largest [expr {abs($difference)}]
        set where "$group $pin"
    }
}
foreach key $missing {
    puts $out "no path: $key"
}
close $out

set figure [format "worst difference %.2f ps (%s) over %d paths, limit %s ps" $largest $where [dict size $flat] $limit]
if {[llength $missing]} {
    puts "FAIL models/$corner [llength $missing] paths found in one view only, $figure"
    exit 1
}
if {$largest > $limit} {
    puts "FAIL models/$corner $figure"
    exit 1
}
puts "PASS models/$corner $figure"

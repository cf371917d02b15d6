# ============================================================================
# check_idle_power.tcl  Idle against full-load standard-cell power
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl

set input    $::env(CHECK_INPUT)
set report   $::env(CHECK_REPORT)
set vcd      $::env(POWER_VCD)
set scope    $::env(POWER_SCOPE)
set limit    $::env(CHECK_IDLE_MAX_PCT)
set least    $::env(CHECK_ANNOTATED_MIN_PCT)
set stage    [file rootname [file tail $input]]

proc stop {text} {
    puts "FAIL idle-power/$::stage $text"
    exit 1
}

foreach name {CHECK_INPUT POWER_SPEF POWER_VCD POWER_LOG POWER_RTL_LOG} {
    if {![file exists $::env($name)]} {
        stop "no file $::env($name)"
    }
}
if {$corners ne "tt"} {
    stop "power is read at the typical corner alone, not at $corners"
}

# ----------------------------------------------------------------------------
# Workload intervals
# ----------------------------------------------------------------------------

# The netlist run must pass and mark the same intervals as the RTL run,
# whose figures placed the dump
proc figures {path} {
    set channel [open $path r]
    set found {}
    set passed 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^FIGURE (\S+) (-?[0-9.]+)$} $line -> name value]} {
            dict set found $name $value
        } elseif {$line eq "BENCH PASS"} {
            set passed 1
        } elseif {[regexp {BENCH FAIL|%Error|%Fatal} $line]} {
            set passed 0
            break
        }
    }
    close $channel
    if {!$passed} {
        stop "the workload did not pass in $path"
    }
    foreach name {full_load_start_ns full_load_end_ns idle_start_ns idle_end_ns} {
        if {![dict exists $found $name]} {
            stop "no FIGURE $name in $path"
        }
    }
    return $found
}
set marks [figures $::env(POWER_LOG)]
set rtl_marks [figures $::env(POWER_RTL_LOG)]
foreach name {full_load_start_ns full_load_end_ns idle_start_ns idle_end_ns} {
    if {[dict get $marks $name] != [dict get $rtl_marks $name]} {
        stop "$name is [dict get $marks $name] on the netlist and [dict get $rtl_marks $name] on RTL"
    }
}

# Time step of the dump from its header
set channel [open $vcd r]
set header ""
while {[gets $channel line] >= 0 && ![string match {*$enddefinitions*} $line]} {
    append header $line " "
    if {[regexp {\$timescale[^$]*\$end} $header]} {
        break
    }
}
close $channel
if {![regexp {\$timescale\s+([0-9]+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
    stop "unparsed time scale in $vcd"
}
set steps_per_ns [expr {1.0 / ($count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit])}]

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
load_stage $input
read_spef $::env(POWER_SPEF)
set scene [lindex [sta::scenes] 0]

# Standard-cell power of one interval: the design's total less the macros
# and pads, with internal, switching and leakage parts
proc interval_power {name from to} {
    global vcd scope steps_per_ns scene
    set begin [expr {round($from * $steps_per_ns)}]
    set end [expr {round($to * $steps_per_ns)}]
    read_vcd -scope $scope -begin_time $begin -end_time $end -nets $vcd
    with_output_to_variable annotation {report_activity_annotation}
    lassign [sta::design_power $scene] \
        total_internal total_switching total_leakage total \
        - - - sequential - - - combinational - - - clock \
        macro_internal macro_switching macro_leakage macro \
        pad_internal pad_switching pad_leakage pad
    set cells [expr {$total - $macro - $pad}]
    set parts [list \
        [expr {$total_internal - $macro_internal - $pad_internal}] \
        [expr {$total_switching - $macro_switching - $pad_switching}] \
        [expr {$total_leakage - $macro_leakage - $pad_leakage}] \
        $sequential $combinational $clock]
    return [list $cells $parts $macro $annotation]
}

# Share of pins with activity of their own, from the annotation report's
# lines of a source and a pin count
proc annotated_share {text} {
    set total 0
    set unannotated 0
    foreach line [split [string trim $text] \n] {
        if {![regexp {^(\S+)\s+([0-9]+)$} [string trim $line] -> source count]} {
            error "unparsed activity annotation line: $line"
        }
        incr total $count
        if {$source eq "unannotated"} {
            incr unannotated $count
        }
    }
    if {$total == 0} {
        error "no pin in the activity annotation"
    }
    expr {100.0 * ($total - $unannotated) / $total}
}

# ----------------------------------------------------------------------------
# Both intervals
# ----------------------------------------------------------------------------

set out [open $report w]
puts $out "stage        $stage"
puts $out "corner       tt, extracted wires, loads of the constraints"
puts $out "dump         $vcd"
set results {}
foreach {name from to} [list \
        full_load [dict get $marks full_load_start_ns] [dict get $marks full_load_end_ns] \
        idle [dict get $marks idle_start_ns] [dict get $marks idle_end_ns]] {
    lassign [interval_power $name $from $to] cells parts macro annotation
    dict set results $name $cells
    puts $out ""
    puts $out [format "%-10s %.1f to %.1f ns" $name $from $to]
    puts $out [format "  standard cells %8.3f mW (internal %.3f, switching %.3f, leakage %.3f;\
 registers %.3f, logic %.3f, clock tree %.3f)" [expr {$cells * 1e3}] {*}[lmap part $parts {expr {$part * 1e3}}]]
    puts $out [format "  macros         %8.3f mW, not counted" [expr {$macro * 1e3}]]
    puts $out [string trimright [regsub -all -line {^} $annotation "  "]]
    set share [annotated_share $annotation]
    puts $out [format "  pins with activity of their own %.1f%%" $share]
    if {$share < $least} {
        close $out
        stop [format "only %.1f%% of the pins have activity from the dump in %s, at least %s%% needed" $share $name $least]
    }
}
close $out

set full [dict get $results full_load]
set idle [dict get $results idle]
if {$full <= 0.0} {
    stop "no full-load power"
}
set ratio [expr {100.0 * $idle / $full}]
set figure [format "idle %.3f mW is %.1f%% of full load %.3f mW, limit %s%%" [expr {$idle * 1e3}] $ratio \
    [expr {$full * 1e3}] $limit]
if {$ratio <= $limit} {
    puts "PASS idle-power/$stage $figure"
    exit 0
}
puts "FAIL idle-power/$stage $figure"
exit 1

# ============================================================================
# power_groups.tcl  Workload power by part, group and flavour
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl

set input   $::env(POWER_INPUT)
set report  $::env(POWER_REPORT)
set table   $::env(POWER_CSV)
set vcd     $::env(POWER_VCD)
set scope   $::env(POWER_SCOPE)
set least   $::env(POWER_ANNOTATED_MIN_PCT)
set stage   [file rootname [file tail $input]]

proc stop {text} {
    puts "FAIL power-groups/$::stage $text"
    exit 1
}

foreach name {POWER_INPUT POWER_SPEF POWER_VCD POWER_LOG POWER_RTL_LOG POWER_DESIGN POWER_LIMITS} {
    if {![file exists $::env($name)]} {
        stop "no file $::env($name)"
    }
}
if {$corners ne "tt"} {
    stop "power is read at the typical corner alone, not at $corners"
}

# ----------------------------------------------------------------------------
# Full-load interval
# ----------------------------------------------------------------------------

# The netlist run must pass and mark the interval where the RTL run did
proc workload_marks {path} {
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
    foreach name {full_load_start_ns full_load_end_ns} {
        if {![dict exists $found $name]} {
            stop "no FIGURE $name in $path"
        }
    }
    return $found
}
set marks [workload_marks $::env(POWER_LOG)]
set rtl_marks [workload_marks $::env(POWER_RTL_LOG)]
foreach name {full_load_start_ns full_load_end_ns} {
    if {[dict get $marks $name] != [dict get $rtl_marks $name]} {
        stop "$name is [dict get $marks $name] on the netlist and [dict get $rtl_marks $name] on RTL"
    }
}
set from [dict get $marks full_load_start_ns]
set to [dict get $marks full_load_end_ns]

# Another interval replaces full load only where the bad-input rule asks
if {[info exists ::env(POWER_INTERVAL_NS)] && $::env(POWER_INTERVAL_NS) ne ""} {
    lassign $::env(POWER_INTERVAL_NS) from to
}
if {![string is double -strict $from] || ![string is double -strict $to] || $to <= $from} {
    stop "no interval from '$from' to '$to' ns"
}

# Time step of the dump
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

# The timer takes an interval outside the dump without a word, so the
# dump's first and last steps must enclose it
set channel [open $vcd r]
set first ""
while {[gets $channel line] >= 0} {
    if {[regexp {^#([0-9]+)$} $line -> first]} {
        break
    }
}
seek $channel [expr {max(0, [file size $vcd] - 65536)}] start
set tail [read $channel]
close $channel
set steps [regexp -all -inline -line {^#[0-9]+$} $tail]
if {$first eq "" || [llength $steps] == 0} {
    stop "no time step in $vcd"
}
set last [string range [lindex $steps end] 1 end]
set dump_from [expr {$first / $steps_per_ns}]
set dump_to [expr {$last / $steps_per_ns}]
if {$dump_from > $from || $dump_to < $to} {
    stop [format "the dump runs from %.1f to %.1f ns, not over %.1f to %.1f ns" $dump_from $dump_to $from $to]
}

# ----------------------------------------------------------------------------
# Fixed macro figures of the specification
# ----------------------------------------------------------------------------

# Macro names of the design file
set channel [open $::env(POWER_DESIGN) r]
set text [read $channel]
close $channel
if {![regexp {"macros"\s*:\s*\[([^\]]*)\]} $text -> list]} {
    stop "no macro list in $::env(POWER_DESIGN)"
}
set design_macros [regexp -all -inline {[A-Za-z0-9_]+} $list]
if {[llength $design_macros] == 0} {
    stop "empty macro list in $::env(POWER_DESIGN)"
}

# macro_mw lines of the limits file's [power] table
set channel [open $::env(POWER_LIMITS) r]
set section ""
set fixed_mw {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\[+([^\]]+)\]+\s*$} $line -> section]} {
        continue
    }
    if {$section eq "power" && [regexp {^\s*macro_mw\.(\S+)\s*=\s*(\S+)\s*$} $line -> name value]} {
        if {![string is double -strict $value]} {
            stop "unparsed macro figure: $line"
        }
        dict set fixed_mw $name $value
    }
}
close $channel
foreach name $design_macros {
    if {![dict exists $fixed_mw $name]} {
        stop "no macro_mw.$name in the \[power\] table of $::env(POWER_LIMITS)"
    }
}

# ----------------------------------------------------------------------------
# Design and activity at the typical corner
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
load_stage $input
read_spef $::env(POWER_SPEF)
set scene [lindex [sta::scenes] 0]

if {[catch {read_vcd -scope $scope -begin_time [expr {round($from * $steps_per_ns)}] \
        -end_time [expr {round($to * $steps_per_ns)}] -nets $vcd} message]} {
    stop "the dump was not read: $message"
}
with_output_to_variable annotation {report_activity_annotation}

# Share of pins with activity from the dump
set pins 0
set unannotated 0
foreach line [split [string trim $annotation] \n] {
    if {![regexp {^(\S+)\s+([0-9]+)$} [string trim $line] -> source number]} {
        stop "unparsed activity annotation line: $line"
    }
    incr pins $number
    if {$source eq "unannotated"} {
        incr unannotated $number
    }
}
if {$pins == 0} {
    stop "no pin in the activity annotation"
}
set annotated_pct [expr {100.0 * ($pins - $unannotated) / $pins}]
if {$annotated_pct < $least} {
    stop [format "only %.1f%% of the pins have activity from the dump, at least %s%% needed" $annotated_pct $least]
}

# ----------------------------------------------------------------------------
# Parts
# ----------------------------------------------------------------------------

lassign [sta::design_power $scene] \
    total_internal total_switching total_leakage total \
    - - - timer_sequential - - - timer_combinational - - - timer_clock \
    macro_internal macro_switching macro_leakage macro \
    pad_internal pad_switching pad_leakage pad
set cells_internal [expr {$total_internal - $macro_internal - $pad_internal}]
set cells_switching [expr {$total_switching - $macro_switching - $pad_switching}]
set cells_leakage [expr {$total_leakage - $macro_leakage - $pad_leakage}]
set cells [expr {$total - $macro - $pad}]
if {$cells <= 0.0 || $cells_switching <= 0.0} {
    stop [format "no standard-cell switching power (%.6f W in all) in %.1f to %.1f ns" $cells $from $to]
}

# ----------------------------------------------------------------------------
# Kind and named unit of each instance
# ----------------------------------------------------------------------------

# Unit of a name: its first hierarchy level, with the index of an array of
# instances (lane[3], u_weight_2) folded. The database keeps the escapes of
# the netlist's bracketed names
proc named_unit {name} {
    set name [string map {\\ {}} $name]
    if {[string match spare_* $name]} {
        return "spare cells"
    }
    if {![regexp {^([^.]+)\.} $name -> first]} {
        return ""
    }
    regsub {\[[0-9]+\]$} $first {[*]} first
    regsub {_[0-9]+$} $first {_*} first
    return $first
}

set register_masters {DFF* SDF* DHL* DLL* ASYNC*}

set block [ord::get_db_block]
set kind {}
set unit {}
set master_of {}
set master_area {}
set dbu [$block getDbUnitsPerMicron]
set physical 0
set macro_count {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "" || $sta_inst eq "NULL"} {
        stop "the timer has no instance $name"
    }
    set cell [$sta_inst liberty_cell]
    if {$cell eq "" || $cell eq "NULL"} {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
            incr physical
            continue
        }
        stop "$name ($master_name) has no Liberty cell"
    }
    dict set master_of $name $master_name
    dict set master_area $master_name [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        if {$master_name ni $design_macros} {
            stop "macro $name is a $master_name, which the design file does not list"
        }
        dict set kind $name macro
        dict incr macro_count $master_name
        continue
    }
    if {![regexp {_(R|L|SL)$} $master_name]} {
        stop "$name is a $master_name, whose name gives no threshold flavour"
    }

    # Clock tree as the timer's power groups take it: every output on a clock
    set outputs 0
    set clock_outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr outputs
            set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || $pin eq "NULL"} {
                stop "the timer has no pin $name/[[$iterm getMTerm] getName]"
            }
            if {[sta::is_clock $pin]} {
                incr clock_outputs
            }
        }
    }
    set register 0
    foreach pattern $register_masters {
        if {[string match $pattern $master_name]} {
            set register 1
        }
    }
    if {$outputs > 0 && $clock_outputs == $outputs} {
        dict set kind $name clock
    } elseif {$register} {
        dict set kind $name register
    } else {
        dict set kind $name logic
    }
    dict set unit $name [named_unit $name]
}
if {[dict size $macro_count] == 0} {
    stop "no macro in $input"
}

# ----------------------------------------------------------------------------
# Units of the unnamed logic
# ----------------------------------------------------------------------------

# Cells that synthesis and repair named (_123_, rebuffer, hold, port
# buffers) carry no hierarchy, so each is charged to the unit whose inputs
# its output reaches most, through further unnamed logic: register D, scan
# and enable pins, macro pins (the memory wrapper), clock-gate enables, or
# ports (top-level). Lane logic that feeds the edge store is charged to it
proc sink_unit {name} {
    set sink_kind [dict get $::kind $name]
    set sink_unit [dict get $::unit $name]
    if {$sink_kind eq "register" && [edge_store $sink_unit $name]} {
        return "$sink_unit edge store"
    }
    if {$sink_kind eq "logic" && $sink_unit eq ""} {
        return [fanout_unit $name]
    }
    if {$sink_unit eq ""} {
        return top-level
    }
    return $sink_unit
}

proc edge_store {unit name} {
    set name [string map {\\ {}} $name]
    expr {$unit eq {lane[*]} && ([string match {*.store\[*} $name] || [string match {*.entry_store\[*} $name])}
}

set charged {}
set visiting {}
proc fanout_unit {name} {
    if {[dict exists $::charged $name]} {
        return [dict get $::charged $name]
    }
    dict set ::visiting $name 1
    set votes {}
    foreach iterm [[$::block findInst $name] getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} {
            continue
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set sink_name [[$sink getInst] getName]
            if {$sink_name eq $name || [dict exists $::visiting $sink_name] || ![dict exists $::kind $sink_name]} {
                continue
            }
            if {[dict get $::kind $sink_name] eq "macro"} {
                dict incr votes [named_unit $sink_name]
            } else {
                dict incr votes [sink_unit $sink_name]
            }
        }
        foreach port [$net getBTerms] {
            dict incr votes top-level
        }
    }
    dict unset ::visiting $name

    # Most pins first, then by name, so that a tie is broken the same way
    # in every run
    set best top-level
    set most 0
    foreach candidate [lsort [dict keys $votes]] {
        if {[dict get $votes $candidate] > $most} {
            set best $candidate
            set most [dict get $votes $candidate]
        }
    }
    dict set ::charged $name $best
    return $best
}

interp recursionlimit {} 200000
set by_fanout {}
dict for {name what} $kind {
    if {$what eq "logic" && [dict get $unit $name] eq ""} {
        dict set unit $name [fanout_unit $name]
        dict incr by_fanout [dict get $unit $name]
    }
}

# ----------------------------------------------------------------------------
# Power of each instance into its group
# ----------------------------------------------------------------------------

# Group key: kind, unit. Sums: cells, internal, switching, leakage, total,
# cell area
proc add {sums key parts} {
    upvar $sums table
    if {![dict exists $table $key]} {
        dict set table $key {0 0.0 0.0 0.0 0.0 0.0}
    }
    set old [dict get $table $key]
    set new [list [expr {[lindex $old 0] + 1}]]
    foreach sum [lrange $old 1 end] part $parts {
        lappend new [expr {$sum + $part}]
    }
    dict set table $key $new
}

set groups {}
set flavours {}
set fixed_total 0.0
dict for {name what} $kind {
    set master_name [dict get $master_of $name]
    set parts [lrange [sta::instance_power [sta::find_instance $name] $scene] 0 3]
    lappend parts [dict get $master_area $master_name]
    switch $what {
        macro {
            add groups [list macro $name] $parts
            set fixed_total [expr {$fixed_total + 1e-3 * [dict get $fixed_mw $master_name]}]
            continue
        }
        clock {
            if {[string match ICG* $master_name]} {
                add groups {clock {clock gates ICG*}} $parts
            } else {
                add groups {clock {clock buffers and inverters}} $parts
            }
        }
        register {
            set group [dict get $unit $name]
            if {$group eq ""} {
                set group top-level
            } elseif {[edge_store $group $name]} {
                set group "$group edge store"
            }
            add groups [list register $group] $parts
        }
        logic {
            add groups [list logic [dict get $unit $name]] $parts
        }
    }
    regexp {_(R|L|SL)$} $master_name -> flavour
    add flavours $flavour $parts
}

# ----------------------------------------------------------------------------
# Sums against the timer's parts
# ----------------------------------------------------------------------------

proc kind_sum {kinds} {
    set sum 0.0
    dict for {key values} $::groups {
        if {[lindex $key 0] in $kinds} {
            set sum [expr {$sum + [lindex $values 4]}]
        }
    }
    return $sum
}

# A sum within 0.1% of the timer's own figure
proc agree {what mine theirs} {
    if {$theirs == 0.0 && $mine == 0.0} {
        return
    }
    set difference [expr {100.0 * abs($mine - $theirs) / max(abs($theirs), 1e-12)}]
    if {$difference > 0.1} {
        stop [format "%s sum to %.4f mW against the timer's %.4f mW (%.3f%%)" $what [expr {$mine * 1e3}] \
            [expr {$theirs * 1e3}] $difference]
    }
}
set cell_sum [kind_sum {clock register logic}]
agree "the standard-cell groups" $cell_sum $cells
agree "the macro instances" [kind_sum macro] $macro
agree "the clock tree" [kind_sum clock] $timer_clock
agree "the registers" [kind_sum register] $timer_sequential
agree "the logic groups" [kind_sum logic] $timer_combinational
set leakage_sum 0.0
dict for {flavour values} $flavours {
    set leakage_sum [expr {$leakage_sum + [lindex $values 3]}]
}
agree "the flavours' leakage" $leakage_sum $cells_leakage

set counted [expr {$physical}]
dict for {key values} $groups {
    incr counted [lindex $values 0]
}
if {$counted != [llength [$block getInsts]]} {
    stop "$counted instances in the groups, [llength [$block getInsts]] in the layout"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc mw {watts} {
    format %8.3f [expr {$watts * 1e3}]
}

set out [open $report w]
puts $out "layout       $input"
puts $out "wires        $::env(POWER_SPEF)"
puts $out "dump         $vcd, $from to $to ns"
puts $out "corner       tt, constraints $::env(FLOW_SDC)"
puts $out [format "activity     %.1f%% of %d pins from the dump" $annotated_pct $pins]
puts $out ""
puts $out "Standard cells are the project's own estimate from the timer's power"
puts $out "analysis, and can differ slightly from the sign-off figure."

puts $out ""
puts $out "1 Parts (mW)"
puts $out ""
puts $out [format "%-40s %8s" Part Power]
puts $out [format "%-40s %s" "Standard cells" [mw $cells]]
puts $out [format "%-40s %s" "  internal" [mw $cells_internal]]
puts $out [format "%-40s %s" "  switching" [mw $cells_switching]]
puts $out [format "%-40s %s" "  leakage" [mw $cells_leakage]]
puts $out [format "%-40s %s" "Macros by their Liberty views" [mw $macro]]
set fixed_text {}
dict for {master_name number} $macro_count {
    lappend fixed_text "$number x [dict get $fixed_mw $master_name]"
}
puts $out [format "%-40s %s" "Fixed macro figures ([join $fixed_text { + }])" [mw $fixed_total]]
puts $out [format "%-40s %s" Total [mw [expr {$cells + $macro + $fixed_total}]]]

# Groups in the report's order: macros, clock tree, registers, logic. Logic
# lines end with the number of cells charged by fan-out
proc group_lines {out kinds} {
    foreach key [lsort -index 1 [dict keys $::groups]] {
        if {[lindex $key 0] ni $kinds} {
            continue
        }
        lassign [dict get $::groups $key] number internal switching leakage total area
        set share [expr {[lindex $key 0] eq "macro" ? "" : [format %5.1f%% [expr {100.0 * $total / $::cells}]]}]
        set line [format "%-28s %6d %s %s %s %s %6s %9.1f" [lindex $key 1] $number [mw $internal] [mw $switching] \
            [mw $leakage] [mw $total] $share $area]
        if {[lindex $key 0] eq "logic"} {
            set fanout 0
            if {[dict exists $::by_fanout [lindex $key 1]]} {
                set fanout [dict get $::by_fanout [lindex $key 1]]
            }
            append line [format " %7d" $fanout]
        }
        puts $out $line
    }
}
set heading [format "%-28s %6s %8s %8s %8s %8s %6s %9s" Group Cells Internal Switch Leakage Total Share "Area um2"]

puts $out ""
puts $out "2 Groups (mW, share of the standard cells, cell area)"
puts $out ""
puts $out "2.1 Macro instances, by their views"
puts $out ""
puts $out $heading
group_lines $out macro
puts $out ""
puts $out "2.2 Clock tree: every cell whose outputs are all on a clock network"
puts $out "(buffers, inverters and clock gates)"
puts $out ""
puts $out $heading
group_lines $out clock
puts $out ""
puts $out "2.3 Registers by unit ([join $register_masters {, }])"
puts $out ""
puts $out $heading
group_lines $out register
puts $out ""
puts $out "2.4 Logic by unit"
puts $out ""
puts $out "$heading  Fanout"
group_lines $out logic
puts $out ""
set fanout_total 0
dict for {name number} $by_fanout {
    incr fanout_total $number
}
puts $out "$fanout_total logic cells carry no hierarchy in their names (Fanout) and are"
puts $out "charged to the unit whose inputs their outputs reach most, through other"
puts $out "such cells. Macro pins count for the memory wrapper, ports for top-level."
puts $out ""
puts $out [format "%-34s %s" "Groups of the standard cells" [mw $cell_sum]]
puts $out [format "%-34s %s" "Timer's standard-cell total" [mw $cells]]
puts $out [format "%-34s %s %s %s" "Timer's clock, registers, logic" [mw $timer_clock] [mw $timer_sequential] \
    [mw $timer_combinational]]
puts $out [format "%-34s %8d (fillers and taps, no power view)" "Physical cells" $physical]

puts $out ""
puts $out "3 Leakage by threshold flavour (mW, share of the standard-cell leakage,"
puts $out "and each flavour's total power)"
puts $out ""
puts $out [format "%-10s %6s %8s %6s %8s" Flavour Cells Leakage Share Total]
foreach flavour {R L SL} {
    if {![dict exists $flavours $flavour]} {
        continue
    }
    lassign [dict get $flavours $flavour] number internal switching leakage total
    puts $out [format "%-10s %6d %s %5.1f%% %s" "_$flavour" $number [mw $leakage] \
        [expr {100.0 * $leakage / $cells_leakage}] [mw $total]]
}
close $out

# Table of the groups
set out [open $table w]
puts $out "kind,group,cells,internal_mw,switching_mw,leakage_mw,total_mw,area_um2"
foreach key [lsort [dict keys $groups]] {
    lassign [dict get $groups $key] number internal switching leakage total area
    puts $out [format "%s,%s,%d,%.4f,%.4f,%.4f,%.4f,%.2f" [lindex $key 0] [lindex $key 1] $number \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] $area]
}
close $out

puts [format "PASS power-groups/%s standard cells %.3f mW, macro views %.3f mW, fixed %.3f mW, total %.3f mW" \
    $stage [expr {$cells * 1e3}] [expr {$macro * 1e3}] [expr {$fixed_total * 1e3}] \
    [expr {($cells + $macro + $fixed_total) * 1e3}]]

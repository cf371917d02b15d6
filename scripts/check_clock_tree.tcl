# ============================================================================
# check_clock_tree.tcl  Insertion delay and skew at every clock sink
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
source $flow_dir/settings/clock_tree.tcl

set input   $::env(CHECK_INPUT)
set report  $::env(CHECK_REPORT)
set stage   [file rootname [file tail $input]]
set judged  $::env(CHECK_CORNER)
set lowest  $::env(CHECK_INSERTION_MIN)
set highest $::env(CHECK_INSERTION_MAX)
set widest  $::env(CHECK_SKEW_MAX)

if {![file exists $input]} {
    puts "FAIL clock-tree/$stage no database $input"
    exit 1
}
if {$judged ni $corners} {
    puts "FAIL clock-tree/$stage corner $judged is not loaded"
    exit 1
}

set ::clock_tree_built 1
load_stage $input
set_routing_layers -signal $settings(route_layers) -clock $settings(clock_layers)
set_wire_rc -clock -layer $settings(clock_wire)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$::env(CHECK_EXTRACT)} {
    extract_wires [file rootname $report].spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

# A sink is a pin of the clock network that launches data or is the
# reference of a timing check, so flip-flops, clock gates and both clock
# pins of each register file are found, and tree buffers are not. Clock
# gates are nodes of the tree near its root, so they are reported but not
# judged. The window and the skew hold at the leaves, the flip-flops and the
# SRAM clock pins, with the 5% derates of timing analysis: the earliest leaf
# on its early arrival, the latest on its late one, and the skew between them
proc sink_kind {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    set sink 0
    while {[$edges has_next]} {
        set role [[$edges next] role]
        if {$role in {setup hold recovery removal "Reg Clk to Q" "Latch En to Q"}} {
            set sink 1
        }
    }
    $edges finish
    if {!$sink} {
        return ""
    }
    set cell [[$pin instance] cell]
    if {[[[ord::get_db] findMaster [get_name $cell]] isBlock]} {
        return macro
    }
    if {[llength [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"]] == 1} {
        set output [get_pins -of_objects [$pin instance] -filter "direction == output"]
        if {[sta::is_clock $output]} {
            return gate
        }
    }
    return flop
}

set sinks {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
        continue
    }
    set kind [sink_kind $pin]
    if {$kind ne ""} {
        lappend sinks [list $pin $kind]
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# report_arrival prints one line per clock edge, such as
# "(clk ^) r 289.419:327.407 f ---:---": the early and late arrival of a
# rise and a fall at the pin. Any other line stops the check
proc rise_arrivals {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set found {}
    set number {-?[0-9]+\.[0-9]+|---}
    foreach line [split [string trim $text] \n] {
        if {![regexp "^\\((\\S+) (\\^|v)\\) r ($number):($number) f ($number):($number)\$" $line \
                -> clock edge early late]} {
            error "unparsed arrival line for [get_full_name $pin]: $line"
        }
        if {$edge eq "^" && $early ne "---" && $late ne "---"} {
            dict set found $clock [list $early $late]
        }
    }
    if {![dict size $found]} {
        error "[get_full_name $pin] has no rising clock arrival"
    }
    return $found
}

set out [open $report w]
puts $out "stage        $stage"
puts $out "parasitics   $parasitics"
puts $out "corners      $corners (judged at $judged)"
puts $out "bounds       insertion $lowest to $highest ps, skew at most $widest ps"
puts $out "arrivals     early and late with the constraints' derates, judged at the leaves; nominal is their mean"

# Arrivals of every sink, once a corner
set arrivals {}
foreach corner $corners {
    foreach sink $sinks {
        lassign $sink pin kind
        dict for {clock times} [rise_arrivals $pin $corner] {
            dict lappend arrivals $clock,$corner [list {*}$times $kind [get_full_name $pin]]
        }
    }
}

proc span {items} {
    set early [lmap item $items {lindex $item 0}]
    set late [lmap item $items {lindex $item 1}]
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

set failures 0
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    foreach corner $corners {
        if {![dict exists $arrivals $clock,$corner]} {
            puts "FAIL clock-tree/$stage/$clock no sink found at $corner"
            incr failures
            continue
        }
        set items [dict get $arrivals $clock,$corner]

        # Insertion range and skew
        lassign [span $items] first last
        set skew [expr {$last - $first}]
        set nominal [lmap item $items {expr {([lindex $item 0] + [lindex $item 1]) / 2.0}}]
        set middle_first [tcl::mathfunc::min {*}$nominal]
        set middle_last  [tcl::mathfunc::max {*}$nominal]
        set figure [format "insertion %.1f to %.1f ps, skew %.1f ps (nominal %.1f to %.1f, skew %.1f)" \
            $first $last $skew $middle_first $middle_last [expr {$middle_last - $middle_first}]]

        puts $out ""
        puts $out "$clock at $corner: $figure"
        foreach kind {flop gate macro} {
            set group [lsearch -all -inline -index 2 $items $kind]
            if {[llength $group]} {
                set middle [lmap item $group {expr {([lindex $item 0] + [lindex $item 1]) / 2.0}}]
                puts $out [format "    %-6s %6d sinks  %.1f to %.1f ps (nominal %.1f to %.1f)" $kind [llength $group] \
                    {*}[span $group] [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle]]
            }
        }
        if {$corner ne $judged} {
            continue
        }

        # Judged corner, leaves only
        set leaves [lsearch -all -inline -not -index 2 $items gate]
        set leaf_nominal [lmap item $leaves {expr {([lindex $item 0] + [lindex $item 1]) / 2.0}}]
        set middle_first [tcl::mathfunc::min {*}$leaf_nominal]
        set middle_last [tcl::mathfunc::max {*}$leaf_nominal]
        lassign [span $leaves] first last
        set skew [expr {$last - $first}]
        set figure [format "leaves insertion %.1f to %.1f ps, skew %.1f ps with derates (nominal %.1f to %.1f, skew %.1f)" \
            $first $last $skew $middle_first $middle_last [expr {$middle_last - $middle_first}]]
        set outside {}
        foreach item $leaves {
            if {[lindex $item 0] < $lowest || [lindex $item 1] > $highest} {
                lappend outside $item
            }
        }
        if {[llength $outside]} {
            puts $out "    [llength $outside] sinks outside $lowest to $highest ps with derates, the earliest and the latest:"
            set early_end [lrange [lsort -real -index 0 $outside] 0 4]
            set late_end [lrange [lsort -real -index 1 $outside] end-4 end]
            foreach item [lsort -unique [concat $early_end $late_end]] {
                puts $out [format "      %7.1f %7.1f  %-5s %s" {*}$item]
            }
        }
        set ok [expr {$first >= $lowest && $last <= $highest && $skew <= $widest}]
        set verdict [expr {$ok ? "PASS" : "FAIL"}]
        puts "$verdict clock-tree/$stage/$clock $figure at $corner, $parasitics, limits $lowest to $highest and $widest ps"
        if {!$ok} {
            incr failures
        }
    }
}
close $out
exit [expr {$failures ? 1 : 0}]

# ============================================================================
# route.tcl  Release 1.2, stage 8_2: the change's pins and wires
# ============================================================================
#
# The pins go to their nets as the change list gives them. The wires of
# the change's nets and of every other net are fixed, so the router only
# adds to them, on M1 to M4. The ends that lost a pin are trimmed after.

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $::env(FLOW_INPUT)
set block [ord::get_db_block]
set build $::env(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Pins to their nets
# ----------------------------------------------------------------------------

set moved [dict create]
set spares [dict create]
set nets {}
set losing {}
foreach change [read_changes $::env(E12_CHANGES)] {
    set words [lassign $change number kind]
    switch -- $kind {
        spare {
            lassign $words cluster name
            dict set spares $name "$eco(spare_prefix)${cluster}_tie_net"
        }
        move - tie {
            if {$kind eq "move"} {
                lassign $words name pin from to
            } else {
                lassign $words name pin used
                set from [dict get $spares $name]
                set to [dict get $moved "$name/$used"]
            }
            dict set moved "$name/$pin" $to
            move_pin $name $pin $to
            if {$from ne "-" && $from ni $losing} {
                lappend losing $from
            }
            foreach net [list $from $to] {
                if {$net ne "-" && $net ni $nets} {
                    lappend nets $net
                }
            }
            puts "route: $name/$pin $from -> $to"
        }
    }
}

foreach net [$block getNets] {
    if {[string match "$eco(open_prefix)*" [$net getName]]} {
        if {[llength [$net getITerms]]} {
            error "route: [$net getName] still holds a pin"
        }
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Routing, with the wires of 1.1 kept
# ----------------------------------------------------------------------------

foreach name $nets {
    set_path_type [$block findNet $name] FIXED
}
route_change $nets 1

foreach name $nets {
    set_path_type [$block findNet $name] ROUTED
}

# The wires that lost a pin keep their ends, which go, down to the last
# joint, on M1 to M4. A violation that a trim leaves is routed again, with
# the change's wires above M4 and every other net fixed
proc violations {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

for {set round 1} {$round <= $eco(trim_rounds)} {incr round} {
    detailed_route -check_only -output_drc $build/reports/route_drc.rpt
    set ends [dead_ends $build/reports/route_drc.rpt $losing]
    set count [violations $build/reports/route_drc.rpt]
    puts "route: round $round, $count violations, [llength $ends] dead ends"
    if {$count == 0} {
        break
    }
    if {[llength $ends]} {
        set trimmed 0
        foreach end $ends {
            lassign $end name layer point
            incr trimmed [trim_dead_end [$block findNet $name] $layer $point]
        }
        puts "route: round $round, $trimmed paths trimmed"
        if {$trimmed} {
            continue
        }
    }
    foreach name $nets {
        set_path_type [$block findNet $name] FIXED 1
    }
    route_change $nets 1
    foreach name $nets {
        set_path_type [$block findNet $name] ROUTED
    }
}

set file [open $build/change_nets.txt w]
puts $file [join $nets \n]
close $file

set faults [check_wiring -verbose]
detailed_route -check_only -output_drc $build/reports/route_drc.rpt
set count [violations $build/reports/route_drc.rpt]
puts "route: $faults wiring faults, $count violations"
if {$faults != 0 || $count != 0} {
    error "route: the change does not route clean"
}
save_stage 8_2_route

# ============================================================================
# trim.tcl  Release 1.2, stage 8_1: pins off their nets
# ============================================================================
#
# Each pin that the change list moves off a routed net first goes to a net
# of its own, and the router trims the old net's wire where it reached the
# pin, on M1 to M4 alone: the old net's paths above M4 and every other
# net's wire are fixed. Stage 8_2 then joins the pins to their new nets.

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $::env(FLOW_INPUT)
set block [ord::get_db_block]
set build $::env(FLOW_BUILD)

# ----------------------------------------------------------------------------
# The start: wiring, cells and supply of release 1.1
# ----------------------------------------------------------------------------

set start [wiring]
write_wiring $start $build/wiring_start.txt

set file [open $build/cells_start.txt w]
foreach inst [$block getInsts] {
    puts $file [format "%s %s %s %s %s" [$inst getName] [[$inst getMaster] getName] \
        [join [$inst getLocation] " "] [$inst getOrient] [$inst getPlacementStatus]]
}
close $file
puts "trim: [dict size $start] nets and [llength [$block getInsts]] cells at the start"

# ----------------------------------------------------------------------------
# The change list, checked against the start
# ----------------------------------------------------------------------------

set changes [read_changes $::env(E12_CHANGES)]
set spares [dict create]
set moved [dict create]
set departures {}
foreach change $changes {
    set words [lassign $change number kind]
    switch -- $kind {
        spare {
            lassign $words cluster name
            set inst [find_inst $name]
            if {![string match "$eco(spare_prefix)${cluster}_*" $name] || ![$inst isDoNotTouch]} {
                error "change list, line $number: $name is no spare of cluster $cluster"
            }
            set tie "$eco(spare_prefix)${cluster}_tie_net"
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set net [net_name [$iterm getNet]]
                if {[$iterm isInputSignal] && $net ne $tie || [$iterm isOutputSignal] && $net ne "-"} {
                    error "change list, line $number: $name/[[$iterm getMTerm] getName] is on $net, so it is in use"
                }
            }
            dict set spares $name $tie
        }
        keep {
            lassign $words name pin
            if {![dict exists $spares $name] || [net_name [[find_iterm $name $pin] getNet]] ne [dict get $spares $name]} {
                error "change list, line $number: $name/$pin is no input on the tie net of a spare in use"
            }
            dict set moved "$name/$pin" [dict get $spares $name]
        }
        move - tie {
            if {$kind eq "move"} {
                lassign $words name pin from to
            } else {
                lassign $words name pin used
                set from [dict get $spares $name]
                set to [dict get $moved "$name/$used"]
            }
            set iterm [find_iterm $name $pin]
            set net [net_name [$iterm getNet]]
            if {$net ne $from} {
                error "change list, line $number: $name/$pin is on $net, not $from"
            }
            if {[dict exists $moved "$name/$pin"]} {
                error "change list, line $number: $name/$pin moves twice"
            }
            if {[string match "$eco(spare_prefix)*" $name] && ![dict exists $spares $name]} {
                error "change list, line $number: $name is not named as a spare in use"
            }
            dict set moved "$name/$pin" $to
            if {$from ne "-" && [[$iterm getNet] getWire] ne "NULL"} {
                lappend departures [list $name $pin $from]
            }
        }
    }
}

# Every input of a spare in use leaves the tie net
dict for {name tie} $spares {
    foreach iterm [[find_inst $name] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] ni {POWER GROUND} && ![dict exists $moved "$name/$pin"]} {
            error "change list: $name/$pin of a spare in use is left as it is"
        }
    }
}
puts "trim: [dict size $spares] spares, [dict size $moved] pins moved, [llength $departures] off routed nets"

# Shapes of the change's nets at the start, for the report of stage final
set file [open $build/change_shapes_start.txt w]
foreach change $changes {
    foreach net [lrange $change 4 5] {
        if {[lindex $change 1] eq "move" && $net ne "-" && [dict exists $start $net]} {
            foreach shape [dict get $start $net] {
                puts $file "$net $shape"
            }
        }
    }
}
close $file

# ----------------------------------------------------------------------------
# Pins off their routed nets, and the trimmed wires
# ----------------------------------------------------------------------------

set count 0
set trimmed {}
foreach departure $departures {
    lassign $departure name pin from
    move_pin $name $pin "$eco(open_prefix)[incr count]"
    if {$from ni $trimmed} {
        lappend trimmed $from
    }
}
foreach name $trimmed {
    set_path_type [$block findNet $name] FIXED 1
}
route_change $trimmed 0
foreach name $trimmed {
    set_path_type [$block findNet $name] ROUTED
}

set after [wiring]
set report [open $build/reports/trim.rpt w]
foreach name $trimmed {
    puts $report "trimmed $name [shape_changes [dict get $start $name] [dict get $after $name]]"
}
close $report

check_wiring
save_stage 8_1_trim

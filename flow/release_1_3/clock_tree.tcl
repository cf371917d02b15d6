# ============================================================================
# clock_tree.tcl  Release 1.3: clock trees, port budgets behind them, timing repair
# ============================================================================

source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/settings/clock_tree.tcl
source $::env(R13_SETTINGS)
load_stage $::env(FLOW_INPUT)

set_routing_layers -signal $settings(route_layers) -clock $settings(clock_layers)

# The kit prices clock wires at 51 ohm/um, but the trunks run on M5 and above
set_wire_rc -clock -layer $settings(clock_wire)

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis {*}$hook(clock_tree_synthesis) \
    -buf_list $settings(clock_buffers) \
    -root_buf $settings(clock_root)

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# The root buffers are counted on placement estimates of the trees. In 1.3
# the routed leaves of clk come out 11 to 15 ps earlier than the estimate
# at their early end and about 1 ps above it at their late end, which the
# settings' targets allow for (design specification, section 14.5)
estimate_parasitics -placement

# Buffers between a clock pin and its tree up to the target, and no further:
# one buffer moves the mean arrival by some 16 ps, which is coarse against
# the 24.8 ps of nominal spread that the insertion window leaves (design
# specification, sections 13.4 and 14.5).
# The buffers that reach the target's step are then turned, one at a time,
# from the fastest flavour to slower ones, each turn adding a few ps, until
# the mean lies within the settings' tolerance of the target; where it is
# still short, one of them takes the cell that brings it nearest
proc raise_latency {clock} {
    global settings
    set block [ord::get_db_block]
    set bterm [$block findBTerm $clock]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set units [$block getDefUnits]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {[[$block getCoreArea] yMin] / double($units) + 1.0}]
    set target [dict get $settings(latency_targets) $clock]
    set tolerance $settings(latency_tolerance)
    set added 0
    set step 0.0
    set mean [mean_clock_arrival $clock $settings(latency_corner)]
    set buffers {}
    while {$mean + $step < $target + $tolerance} {
        set before_insts [$block getInsts]
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell $settings(delay_buffer) \
            -buffer_name ${clock}_delay -net_name ${clock}_delay -location [list $x $y]
        estimate_parasitics -placement
        set before $mean
        set mean [mean_clock_arrival $clock $settings(latency_corner)]
        set step [expr {$mean - $before}]
        # The new buffer is the one load of the pin's net
        set driver [lindex [[$bterm getNet] getITerms] 0]
        lappend buffers [$driver getInst]
        incr added
        if {$added > 64} {
            error "clock_tree: $clock stays at [format %.1f $mean] ps"
        }
    }
    # Slower flavours of the same buffer, one step at a time
    set turned 0
    foreach flavours $settings(delay_flavours) {
        foreach inst $buffers {
            if {$mean >= $target - $tolerance} {
                break
            }
            set master [$inst getMaster]
            set slower [string map $flavours [$master getName]]
            if {$slower eq [$master getName]} {
                continue
            }
            set before $mean
            replace_cell [$inst getName] $slower
            estimate_parasitics -placement
            set mean [mean_clock_arrival $clock $settings(latency_corner)]
            if {$mean > $target + $tolerance} {
                replace_cell [$inst getName] [$master getName]
                estimate_parasitics -placement
                set mean $before
            } else {
                incr turned
            }
        }
    }
    # A turn of flavour moves the mean by some 5 ps. Where that leaves it
    # short of the tolerance, one root buffer takes the cell of the
    # settings' list that brings the mean nearest the target from below its
    # upper bound; every buffer and cell is tried on its own
    if {$mean < $target - $tolerance} {
        set best ""
        set best_mean $mean
        foreach inst $buffers {
            set master [[$inst getMaster] getName]
            foreach cell $settings(delay_cells) {
                if {$cell eq $master} {
                    continue
                }
                replace_cell [$inst getName] $cell
                estimate_parasitics -placement
                set trial [mean_clock_arrival $clock $settings(latency_corner)]
                puts [format "clock_tree: %s %s as %s gives %.1f ps" $clock [$inst getName] $cell $trial]
                if {$trial <= $target + $tolerance && abs($trial - $target) < abs($best_mean - $target)} {
                    set best [list $inst $cell]
                    set best_mean $trial
                }
                replace_cell [$inst getName] $master
            }
        }
        estimate_parasitics -placement
        if {$best ne ""} {
            lassign $best inst cell
            replace_cell [$inst getName] $cell
            estimate_parasitics -placement
            set mean [mean_clock_arrival $clock $settings(latency_corner)]
            incr turned
        }
    }
    puts [format "clock_tree: %s mean arrival %.1f ps after %d root buffers, %d of them turned (target %.1f)" \
        $clock $mean $added $turned $target]
}

foreach clock {clk axi_clk} {
    raise_latency $clock
}

# Port budgets now count from the mean arrival at the registers
read_sdc $::env(FLOW_SDC)

report_clock_latency -digits 1
report_clock_skew -digits 1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Logic keeps its form and pin order, so that equivalence stays provable.
# Hold is repaired in the next stage with the fast corner alone: with both
# corners loaded, hold repair here put 4,126 buffers into 1.3's third
# layout for 3,720 endpoints (design specification, section 14.6)
repair_timing -setup -setup_margin $settings(setup_margin) -skip_pin_swap

detailed_placement
check_placement -verbose
global_connect

save_stage 4_1_clock_tree

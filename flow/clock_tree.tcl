# ============================================================================
# clock_tree.tcl  Clock trees, port budgets behind them, timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/clock_tree.tcl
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

# Placement estimates of the trees agree with their extracted routes within
# 1 ps at SS, so the root buffers are counted on estimates
estimate_parasitics -placement

# Buffers between a clock pin and its tree until the mean arrival is
# nearest the target, since one buffer moves it by some 15 ps
proc raise_latency {clock} {
    global settings
    set block [ord::get_db_block]
    set bterm [$block findBTerm $clock]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set units [$block getDefUnits]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {[[$block getCoreArea] yMin] / double($units) + 1.0}]
    set target $settings(latency_target)
    set added 0
    set step 0.0
    set mean [mean_clock_arrival $clock $settings(latency_corner)]
    while {$mean + $step / 2.0 < $target} {
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell $settings(delay_buffer) \
            -buffer_name ${clock}_delay -net_name ${clock}_delay -location [list $x $y]
        estimate_parasitics -placement
        set before $mean
        set mean [mean_clock_arrival $clock $settings(latency_corner)]
        set step [expr {$mean - $before}]
        incr added
        if {$added > 64} {
            error "clock_tree: $clock stays at [format %.1f $mean] ps"
        }
    }
    puts [format "clock_tree: %s mean arrival %.1f ps after %d root buffers" $clock $mean $added]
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

# Logic keeps its form and pin order, so that equivalence stays provable
repair_timing -setup -setup_margin $settings(setup_margin) -skip_pin_swap

# Hold cells are barred with the weak cells elsewhere
unset_dont_use $settings(hold_buffers)
repair_timing -hold -hold_margin $settings(hold_margin)
set_dont_use $settings(dont_use)

detailed_placement
check_placement -verbose
global_connect

save_stage 4_1_clock_tree

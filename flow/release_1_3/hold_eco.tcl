# ============================================================================
# hold_eco.tcl  Release 1.3: hold mended by delay cells on the routed
#               database after the limits stage, fast corner alone
# ============================================================================

# Release 1.0's limits stage mends slew and capacitance on the routed
# database after the hold stages, by sizing cells up. In 1.3's run 37 it
# sized up the hold buffer that drives the long wire from scan_in[5] to the
# first flop of chain 5, in the syndrome buffer's gated branch, which left
# hold at FF at -3.5 ps on the layout tool's extraction (-5.1 ps in
# sign-off), and took two regfile data inputs from +10.9 to +2.5 ps. Hold
# repair of the usual kind would put a weak buffer back on that wire, so
# this stage puts one delay cell in front of each endpoint whose hold slack
# at FF lies under the settings' bound, beside its load pin, where it drives
# that pin alone and the driver of the wire stays as it is, and routes
# what it changes (design specification, section 14.6). Inputs:
#   FLOW_INPUT, FLOW_SDC (mode func), FLOW_CORNERS ff, R13_SETTINGS

source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/settings/clock_tree.tcl
source $flow_dir/settings/route.tcl
source $::env(R13_SETTINGS)

if {$corners ne "ff"} {
    error "hold_eco: load the fast corner alone, not $corners"
}

set ::clock_tree_built 1
load_stage $::env(FLOW_INPUT)
set_routing_layers -signal $settings(route_layers) -clock $settings(clock_layers)
set block [ord::get_db_block]

# Hold endpoints under the bound, from the report's lines of an endpoint,
# its cell, the required and actual delay and the slack
proc hold_endpoints {bound} {
    with_output_to_variable text [list report_checks -path_delay min -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $bound -format end]
    set found {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line \
                -> pin slack]} {
            lappend found [list $pin $slack]
        } elseif {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line]} {
            error "hold_eco: unparsed endpoint line: $line"
        }
    }
    return $found
}

extract_wires $::env(FLOW_BUILD)/5_5_hold_eco.spef
set endpoints [hold_endpoints $settings(eco_hold_bound)]
puts "hold_eco: [llength $endpoints] endpoints under $settings(eco_hold_bound) ps of hold slack at FF"

if {[llength $endpoints]} {
    global_route -start_incremental
    set units [$block getDefUnits]
    set index 0
    foreach endpoint $endpoints {
        lassign $endpoint pin slack
        set pin_name [string map {\\ {}} $pin]
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "hold_eco: no pin $pin_name in the database"
        }
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        insert_buffer -net [string map {[ \\[ ] \\]} [$net getName]] -load_pins [get_pins $pin] \
            -buffer_cell $settings(eco_hold_cell) -buffer_name hold_eco_$index -net_name hold_eco_$index \
            -location [list $x $y]
        puts [format "hold_eco: %s at %.1f ps takes a %s" $pin_name $slack $settings(eco_hold_cell)]
        incr index
    }
    detailed_placement
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $settings(route_bottom) \
        -top_routing_layer $settings(route_top) \
        -droute_end_iter $settings(route_effort)
    extract_wires $::env(FLOW_BUILD)/5_5_hold_eco.spef
}

set left [hold_endpoints 0]
if {[llength $left]} {
    error "hold_eco: [llength $left] endpoints still miss hold at FF, the first [lindex $left 0]"
}
puts [format "hold_eco: hold slack at FF %.1f ps" [worst_slack -min]]

check_placement -verbose
global_connect
save_stage 5_5_hold_eco

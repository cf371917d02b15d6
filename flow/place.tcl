# ============================================================================
# place.tcl  Electrical repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/place.tcl
load_stage $::env(FLOW_INPUT)

set_routing_layers -signal $settings(route_layers) -clock $settings(clock_layers)
estimate_parasitics -placement

# Every port meets one buffer at its pin, so that the chip sees a known cell
# on each, and the stream paths start and end alike in every instance
buffer_ports -inputs -outputs

# buffer_ports leaves out the ports under case analysis and those that it
# makes constant (the scan outputs behind their test_mode gates), which get
# theirs one row into the core in front of the pin
set block [ord::get_db_block]
set units [$block getDefUnits]
set constant_ports {scan_en test_mode}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        lappend constant_ports [$bterm getName]
    }
}
foreach port $constant_ports {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {[[$block getCoreArea] yMin] / double($units) + 0.5}]
    set net_name [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]
    insert_buffer -net $net_name -buffer_cell $settings(port_buffer) \
        -buffer_name [string map {[ _ ] {}} $port]_port -net_name [string map {[ _ ] {}} $port]_port \
        -location [list $x $y]
}
estimate_parasitics -placement

# scan_en and test_mode get their buffer trees here
repair_design {*}$hook(repair_design) -slew_margin $settings(slew_margin) -cap_margin $settings(cap_margin)

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
save_stage 3_3_place

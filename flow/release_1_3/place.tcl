# ============================================================================
# place.tcl  Release 1.3: spare cells, clock gates, electrical repair and
#            detailed placement
# ============================================================================

source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/settings/place.tcl
source $::env(R13_SETTINGS)
load_stage $::env(FLOW_INPUT)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Release 1.1's clusters in 1.3's base layers, so that a later fix of 1.3
# can be metal-only. Each cluster stands at its point, a fraction
# of its unit's box (a region, or the core), with one tie cell holding every
# input low; detailed placement below legalizes it there. The chains are
# stitched already, so no spare flop is in one, and the prefix tells the
# floorplan and scan check to leave them out
set block [ord::get_db_block]
set db [ord::get_db]
set spare_count 0
foreach cluster $settings(spare_clusters) {
    lassign $cluster name unit fx fy
    set region ""
    if {$unit eq "core"} {
        set box [$block getCoreArea]
    } else {
        set region [$block findRegion $unit]
        if {$region eq "NULL"} {
            error "place: no region $unit for spare cluster $name"
        }
        set box [lindex [$region getBoundaries] 0]
    }
    set x [expr {round([$box xMin] + $fx * [$box dx])}]
    set y [expr {round([$box yMin] + $fy * [$box dy])}]
    set insts {}
    set tie [odb::dbInst_create $block [$db findMaster $settings(spare_tie)] "$settings(spare_prefix)${name}_tie"]
    set tie_net [odb::dbNet_create $block "$settings(spare_prefix)${name}_tie_net"]
    [$tie findITerm L] connect $tie_net
    lappend insts $tie
    foreach {master count} $settings(spare_set) {
        for {set copy 0} {$copy < $count} {incr copy} {
            set short [string tolower [lindex [split $master _] 0]]
            set inst [odb::dbInst_create $block [$db findMaster $master] "$settings(spare_prefix)${name}_${short}_$copy"]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            lappend insts $inst
            incr spare_count
        }
    }
    foreach inst $insts {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        if {$region ne ""} {
            [lindex [$region getGroups] 0] addInst $inst
        }
    }
    $tie_net setDoNotTouch 1
}
puts "place: $spare_count spare cells in [llength $settings(spare_clusters)] clusters"

# ----------------------------------------------------------------------------
# Clock gates at the root
# ----------------------------------------------------------------------------

# Every integrated clock gate, found by its master, goes to a block of rows
# just above the clk pin, in the order of its name: the 7 of release 1.2,
# the 16 edge-store entry gates and the 17 macro clock gates. Each then sits
# at depth one of the tree, and the tree builder gives it a subtree that
# starts where the others' do, so that the gated branches are balanced
# against each other from one point (design specification, section 14.5).
# Detailed placement below legalizes them there
set gates {}
foreach inst [$block getInsts] {
    if {[string match $settings(gate_master) [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] != $settings(gate_count)} {
    error "place: [llength $gates] clock gates, $settings(gate_count) expected"
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set units [$block getDefUnits]
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / $units}]
set core_y [expr {[[$block getCoreArea] yMin] / double($units)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($units)}]
set index 0
foreach inst $gates {
    set column [expr {$index % $settings(gate_columns)}]
    set row [expr {$index / $settings(gate_columns)}]
    set x [expr {$clk_x + ($column - ($settings(gate_columns) - 1) / 2.0) * $settings(gate_pitch)}]
    set y [expr {$core_y + $settings(gate_rise) + $row * $row_height}]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    incr index
}
puts [format "place: %d clock gates in %d rows from (%.2f, %.2f) um" [llength $gates] \
    [expr {($index + $settings(gate_columns) - 1) / $settings(gate_columns)}] $clk_x $core_y]

set_routing_layers -signal $settings(route_layers) -clock $settings(clock_layers)
estimate_parasitics -placement

# Every port meets one buffer at its pin, so that the chip sees a known cell
# on each, and the stream paths start and end alike in every instance
buffer_ports -inputs -outputs

# buffer_ports leaves out the ports under case analysis and those that it
# makes constant (the scan outputs behind their test_mode gates), which get
# theirs one row into the core in front of the pin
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

# Each port's net, from its pin to its one buffer, stays as it is: the
# timing repairs of later stages would otherwise remove a port buffer and
# hang other loads on the port, which the limits stage rejects
set held 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni {clk axi_clk} && [$bterm getNet] ne "NULL"} {
        [$bterm getNet] setDoNotTouch 1
        incr held
    }
}
puts "place: $held port nets held from repair"

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
save_stage 3_3_place

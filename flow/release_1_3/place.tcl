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
# Clock gates
# ----------------------------------------------------------------------------

# Every integrated clock gate is found by its master and put at the root of
# the part of the tree that it serves, in rows, in the order of its name;
# detailed placement below legalizes them there (design specification,
# section 14.5):
# - the gates of the control strip's units, beside the clk pin, where the
#   tree starts and their registers are;
# - the datapath gate, the 16 edge-store entry gates and the 17 macro clock
#   gates together, at the mean place of the datapath gate's registers, so
#   that the trunk from the clk pin to them is common to their branches.
#   With every gate beside the pin, the branches of the datapath and of
#   the entry gates part at the pin, the derates' pessimism on hold then
#   spans the whole tree, and hold repair put 10,646 buffers into the first
#   layout of 1.3 against 2,069 in 1.2
set units [$block getDefUnits]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($units)}]

proc place_gates {gates x0 y0} {
    global settings units row_height
    set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
    set index 0
    foreach inst $gates {
        set column [expr {$index % $settings(gate_columns)}]
        set row [expr {$index / $settings(gate_columns)}]
        set x [expr {$x0 + ($column - ($settings(gate_columns) - 1) / 2.0) * $settings(gate_pitch)}]
        set y [expr {$y0 + $row * $row_height}]
        $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
        $inst setPlacementStatus PLACED
        incr index
    }
    puts [format "place: %d clock gates in %d rows from (%.2f, %.2f) um" [llength $gates] \
        [expr {($index + $settings(gate_columns) - 1) / $settings(gate_columns)}] $x0 $y0]
}

set strip_gates {}
set datapath_gates {}
foreach inst [$block getInsts] {
    if {![string match $settings(gate_master) [[$inst getMaster] getName]]} {
        continue
    }
    set strip 0
    foreach pattern $settings(strip_gate_units) {
        if {[string match $pattern [$inst getName]]} {
            set strip 1
        }
    }
    if {$strip} {
        lappend strip_gates $inst
    } else {
        lappend datapath_gates $inst
    }
}
if {[llength $strip_gates] + [llength $datapath_gates] != $settings(gate_count)} {
    error "place: [expr {[llength $strip_gates] + [llength $datapath_gates]}] clock gates,\
 $settings(gate_count) expected"
}

set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
place_gates $strip_gates [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / $units}] \
    [expr {[[$block getCoreArea] yMin] / double($units) + $settings(gate_rise)}]

# Mean place of the datapath gate's registers at global placement
set datapath_gate [$block findInst $settings(datapath_gate)]
if {$datapath_gate eq "NULL"} {
    error "place: no datapath gate $settings(datapath_gate)"
}
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [[[$datapath_gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $datapath_gate} {
        continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
}
if {$sinks == 0} {
    error "place: the datapath gate drives no register"
}
place_gates $datapath_gates [expr {$sum_x / $sinks / $units}] [expr {$sum_y / $sinks / $units}]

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

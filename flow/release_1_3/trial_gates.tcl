# ============================================================================
# trial_gates.tcl  Release 1.3's planned clock gates on release 1.2's placement
# ============================================================================

# The trial tree of the design specification, section 14.4: release 1.0's
# placed database, whose cells keep their places in 1.2 (1.1 added its
# cells in free sites, and 1.2 changed metal only), gets the 16 edge-store
# entry gates and the 17 macro clock gates that 1.3 plans, each an ICGx2
# fed from clk, and the sinks they clock move from the datapath clock to
# them. All 40 gates then go to rows above the clk pin, where the plan first
# put them, and 1.3's clock tree stage builds the tree on this database. Only the tree is judged here:
# the hold multiplexers stay, and each gate's enable is tied to a net that
# is already there (the entry gates to the datapath gate's enable, the
# macro gates to their port's enable), since the clock-gating checks of
# the real enables are timed on 1.3's own layout

source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/settings/place.tcl
source $::env(R13_SETTINGS)
load_stage $::env(FLOW_INPUT)

set block [ord::get_db_block]
set db [ord::get_db]
set gate_master [$db findMaster ICGx2_ASAP7_75t_SL]

set datapath_gate [$block findInst u_datapath_gate.u_cell]
if {$datapath_gate eq "NULL"} {
    error "trial_gates: no datapath gate"
}
set clk_net [[$datapath_gate findITerm CLK] getNet]
set datapath_clock [[$datapath_gate findITerm GCLK] getNet]
set datapath_enable [[$datapath_gate findITerm ENA] getNet]
set test_enable [[$datapath_gate findITerm SE] getNet]

proc new_gate {name enable sinks} {
    global block gate_master clk_net test_enable
    set inst [odb::dbInst_create $block $gate_master $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm CLK] connect $clk_net
    [$inst findITerm ENA] connect $enable
    [$inst findITerm SE] connect $test_enable
    [$inst findITerm GCLK] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    return $inst
}

# Edge-store flops by entry: lane[L].u_lane.store[E][B]
set entries {}
foreach iterm [$datapath_clock getITerms] {
    set name [[$iterm getInst] getName]
    if {[regexp {^lane\\?\[[0-9]+\\?\]\.u_lane\.store\\?\[([0-9]+)\\?\]} $name -> entry]} {
        dict lappend entries $entry $iterm
    }
}
if {[dict size $entries] != 16} {
    error "trial_gates: [dict size $entries] edge-store entries on the datapath clock, 16 expected"
}
set gates 0
set moved 0
for {set entry 0} {$entry < 16} {incr entry} {
    set sinks [dict get $entries $entry]
    if {[llength $sinks] != 448} {
        error "trial_gates: entry $entry has [llength $sinks] flops, 448 expected"
    }
    new_gate trial_entry_gate_$entry $datapath_enable $sinks
    incr gates
    incr moved [llength $sinks]
}

# Macro clock pins: rclk and wclk of each register file, clk of each RAM
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
        set pins {rclk ren_in wclk wen_in}
    } elseif {$master eq "fakeram_256x128"} {
        set pins {clk ce_in}
    } else {
        continue
    }
    foreach {pin enable_pin} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $datapath_clock} {
            error "trial_gates: [$inst getName]/$pin is not on the datapath clock"
        }
        set unit [lindex [split [$inst getName] .] 0]
        new_gate trial_${unit}_${pin}_gate [[$inst findITerm $enable_pin] getNet] [list $iterm]
        incr gates
        incr moved
    }
}
puts "trial_gates: $gates gates, $moved sinks moved from the datapath clock"

# ----------------------------------------------------------------------------
# All clock gates above the clk pin, as 1.3's placement stage puts them
# ----------------------------------------------------------------------------

set all_gates {}
foreach inst [$block getInsts] {
    if {[string match $settings(gate_master) [[$inst getMaster] getName]]} {
        lappend all_gates $inst
    }
}
if {[llength $all_gates] != $settings(gate_count)} {
    error "trial_gates: [llength $all_gates] clock gates, $settings(gate_count) expected"
}
set all_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $all_gates]
set units [$block getDefUnits]
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / $units}]
set core_y [expr {[[$block getCoreArea] yMin] / double($units)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($units)}]
set index 0
foreach inst $all_gates {
    set column [expr {$index % $settings(gate_columns)}]
    set row [expr {$index / $settings(gate_columns)}]
    set x [expr {$clk_x + ($column - ($settings(gate_columns) - 1) / 2.0) * $settings(gate_pitch)}]
    set y [expr {$core_y + $settings(gate_rise) + $row * $row_height}]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    incr index
}

detailed_placement
check_placement -verbose
global_connect
save_stage 3_3_place

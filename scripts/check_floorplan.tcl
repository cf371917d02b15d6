# ============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
foreach stage {common floorplan power_grid scan} {
    source $flow_dir/settings/$stage.tcl
}
read_db $::env(CHECK_INPUT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set listed 0

# A miss listed in signoff/pending under floorplan_NAME is printed as open
# with its row's reason and does not fail the check
set pending_rows [dict create]
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(floorplan_\S+)\s+(.*)$} $line -> key reason]} {
            dict set pending_rows $key $reason
        }
    }
    close $handle
}

proc result {name ok detail} {
    global failures listed pending_rows
    if {$ok} {
        set verdict ok
    } elseif {[dict exists $pending_rows floorplan_$name]} {
        set verdict OPEN
        incr listed
        set detail "$detail; listed in signoff/pending: [dict get $pending_rows floorplan_$name]"
    } else {
        set verdict FAIL
        incr failures
    }
    puts [format "check_floorplan: %-4s %-26s %s" $verdict $name $detail]
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# ----------------------------------------------------------------------------
# Settings held to the targets
# ----------------------------------------------------------------------------

result settings_utilization [expr {$settings(utilization) == 0.52}] "$settings(utilization)"
result settings_aspect [expr {$settings(aspect) == 1.4}] "$settings(aspect)"
result settings_channels [expr {$settings(channel) >= 20.0 && $settings(min_channel) >= 14.0}] \
    "$settings(channel) um, least $settings(min_channel) um"
result settings_layers [expr {$settings(signal_layers) eq "M1-M7" && $settings(route_layers) eq "M2-M7" &&
    $settings(supply_layers) eq "M8 M9"}] "signals $settings(signal_layers), supply $settings(supply_layers)"
result settings_chains [expr {$settings(scan_chains) == 8 && $settings(scan_axi_chain) == 7}] \
    "$settings(scan_chains) chains, axi_clk on $settings(scan_axi_chain)"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
result aspect [expr {abs($aspect - 1.4) < 0.01}] [format "%.3f (%.2f x %.2f um)" $aspect $core_width $core_height]

# Fillers are left out, since a database after fill keeps them
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result utilization [expr {abs($utilization - 52.0) <= 4.0}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]

# ----------------------------------------------------------------------------
# Macros: orientation, channels, pin sides and halos
# ----------------------------------------------------------------------------

set expected {}
foreach column $settings(north_band) {
    foreach {name master orientation} $column {
        dict set expected $name $orientation
    }
}
foreach {name master orientation} [concat $settings(west_column) $settings(east_column)] {
    dict set expected $name $orientation
}

set orientation_faults {}
foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    if {![dict exists $expected $name] || [dict get $expected $name] ne $orientation ||
        $orientation ni {R0 MY MX R180}} {
        lappend orientation_faults "$name $orientation"
    }
}
result macro_orientation [expr {[llength $macros] == 10 && ![llength $orientation_faults]}] \
    "[llength $macros] macros [join $orientation_faults {, }]"

# Gap from a macro's pin edge to the next macro or the core edge, along its rows
proc pin_gap {inst macros} {
    set box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set east [expr {[$inst getOrient] in {MY R180}}]
    set gap [expr {$east ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
            continue
        }
        if {$east && [$other_box xMin] >= [$box xMax]} {
            set gap [expr {min($gap, [$other_box xMin] - [$box xMax])}]
        } elseif {!$east && [$other_box xMax] <= [$box xMin]} {
            set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
        }
    }
    um $gap
}

set pin_faults {}
foreach inst $macros {
    set gap [pin_gap $inst $macros]
    if {$gap < $settings(min_channel) - 0.001} {
        lappend pin_faults [format "%s %.2f um" [$inst getName] $gap]
    }
}
result macro_pins_face_core [expr {![llength $pin_faults]}] [join $pin_faults ", "]

# Side by side macros either abut or leave a channel with rows
set channel_faults {}
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
            continue
        }
        set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
        if {$gap > 0.001 && $gap < $settings(min_channel) - 0.001} {
            lappend channel_faults [format "%s to %s %.2f um" [$inst getName] [$other getName] $gap]
        }
    }
}
result channels [expr {![llength $channel_faults]}] [join $channel_faults ", "]

# No standard cell inside a macro's halo
set halo [expr {round($settings(macro_halo) * $units) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMin] < [$macro_box xMax] + $halo && [$macro_box xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$macro_box yMax] + $halo && [$macro_box yMin] - $halo < [$box yMax]} {
            incr intruders
        }
    }
}
result halos [expr {$intruders == 0}] "$intruders cells within $settings(macro_halo) um of a macro"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge, layer and centre of a port's pin
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set die [[ord::get_db_block] getDieArea]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set edge inside
            if {[$box xMin] == [$die xMin]} {
                set edge west
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
            }
            return [list $edge [[$box getTechLayer] getName] $x $y]
        }
    }
    return {}
}

# Lowest edge of the side columns: the stream pins stay below it
set band_top [$core yMax]
foreach {name master orientation} [concat $settings(west_column) $settings(east_column)] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}

set stream_faults {}
set matched 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match west_* $name]} {
        continue
    }
    set stream [lindex [split $name _] 1]
    set layer [dict get $settings(stream_layers) $stream]
    set west [pin_place $name]
    set east [pin_place [string map {west_ east_} $name]]
    if {[lindex $west 0] ne "west" || [lindex $east 0] ne "east"} {
        lappend stream_faults "$name on the [lindex $west 0] edge, its twin on the [lindex $east 0] edge"
    } elseif {[lindex $west 1] ne $layer || [lindex $east 1] ne $layer} {
        lappend stream_faults "$name on [lindex $west 1] and [lindex $east 1], not $layer"
    } elseif {[lindex $west 3] != [lindex $east 3]} {
        lappend stream_faults [format "%s at %.3f um, its twin at %.3f um" $name [um [lindex $west 3]] [um [lindex $east 3]]]
    } elseif {[lindex $west 3] >= $band_top} {
        lappend stream_faults "$name above the south band"
    } else {
        incr matched
    }
}
result stream_pins [expr {$matched == 122 && ![llength $stream_faults]}] \
    "$matched matched pairs [join [lrange $stream_faults 0 4] {, }]"

set south_faults {}
set south 0
set south_layers [dict values $settings(south_layers)]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [string match west_* $name] || [string match east_* $name]} {
        continue
    }
    set place [pin_place $name]
    if {[lindex $place 0] ne "south" || [lindex $place 1] ni $south_layers} {
        lappend south_faults "$name [lrange $place 0 1]"
    } else {
        incr south
    }
}
result south_pins [expr {![llength $south_faults]}] "$south on the south edge [join [lrange $south_faults 0 4] {, }]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_top [[$tech findLayer M7] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set layer [lindex [pin_place [$bterm getName]] 1]
    if {$layer eq "" || [[$tech findLayer $layer] getRoutingLevel] > $signal_top} {
        lappend high_pins "[$bterm getName] $layer"
    }
}
result signal_layers [expr {![llength $high_pins]}] "pins on M7 or lower [join [lrange $high_pins 0 4] {, }]"

# Supply wires: rails on M1 and M2, straps and rings on M8 and M9 only. The
# stacks' landing pads (fill shapes) between them are no wires
set strap_layers {}
set supply_pin_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
                dict incr strap_layers [[$box getTechLayer] getName]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr supply_pin_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set stray [lmap layer [dict keys $strap_layers] {expr {$layer in {M1 M2 M8 M9} ? [continue] : $layer}}]
result supply_layers [expr {![llength $stray] && [dict exists $strap_layers M8] && [dict exists $strap_layers M9]}] \
    "wires on [lsort [dict keys $strap_layers]]"
result supply_pins [expr {[dict exists $supply_pin_layers M9] &&
    [llength [dict keys $supply_pin_layers]] == [llength [lsearch -all -inline [dict keys $supply_pin_layers] M\[89\]]]}] \
    "pins on [lsort [dict keys $supply_pin_layers]]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Spare flops have their inputs tied low and belong to no chain, as the
# design specification's section on spare cells gives. They are known by
# their name prefix and left out of the count and of the tracing
set spare_prefix spare_

proc is_spare {inst} {
    string match "$::spare_prefix*" [$inst getName]
}

# Next scan element from a net: an SI pin, or the scan output port, through
# buffers and the AND gate that test_mode opens at each scan output. Repair
# after routing puts inverter pairs on some scan paths, so inverters are
# passed like buffers
proc scan_next {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            if {![is_spare $inst]} {
                lappend found [list flop $inst]
            }
        } elseif {$depth < 4 && [regexp {^(BUF|HB|INV)} $master_name] && [$iterm isInputSignal]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_next $output [expr {$depth + 1}]]
            }
        } elseif {$depth < 4 && [string match AND2* $master_name] && [[$iterm getMTerm] getName] eq "A"} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_next $output [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc crossing_first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
            if {[[$source getMaster] isSequential] && ![[$source getMaster] isBlock]} {
                return [expr {[clock_root [[$inst findITerm CLK] getNet]] ne [clock_root [[$source findITerm CLK] getNet]]}]
            }
        }
    }
    return 0
}

set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[is_spare $inst]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
}

set chain_faults {}
set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set roots {}
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next [scan_next $net 0]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain forks or breaks after $length flops"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        dict incr roots [clock_root [[$item findITerm CLK] getNet]]
        set last $item
        incr length
        set net [[$item findITerm QN] getNet]
    }
    lappend lengths $length
    incr chained $length
    set clock [expr {$chain == $settings(scan_axi_chain) ? "axi_clk" : "clk"}]
    if {$end ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at '$end'"
    }
    if {[dict keys $roots] ne $clock} {
        lappend chain_faults "chain $chain clocked by [dict keys $roots]"
    }
    if {$last ne "" && [crossing_first_stage $last]} {
        lappend chain_faults "chain $chain ends on a crossing's first stage"
    }
}
set spare_note [expr {$spare_flops ? ", $spare_flops spares left out" : ""}]
result scan_chains [expr {![llength $chain_faults] && $chained == $scan_flops}] \
    "$chained of $scan_flops flops in chains of [join $lengths /]$spare_note [join $chain_faults {, }]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: FAIL, $failures checks"
    exit 1
}
if {$listed} {
    puts "check_floorplan: OPEN, every other check passed and $listed listed in signoff/pending"
} else {
    puts "check_floorplan: PASS"
}

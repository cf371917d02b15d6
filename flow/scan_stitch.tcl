# ============================================================================
# scan_stitch.tcl  Eight scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/scan.tcl
load_stage $::env(FLOW_INPUT)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The port behind a clock pin, through clock gates, buffers and inverters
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

proc location {inst} {
    set box [$inst getBBox]
    set units [[ord::get_db_block] getDefUnits]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

set domain_flops {clk {} axi_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_flops $root]} {
        error "scan_stitch: [$inst getName] has no clock of a chain ($root)"
    }
    dict lappend domain_flops $root [list $inst {*}[location $inst]]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# One strip of flops in a U: up its west half, down its east half, in bands
proc order_strip {flops band} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
        set rows {}
        foreach flop $part {
            dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set east 1
        foreach key $keys {
            set row [lsort -real -index 1 [dict get $rows $key]]
            if {!$east} {
                set row [lreverse $row]
            }
            lappend order {*}$row
            set east [expr {!$east}]
        }
    }
    return $order
}

# Core flops in vertical strips of equal count, axi_clk flops alone
set core_chains [expr {$settings(scan_chains) - 1}]
set core_flops [lsort -real -index 1 [dict get $domain_flops clk]]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [order_strip $strip $settings(scan_band)]
}
lappend chains [order_strip [dict get $domain_flops axi_clk] $settings(scan_band)]
if {[llength $chains] != $settings(scan_chains) || $settings(scan_axi_chain) != $core_chains} {
    error "scan_stitch: chain count does not match the settings"
}

# The driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A crossing's first stage reads a register of another clock, and no chain ends there
proc crossing_first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        return 0
    }
    set source [$driver getInst]
    if {![[$source getMaster] isSequential] || [[$source getMaster] isBlock]} {
        return 0
    }
    expr {[clock_root [[$inst findITerm CLK] getNet]] ne [clock_root [[$source findITerm CLK] getNet]]}
}

# Port nets, made where the netlist left a scan input unread
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set test_mode_net [port_net test_mode]
set stitched {}
set index 0
foreach chain $chains {
    set insts [lmap flop $chain {lindex $flop 0}]
    if {[crossing_first_stage [lindex $insts end]]} {
        set insts [concat [lrange $insts 0 end-2] [lindex $insts end] [lindex $insts end-1]]
    }

    # Input, then each flop's QN into the next one's SI
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The output loses its tie and takes an AND gate behind the last flop.
    # test_mode gates it, so that scan_out stays 0 in functional mode as the
    # interface specifies, although the last flops of a chain are not reset.
    set output [port_net "scan_out\[$index\]"]
    set driver [net_driver $output]
    if {$driver ne ""} {
        set old [$driver getInst]
        $driver disconnect
        set inputs {}
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $old
        foreach net $inputs {
            set tie [net_driver $net]
            if {[llength [$net getITerms]] == 1 && $tie ne ""} {
                odb::dbInst_destroy [$tie getInst]
                odb::dbNet_destroy $net
            }
        }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    lassign [location [lindex $insts end]] x y
    $gate setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm Y] connect $output

    lappend stitched $insts
    puts [format "scan_stitch: chain %d, %d flops, %s" $index [llength $insts] \
        [expr {$index == $settings(scan_axi_chain) ? "axi_clk" : "clk"}]]
    incr index
}

global_connect

# Chain list for the checks and the shift test
set chain_file [open $::env(FLOW_BUILD)/scan_chains.txt w]
set index 0
foreach insts $stitched {
    foreach inst $insts {
        puts $chain_file "$index [$inst getName]"
    }
    incr index
}
close $chain_file

save_stage 3_2_scan_stitch

# ============================================================================
# export_chains.tcl  Placed netlist and scan chains from the database
# ============================================================================

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Cells without signal pins (taps, fillers, decaps) have no simulation model
set physical_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins == 0} {
        lappend physical_cells [$master getName]
    }
}
set physical_cells [lsort -unique $physical_cells]
puts "export_chains: left out of the netlist: $physical_cells"
write_verilog -remove_cells $physical_cells $::env(SCAN_NETLIST)

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

# Spare flops have their inputs tied low and belong to no chain, as the
# design specification's section on spare cells gives. Their SI pins are
# not scan loads, and they are known by their name prefix
set spare_prefix spare_

# Scan inputs and scan outputs reached from a net through buffers,
# inverters and the AND gates that test_mode opens at the scan outputs, each
# with the number of inverters passed
proc scan_targets {net inversions} {
    set targets {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend targets [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master_name] && $pin eq "SI"} {
            if {![string match "$::spare_prefix*" [$inst getName]]} {
                lappend targets [list flop $inst $inversions]
            }
        } elseif {[regexp {^(BUF|HB|INV|AND2)} $master_name match kind] && $pin eq "A"} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            set passed [expr {$inversions + ($kind eq "INV")}]
            lappend targets {*}[scan_targets $output $passed]
        }
    }
    return $targets
}

set spares 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match "$spare_prefix*" [$inst getName]]} {
        incr spares
    }
}
if {$spares > 0} {
    puts "export_chains: $spares spare flip-flops left out of the chains"
}

set chain_file [open $::env(SCAN_CHAINS) w]
set order_file [open $::env(SCAN_ORDER) w]
puts $chain_file "# chain length inversions scan_out"
set failures 0
set traced {}
set chain 0
while {[set input [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$input getNet]
    set length 0
    set inversions 0
    set output ""
    array unset seen
    while {$output eq ""} {
        if {$net eq "NULL"} {
            puts "export_chains: chain $chain is open after $length flip-flops"
            incr failures
            break
        }
        set targets [scan_targets $net 0]
        if {[llength $targets] != 1} {
            puts "export_chains: chain $chain has [llength $targets] scan loads after $length flip-flops"
            incr failures
            break
        }
        lassign [lindex $targets 0] kind target passed
        incr inversions $passed
        if {$kind eq "port"} {
            set output $target
            break
        }
        if {[info exists seen($target)]} {
            puts "export_chains: chain $chain loops back to [$target getName]"
            incr failures
            break
        }
        set seen($target) 1

        # The scan flip-flop's only output is QN
        incr length
        incr inversions
        puts $order_file "$chain $length [$target getName]"
        lappend traced "$chain [$target getName]"
        set net [[$target findITerm QN] getNet]
    }
    puts $chain_file "$chain $length $inversions $output"
    puts "export_chains: chain $chain, $length flip-flops, $inversions inversions, ends at $output"
    if {$output ne "scan_out\[$chain\]"} {
        incr failures
    }
    incr chain
}
close $chain_file
close $order_file
if {$chain == 0} {
    puts "export_chains: no scan_in pins"
    incr failures
}

# ----------------------------------------------------------------------------
# Stitch list
# ----------------------------------------------------------------------------

if {[info exists ::env(SCAN_STITCH_LIST)] && $::env(SCAN_STITCH_LIST) ne ""} {
    set channel [open $::env(SCAN_STITCH_LIST) r]
    set stitched [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    set differences 0
    foreach stitch_line $stitched traced_line $traced {
        if {$stitch_line ne $traced_line} {
            incr differences
        }
    }
    puts "export_chains: [llength $stitched] flip-flops in the stitch list, $differences differ from the traced chains"
    if {$differences > 0} {
        incr failures
    }
}

if {$failures > 0} {
    puts "export_chains: $failures faults"
    exit 1
}

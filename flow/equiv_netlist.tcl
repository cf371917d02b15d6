# ============================================================================
# equiv_netlist.tcl  Netlist of a stage for the equivalence check
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(FLOW_INPUT)

set block [ord::get_db_block]

# Taps hold no logic
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

# The same without the scan outputs, which the RTL ties low. Their chains
# stay, driving internal nets
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match $::env(EQUIV_REMOVED_PORTS) [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    error "equiv_netlist: no port matches $::env(EQUIV_REMOVED_PORTS)"
}
write_verilog -remove_cells $physical $::env(EQUIV_COMPARED)
puts "equiv_netlist: $removed ports removed"

# A copy that must fail: an output that the RTL holds at 0 is tied high
set port [$block findBTerm $::env(EQUIV_MUTANT_PORT)]
if {$port eq "NULL"} {
    error "equiv_netlist: no port $::env(EQUIV_MUTANT_PORT)"
}
set net [$port getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        $iterm disconnect
    }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] mutant_tie]
[$tie findITerm H] connect $net
write_verilog -remove_cells $physical $::env(EQUIV_MUTANT)

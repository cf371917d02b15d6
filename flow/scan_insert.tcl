# ============================================================================
# scan_insert.tcl  Plain flip-flops swapped for scan flip-flops
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/scan.tcl
load_stage $::env(FLOW_INPUT)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNxN becomes SDFHxN of the same flavour under the same name. D, CLK
# and QN keep their nets, SE takes scan_en and SI waits for the stitching
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
        error "scan_insert: no scan twin of $master_name"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}

# Flip-flops left without a scan twin
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]} {
        puts "scan_insert: not scanned [$inst getName] ([$master getName])"
        incr plain
    }
}
puts "scan_insert: $swapped flip-flops swapped, $plain left plain"

# New cells join the supply nets
global_connect

save_stage 2_3_scan_insert

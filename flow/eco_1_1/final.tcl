# ============================================================================
# final.tcl  Release 1.1: final database and DEF for sign-off
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage $::env(FLOW_INPUT)

global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

set loose {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    error "final: [llength $loose] supply pins on no net, such as [lrange $loose 0 4]"
}

set build $::env(FLOW_BUILD)
write_clock_wiring $build/clock_wiring_final.txt
compare_clock_wiring $build/clock_wiring_start.txt $build/clock_wiring_final.txt $build/reports/clock_wiring_final.rpt

write_db $build/final.odb
write_def $build/final.def

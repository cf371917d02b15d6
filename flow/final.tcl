# ============================================================================
# final.tcl  Final database and DEF for sign-off
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(FLOW_INPUT)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Every supply pin of every instance is on its net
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

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Written before any extraction, which drops the router's patches
set build $::env(FLOW_BUILD)
write_db $build/final.odb
write_def $build/final.def

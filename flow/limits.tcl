# ============================================================================
# limits.tcl  Port buffers, and slew and capacitance of the scan and test nets
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/clock_tree.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/place.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_INPUT)
set_routing_layers -signal $settings(route_layers) -clock $settings(clock_layers)

# Both modes hold scan_en and test_mode by case analysis, and the timing
# tool then leaves their nets' slews out of its limit checks, so the earlier
# repairs never see them. The cells' limits hold on those nets all the same:
# free the two ports for this repair alone, and constrain them again after
foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
}

# Pins over a limit, counted from the report that is kept for the stage
proc limit_violations {name} {
    set report $::env(FLOW_BUILD)/reports/limits_$name.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set file [open $report]
    set count [regexp -all {VIOLATED} [read $file]]
    close $file
    puts "limits: $count pins over their slew or capacitance limit $name repair"
    return $count
}

# Port nets that hold more than their port buffer: timing repair after the
# tree can hang a load of a constant port's buffer on the port itself. Those
# loads go back behind the buffer
proc port_buffer_faults {move} {
    set faults 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk axi_clk}} {
            continue
        }
        set iterms [[$bterm getNet] getITerms]
        set buffers {}
        foreach iterm $iterms {
            # Hold repair may have sized a port buffer to a delay buffer
            if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend buffers $iterm
            }
        }
        if {[llength $iterms] == 1 && [llength $buffers] == 1} {
            continue
        }
        incr faults
        puts "limits: port [$bterm getName] has [llength $iterms] pins on its net, [llength $buffers] of buffers"
        if {$move && [$bterm getIoType] eq "INPUT" && [llength $buffers] == 1} {
            set buffer [[lindex $buffers 0] getInst]
            set inside [[$buffer findITerm Y] getNet]
            foreach iterm $iterms {
                if {[$iterm getInst] ne $buffer} {
                    $iterm disconnect
                    $iterm connect $inside
                }
            }
        }
    }
    return $faults
}

extract_wires $::env(FLOW_BUILD)/5_4_limits.spef
set before [limit_violations before]
set port_faults [port_buffer_faults 0]

if {$before > 0 || $port_faults > 0} {
    global_route -start_incremental
    port_buffer_faults 1
    repair_design -case_ports -slew_margin $settings(slew_margin) -cap_margin $settings(cap_margin)
    detailed_placement
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $settings(route_bottom) \
        -top_routing_layer $settings(route_top) \
        -droute_end_iter $settings(route_effort)
    extract_wires $::env(FLOW_BUILD)/5_4_limits.spef
}

set after [limit_violations after]
if {$after > 0} {
    error "limits: $after pins still over their limits"
}
set port_faults [port_buffer_faults 0]
if {$port_faults > 0} {
    error "limits: $port_faults ports without a buffer of their own"
}

# The mode's constraints again, for the slack that the log records
read_sdc $::env(FLOW_SDC)
puts [format "limits: setup slack %.1f ps, hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]

check_placement -verbose
global_connect

save_stage 5_4_limits

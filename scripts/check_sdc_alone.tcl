# ============================================================================
# check_sdc_alone.tcl  Hand-off views timed alone against sign-off
# ============================================================================

# A fresh timer session as the chip team has it: the kit's Liberty at one
# corner, the memory views, the hand-off netlist, SPEF and SDC, and nothing
# of the project's. Its worst slacks must equal the sign-off run's.
#
# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, as in shift mode, while a conditional arc of the gate is
# enabled. The flip-flop files are therefore read from CHECK_SEQ_DIR, copies
# of the kit's without that condition

set platform $::env(PLATFORM_DIR)
set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
set limit    $::env(CHECK_LIMIT_PS)
set report   $::env(CHECK_SIGNOFF_REPORT)
set label    handoff_sdc/$mode/$corner

foreach name {CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_SIGNOFF_REPORT CHECK_SEQ_DIR} {
    if {![file exists $::env($name)]} {
        puts "FAIL $label no file $::env($name)"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Libraries, netlist, wires and constraints
# ----------------------------------------------------------------------------

set suffix [string toupper $corner]
foreach flavour {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${suffix}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${suffix}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${suffix}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${suffix}_nldm_211120.lib.gz
    read_liberty $::env(CHECK_SEQ_DIR)/asap7sc7p5t_SEQ_${flavour}_${suffix}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_verilog $::env(CHECK_NETLIST)
link_design masirah_bpd
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# ----------------------------------------------------------------------------
# Worst slacks against sign-off
# ----------------------------------------------------------------------------

set file [open $report]
set figures [read $file]
close $file

# Slacks come in the timer's unit, which the Liberty files set
report_parasitic_annotation
set ps_per_unit [expr {[sta::unit_scale time] / 1e-12}]
set failed 0
foreach {side check} {max setup min hold} {
    set key ${check}_slack_${mode}_${suffix}_ns
    if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $figures -> signoff_ns]} {
        puts "FAIL $label/$check no figure $key in $report"
        exit 1
    }
    set signoff_ps [expr {$signoff_ns * 1000.0}]
    set own_ps [expr {[worst_slack -$side] * $ps_per_unit}]
    set difference [expr {$own_ps - $signoff_ps}]
    set verdict PASS
    if {abs($difference) > $limit} {
        set verdict FAIL
        set failed 1
    }
    puts [format "%s %s/%s worst slack %.2f ps, sign-off %.2f ps, difference %.2f ps, limit %s ps" \
        $verdict $label $check $own_ps $signoff_ps $difference $limit]
    report_checks -path_delay $side -digits 4 -fields {slew cap}
}
exit $failed

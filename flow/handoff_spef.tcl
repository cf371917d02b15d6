# ============================================================================
# handoff_spef.tcl  Extracted wires of the final layout
# ============================================================================

# The kit has one set of extraction rules, so one file serves SS, TT and FF.
# It is extracted from the DEF, as sign-off extracts it, so that the chip
# team times the wires that sign-off timed

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(HANDOFF_DEF)

# The technology LEF gives the cuts no resistance. The kit's setRC.tcl has
# them in kilohms, while the database holds ohms
set tech [ord::get_db_tech]
set file [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
        [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $file
if {$cuts == 0} {
    puts "handoff_spef: no via resistance in $platform/setRC.tcl"
    exit 1
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "handoff_spef: $cuts cut layers with resistance, wires in $::env(HANDOFF_SPEF)"

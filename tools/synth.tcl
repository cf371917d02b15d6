# ============================================================================
# synth.tcl  Flat synthesis of masirah_bpd at the SS corner
# ============================================================================

# Inputs from the make include
set sources    [split [string trim $::env(SYNTH_SOURCES)]]
set output_dir $::env(SYNTH_OUTPUT)
set sdc_file   $::env(SYNTH_SDC)
set platform   $::env(PLATFORM_DIR)
set lib_dir    $platform/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first library sets the units (ps, fF)
foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# Weak cells crowd pins, DFFHQx4 has no scan twin, and scan cells come in layout
set_dont_use {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*}

# Leakage price of the fast flavours, for the share of SLVT cells
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers pair by name with the RTL and store its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top masirah_bpd {*}$sources

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also those held open
set_dont_touch [get_cells {*.u_cell}]

file mkdir $output_dir/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $output_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $output_dir/masirah_bpd.v
report_results > $output_dir/results.txt
report_cell_usage -flat > $output_dir/cell_usage.txt
report_estimate -path_count 4 > $output_dir/estimate.txt
report_checks -path_count 20 > $output_dir/paths.txt
write_register_record $output_dir/registers.tsv

# Share of each flavour, against the SLVT cap of 25% of the cells
set counts {R 0 L 0 SL 0}
set cells 0
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
        dict incr counts $flavour
        incr cells
    }
}
set out [open $output_dir/flavours.txt w]
dict for {flavour count} $counts {
    puts $out [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $out

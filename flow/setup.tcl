# ============================================================================
# setup.tcl  Libraries, design and constraints of a stage
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/common.tcl

# Options that the layout tool adds to OpenROAD's commands
array set hook {repair_design {} clock_tree_synthesis {}}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

set corners $settings(corners)
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners

foreach corner $corners {
    set suffix [string toupper $corner]
    foreach flavour $settings(flavours) {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${suffix}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${suffix}_nldm_220123.lib
    }

    # Memory macros have a typical view only
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

# ----------------------------------------------------------------------------
# Stage input and output
# ----------------------------------------------------------------------------

proc load_stage {input} {
    global platform settings

    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach flavour {R L SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
        }
        read_lef $platform/lef/fakeregfile_128x64.lef
        read_lef $platform/lef/fakeram_256x128.lef
        read_verilog $input
        link_design masirah_bpd
    }

    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
    foreach {layer resistance} $settings(supply_layer_rc) {
        set_layer_rc -layer $layer -resistance $resistance
    }
    set_dont_use $settings(dont_use)
}

# Extracted wires for the timer at every corner. OpenROAD times them only
# once they are read back from SPEF
proc extract_wires {spef} {
    global platform corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Violations that the detailed router left, counted from its report. A
# missing report fails, since the count could not be read
proc route_violations {report} {
    if {![file exists $report]} {
        error "route: no violation report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

proc save_stage {name} {
    set build $::env(FLOW_BUILD)
    write_db $build/$name.odb
    write_def $build/$name.def
}

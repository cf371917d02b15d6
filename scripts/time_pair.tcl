# ============================================================================
# time_pair.tcl  Pass-through slack of two abutted instances
# ============================================================================

# PAIR_VIEW flat reads both instances' netlists and extracted wires, liberty
# reads the block's Liberty model at the session's one corner

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl

set ::pair_view $::env(PAIR_VIEW)
set corner $::env(FLOW_CORNERS)
set results $::env(PAIR_RESULTS)
if {[llength $corner] != 1} {
    puts "time_pair: one corner a session, not $corner"
    exit 1
}
foreach name {PAIR_NETLIST PAIR_BLOCK PAIR_SPEF PAIR_JOINT PAIR_MODEL PAIR_LEF} {
    if {[info exists ::env($name)] && ![file exists $::env($name)]} {
        puts "time_pair: no file $::env($name)"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
if {$::pair_view eq "flat"} {
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeram_256x128.lef
    read_verilog $::env(PAIR_BLOCK)
} elseif {$::pair_view eq "liberty"} {
    read_lef $::env(PAIR_LEF)
    read_liberty $::env(PAIR_MODEL)
} else {
    puts "time_pair: PAIR_VIEW is flat or liberty, not $::pair_view"
    exit 1
}
read_verilog $::env(PAIR_NETLIST)
link_design -hier masirah_pair

# Each instance's file leaves a stream net across the abutment in two
# halves with no resistor between them, so the joined stream nets are read
# last and take their place
if {$::pair_view eq "flat"} {
    foreach instance {u_west u_east} {
        read_spef -path $instance $::env(PAIR_SPEF)
    }
    read_spef $::env(PAIR_JOINT)
}
read_sdc $::env(PAIR_SDC)

# ----------------------------------------------------------------------------
# Pass-through paths
# ----------------------------------------------------------------------------

# Worst slack of one stream bit's path, or "none" where no path is found
proc slack {side arguments} {
    set ends [find_timing_paths -path_delay $side {*}$arguments]
    if {![llength $ends]} {
        return none
    }
    format %.2f [get_property [lindex $ends 0] slack]
}

# In the models a west pin of an instance is the end of a check, and flat
# it is a point on the way to the register
set out [open $results w]
set found 0
foreach port [get_ports west_*] {
    set west [get_full_name $port]
    set east east_[string range $west 5 end]
    if {$::pair_view eq "flat"} {
        set into [list -from $port -through [get_pins u_west/$west]]
        set across [list -through [get_pins u_east/$west]]
    } else {
        set into [list -from $port -to [get_pins u_west/$west]]
        set across [list -to [get_pins u_east/$west]]
    }
    set out_of [list -to [get_ports $east]]
    foreach side {max min} {
        puts $out "input    $west $side [slack $side $into]"
        puts $out "abutment $west $side [slack $side $across]"
        puts $out "output   $east $side [slack $side $out_of]"
        incr found 3
    }
}
close $out
puts "time_pair: $found slacks of the $::pair_view view at $corner in $results"
if {$::pair_view eq "flat"} {
    report_parasitic_annotation
}

# ============================================================================
# export_block.tcl  Netlist and extracted wires of a layout database
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl

set input $::env(CHECK_INPUT)
if {![file exists $input]} {
    puts "export_block: no database $input"
    exit 1
}
set ::clock_tree_built 1
load_stage $input

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps and fillers have no logic and no simulation model
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)

# ----------------------------------------------------------------------------
# Two abutted instances
# ----------------------------------------------------------------------------

# Each west input meets the east output of the same name in the instance
# before it. Other inputs are shared, other outputs are left open
set widths {}
set directions {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    dict set directions $name [string tolower [$bterm getIoType]]
    if {![dict exists $widths $name] || [dict get $widths $name] < $index + 1} {
        dict set widths $name [expr {$index + 1}]
    }
}

proc range {widths name} {
    set width [dict get $widths $name]
    expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}
}

set ports {}
set declarations {}
set links {}
set west_pins {}
set east_pins {}
dict for {name direction} $directions {
    if {$direction eq "input" && [string match west_* $name]} {
        set partner east_[string range $name 5 end]
        if {![dict exists $directions $partner] || [dict get $widths $partner] != [dict get $widths $name]} {
            puts "export_block: $name has no matching $partner"
            exit 1
        }
        set link link_[string range $name 5 end]
        lappend ports $name $partner
        lappend declarations "  input  [range $widths $name]$name;" "  output [range $widths $partner]$partner;"
        lappend links "  wire   [range $widths $name]$link;"
        lappend west_pins ".$name\($name\)" ".$partner\($link\)"
        lappend east_pins ".$name\($link\)" ".$partner\($partner\)"
    } elseif {$direction eq "input"} {
        lappend ports $name
        lappend declarations "  input  [range $widths $name]$name;"
        lappend west_pins ".$name\($name\)"
        lappend east_pins ".$name\($name\)"
    }
}
set out [open $::env(EXPORT_PAIR) w]
puts $out "module masirah_pair ([join $ports {, }]);"
puts $out [join [concat $declarations $links] \n]
puts $out "  masirah_bpd u_west ([join $west_pins {, }]);"
puts $out "  masirah_bpd u_east ([join $east_pins {, }]);"
puts $out "endmodule"
close $out

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXPORT_SPEF)
puts "export_block: [file tail $input] without [join $physical {, }]"

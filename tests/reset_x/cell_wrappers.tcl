#!/usr/bin/env tclsh
# ============================================================================
# cell_wrappers.tcl  LVT and SLVT cell models from the RVT ones
# ============================================================================

# Usage: tclsh cell_wrappers.tcl OUTPUT NETLIST KIT_MODEL...

# The kit ships simulation models of its RVT cells only. The flavours share
# their logic, so each LVT or SLVT cell becomes a shell around its RVT twin.

if {[llength $argv] < 3} {
    puts stderr "usage: cell_wrappers.tcl OUTPUT NETLIST KIT_MODEL..."
    exit 1
}
set output_file [lindex $argv 0]
set netlist_file [lindex $argv 1]
set model_files [lrange $argv 2 end]

proc read_file {name} {
    set channel [open $name r]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Ports of the RVT models
# ----------------------------------------------------------------------------

array set ports {}
array set directions {}
foreach model_file $model_files {
    set name ""
    foreach line [split [read_file $model_file] "\n"] {
        if {[regexp {^\s*module\s+(\w+_ASAP7_75t_R)\s*\(([^)]*)\)} $line -> name port_list]} {
            set ports($name) [regexp -all -inline {\w+} $port_list]
        } elseif {[regexp {^\s*endmodule} $line]} {
            set name ""
        } elseif {$name ne "" && [regexp {^\s*(input|output|inout)\s+([^;]*);} $line -> direction names]} {
            foreach port [regexp -all -inline {\w+} $names] {
                set directions($name,$port) $direction
            }
        }
    }
}
if {[array size ports] == 0} {
    puts stderr "cell_wrappers: no cell models in $model_files"
    exit 1
}

# ----------------------------------------------------------------------------
# Cells of the netlist
# ----------------------------------------------------------------------------

set cells [lsort -unique [regexp -all -inline {\m\w+_ASAP7_75t_(?:L|SL)\M} [read_file $netlist_file]]]

# ----------------------------------------------------------------------------
# Wrappers
# ----------------------------------------------------------------------------

set missing {}
set channel [open $output_file w]
puts $channel "`timescale 1ns/10ps"
foreach cell $cells {
    regsub {_(L|SL)$} $cell {_R} twin
    if {![info exists ports($twin)]} {
        lappend missing $cell
        continue
    }
    puts $channel ""
    puts $channel "module $cell ([join $ports($twin) {, }]);"
    foreach port $ports($twin) {
        puts $channel "  $directions($twin,$port) $port;"
    }
    set connections [lmap port $ports($twin) {format ".%s(%s)" $port $port}]
    puts $channel "  $twin rvt_cell ([join $connections {, }]);"
    puts $channel "endmodule"
}
close $channel

if {[llength $missing] > 0} {
    puts stderr "cell_wrappers: no RVT model for [join $missing { }]"
    exit 1
}
puts "cell_wrappers: [llength $cells] LVT and SLVT cells in $output_file"

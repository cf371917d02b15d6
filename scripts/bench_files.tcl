# ============================================================================
# bench_files.tcl  Source list of the testbench on RTL or netlist
# ============================================================================

# Usage: tclsh bench_files.tcl DESIGN_JSON CELLS [NETLIST]
# Without a netlist the list holds the RTL of the design description. Defines
# come first, as +define+NAME lines

package require json

lassign $argv design_file cells netlist
set channel [open $design_file r]
set design [json::json2dict [read $channel]]
close $channel
set root [file dirname [file normalize $design_file]]

# Packages first, then memory models, cells, the design and the bench
set rtl [dict get $design files]
set packages [lsearch -all -inline -glob $rtl *_pkg.sv]
set bench [dict get $design bench files]
set bench_packages [lsearch -all -inline -glob $bench *_pkg.sv]
set models [lsort [glob -directory $root/model *.v]]
set rest [lsearch -all -inline -not -glob $rtl *_pkg.sv]
set bench_rest [lsearch -all -inline -not -glob $bench *_pkg.sv]

# Defines of the design and the bench, or of the bench alone for a netlist
set defines {}
if {[dict exists $design bench defines]} {
    set defines [dict get $design bench defines]
}
if {$netlist eq ""} {
    if {[dict exists $design defines]} {
        set defines [concat [dict get $design defines] $defines]
    }
    set files [concat $packages $bench_packages $models [list $cells] $rest $bench_rest]
} else {
    set files [concat $bench_packages $models [list $cells $netlist] $bench_rest]
}
foreach name $defines {
    puts "+define+$name"
}
foreach name $files {
    set path [file join $root $name]
    if {![file exists $path]} {
        puts stderr "bench_files: missing $path"
        exit 1
    }
    puts $path
}

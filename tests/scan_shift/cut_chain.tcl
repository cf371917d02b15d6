#!/usr/bin/env tclsh
# ============================================================================
# cut_chain.tcl  Netlist copy with two scan inputs swapped
# ============================================================================

# Usage: tclsh cut_chain.tcl INPUT OUTPUT ORDER CHAIN FIRST SECOND

# With the SI nets of positions FIRST and SECOND swapped, the chain skips
# positions FIRST to SECOND - 1, which form a loop of their own

if {[llength $argv] != 6} {
    puts stderr "usage: cut_chain.tcl INPUT OUTPUT ORDER CHAIN FIRST SECOND"
    exit 1
}
lassign $argv input_file output_file order_file chain first second

proc read_lines {name} {
    set channel [open $name r]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

# Instance names without escapes, as the netlist spells them
set wanted {}
foreach line [read_lines $order_file] {
    if {[regexp {^(\d+) (\d+) (.*)$} $line -> index position name] && $index == $chain &&
            ($position == $first || $position == $second)} {
        dict set wanted [string map {\\ {}} $name] $position
    }
}
if {[dict size $wanted] != 2} {
    puts stderr "cut_chain: positions $first and $second of chain $chain are not in $order_file"
    exit 1
}

# ----------------------------------------------------------------------------
# SI connections of the two flip-flops
# ----------------------------------------------------------------------------

set lines [read_lines $input_file]
set current ""
set found {}
set number 0
foreach line $lines {
    if {[regexp {^\s*SDFH\w+\s+\\?(\S+)\s+\(} $line -> name]} {
        set current [expr {[dict exists $wanted $name] ? $name : ""}]
    }
    if {$current ne "" && [regexp {\.SI\(([^)]*)\)} $line -> net]} {
        dict set found $current [list $number $net]
        set current ""
    }
    incr number
}
if {[dict size $found] != 2} {
    puts stderr "cut_chain: found the SI pins of [dict size $found] of the two flip-flops in $input_file"
    exit 1
}

lassign [dict keys $found] first_name second_name
lassign [dict get $found $first_name] first_line first_net
lassign [dict get $found $second_name] second_line second_net
lset lines $first_line [string map [list ".SI($first_net)" ".SI($second_net)"] [lindex $lines $first_line]]
lset lines $second_line [string map [list ".SI($second_net)" ".SI($first_net)"] [lindex $lines $second_line]]

set channel [open $output_file w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "cut_chain: chain $chain, SI of $first_name ($first_net) and $second_name ($second_net) swapped"

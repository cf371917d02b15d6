# ============================================================================
# splice_chain.tcl  Release 1.1: the new registers spliced into one chain
# ============================================================================
#
# Sourced by edit.tcl once the new registers are placed and clocked. The
# stitcher of 1.0 is not run again, since it would re-sort every chain:
# this script puts the new registers into the chain of their clock beside
# their nearest 1.0 flop, connects their scan enable, and writes the chain
# list of 1.1, from which the pin table takes the chain lengths.
#
# Reads: new_registers, leaves (the gated clock's leaves of 1.0), eco(),
# E11_START_CHAINS. Sets: splice_chain, splice_name, path.


# The chains of 1.0, as the stitch wrote them
set chains [dict create]
set order {}
set file [open $::env(E11_START_CHAINS)]
foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^([0-9]+) (.*)$} $line -> chain name]} {
        error "edit: unparsed chain line: $line"
    }
    dict lappend chains $chain $name
}
close $file

# The splice follows the 1.0 flop of a clk chain nearest to the new
# registers' centre: the new registers go in a path from it
set xs {}
set ys {}
foreach inst $new_registers {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
}
set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set after ""
set best_distance 1e18
dict for {chain names} $chains {
    if {$chain == $eco(axi_chain)} {
        continue
    }
    foreach name [lrange $names 0 end-1] {
        set inst [$block findInst $name]
        if {[[[$inst findITerm CLK] getNet] getName] ni [lmap item $leaves {[lindex $item 0] getName}]} {
            continue
        }
        lassign [centre $inst] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set after [list $chain $name]
        }
    }
}
if {$after eq ""} {
    error "edit: no 1.0 flop of the gated clock in a clk chain"
}
lassign $after splice_chain splice_name
set names [dict get $chains $splice_chain]
set position [lsearch -exact $names $splice_name]
set first [$block findInst $splice_name]
set next [$block findInst [lindex $names [expr {$position + 1}]]]

# A path through the new registers, nearest first
set path {}
set left $new_registers
set at $first
while {[llength $left]} {
    lassign [centre $at] x y
    set best_index 0
    set best_distance 1e18
    foreach inst $left index [lsearch -all $left *] {
        lassign [centre $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_index $index
        }
    }
    set at [lindex $left $best_index]
    lappend path $at
    set left [lreplace $left $best_index $best_index]
}

# The old hop from the first flop to the next one may run through hold
# buffers. Its head moves to the last new register, so that those buffers
# keep serving a hop between neighbours; else the next flop's SI moves
set first_out [pin_net $first QN]
set next_in [[$next findITerm SI] getNet]
set head ""
set net $next_in
for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || $driver eq $first} {
        break
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
        set head ""
        break
    }
    set head $driver
    set net [pin_net $driver A]
}
if {$head ne "" && [pin_net $head A] eq $first_out} {
    set head_pin [$head findITerm A]
    puts "edit: the hop's buffers from [$head getName] move behind the last new register"
} else {
    set head_pin [$next findITerm SI]
    puts "edit: [$next getName]/SI moves behind the last new register"
}
$head_pin disconnect
$head_pin connect [pin_net [lindex $path end] QN]
set previous $first_out
set enable [pin_net $first SE]
foreach inst $path {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable
    set previous [pin_net $inst QN]
}

# The chain list of 1.1
set chain_file [open $build/scan_chains.txt w]
dict for {chain names} $chains {
    foreach name $names {
        puts $chain_file "$chain $name"
        if {$chain == $splice_chain && $name eq $splice_name} {
            foreach inst $path {
                puts $chain_file "$chain [$inst getName]"
            }
        }
    }
}
close $chain_file
puts "edit: [llength $path] registers spliced into chain $splice_chain after $splice_name"

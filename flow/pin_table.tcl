# ============================================================================
# pin_table.tcl  Pin table from shapes, constraints and chains
# ============================================================================

# Usage: tclsh pin_table.tcl SHAPES FUNC_SDC SHIFT_SDC CHAINS OUTPUT

lassign $argv shapes_file func_sdc shift_sdc chains_file output

# ----------------------------------------------------------------------------
# Port budgets of one mode
# ----------------------------------------------------------------------------

# Budgets as {port {clock max_ps min_ps}}, from the lines that the timer
# writes, one port and one side each. Any other delay line stops the table
proc read_budgets {path} {
    set budgets {}
    set ps_per_unit ""
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^set_units .*-time (ps|ns)} $line -> unit]} {
            set ps_per_unit [dict get {ps 1.0 ns 1000.0} $unit]
        }
        if {![regexp {^set_(input|output)_delay } $line]} {
            continue
        }
        if {$ps_per_unit eq ""} {
            error "pin_table: no time unit ahead of the delays in $path"
        }
        if {![regexp {^set_(?:input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(max|min) .*\[get_ports \{([^{}]+)\}\]$} \
                $line -> delay clock side ports]} {
            error "pin_table: unparsed delay in $path: $line"
        }
        foreach port $ports {
            if {[dict exists $budgets $port clock] && [dict get $budgets $port clock] ne $clock} {
                error "pin_table: $port is timed to two clocks in $path"
            }
            dict set budgets $port clock $clock
            dict set budgets $port $side [format %.0f [expr {$delay * $ps_per_unit}]]
        }
    }
    close $channel
    if {![dict size $budgets]} {
        error "pin_table: no port budget in $path"
    }
    return $budgets
}

set budgets [dict create func [read_budgets $func_sdc] shift [read_budgets $shift_sdc]]

# Clock ports are timed to the clocks that they carry
set clock_ports {}
set channel [open $func_sdc]
while {[gets $channel line] >= 0} {
    if {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
        dict set clock_ports $port $clock
    }
}
close $channel

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# One flop a line, after its chain's number
set lengths {}
set channel [open $chains_file]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {![regexp {^([0-9]+) \S} $line -> chain]} {
        error "pin_table: unparsed line in $chains_file: $line"
    }
    dict incr lengths $chain
}
close $channel

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set channel [open $shapes_file]
set header [gets $channel]
if {$header ne "pin,direction,edge,layer,x_min_um,y_min_um,x_max_um,y_max_um"} {
    error "pin_table: unexpected header in $shapes_file: $header"
}

set out [open $output w]
puts $out "pin,direction,edge,layer,x_um,y_um,width_um,height_um,func_clock,func_max_ps,func_min_ps,shift_clock,shift_max_ps,shift_min_ps,scan_chain,chain_flops"
set rows 0
while {[gets $channel line] >= 0} {
    lassign [split $line ,] pin direction edge layer x_min y_min x_max y_max

    # The outline itself, so that offsets can be read against it
    if {$pin eq "outline"} {
        puts $out "outline,,,,0.000,0.000,$x_max,$y_max,,,,,,,,"
        continue
    }

    # Lower-left corner and size of the shape
    set width [format %.3f [expr {$x_max - $x_min}]]
    set height [format %.3f [expr {$y_max - $y_min}]]

    set timing {}
    foreach mode {func shift} {
        set clock ""
        set max ""
        set min ""
        if {[dict exists $budgets $mode $pin]} {
            set clock [dict get $budgets $mode $pin clock]
            set max [dict get $budgets $mode $pin max]
            set min [dict get $budgets $mode $pin min]
        } elseif {[dict exists $clock_ports $pin]} {
            set clock [dict get $clock_ports $pin]
        }
        lappend timing $clock $max $min
    }

    set chain ""
    set flops ""
    if {[regexp {^scan_(?:in|out)\[([0-9]+)\]$} $pin -> chain]} {
        if {![dict exists $lengths $chain]} {
            error "pin_table: chain $chain of $pin has no flops in $chains_file"
        }
        set flops [dict get $lengths $chain]
    }

    puts $out [join [list $pin $direction $edge $layer $x_min $y_min $width $height \
        {*}$timing $chain $flops] ,]
    incr rows
}
close $channel
close $out
puts "pin_table: $rows pin shapes, [dict size $lengths] chains, in $output"

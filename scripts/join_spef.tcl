# ============================================================================
# join_spef.tcl  Stream nets of the abutted pair as whole nets
# ============================================================================

# Usage: tclsh join_spef.tcl BLOCK_SPEF OUTPUT_SPEF

# Read for each instance with -path, a stream net across the abutment keeps
# its two halves apart, with no resistor between them. This file gives each
# such net, and the pair's own stream ports, as one network at the top: the
# two port nodes of an abutted net become one node. Coupling capacitance is
# grounded, as the timer treats it

lassign $argv block_file output_file

# ----------------------------------------------------------------------------
# Block nets of the stream ports
# ----------------------------------------------------------------------------

set channel [open $block_file r]
set header {}
set names {}
set ports {}
set nets {}
set section header
set current ""
while {[gets $channel line] >= 0} {
    if {$line eq "*NAME_MAP"} {
        set section names
        continue
    } elseif {$line eq "*PORTS"} {
        set section ports
        continue
    } elseif {[regexp {^\*D_NET (\S+) } $line -> code]} {
        set section nets
        set name [expr {[dict exists $names $code] ? [dict get $names $code] : $code}]
        set current [expr {[dict exists $ports $name] ? $name : ""}]
        if {$current ne ""} {
            dict set nets $current [list $code {}]
        }
        continue
    }
    switch $section {
        header {
            if {[regexp {^\*(DIVIDER|DELIMITER|BUS_DELIMITER|T_UNIT|C_UNIT|R_UNIT|L_UNIT)\s} $line]} {
                lappend header $line
            }
        }
        names {
            if {[regexp {^(\*[0-9]+) (\S+)$} $line -> code name]} {
                dict set names $code $name
            }
        }
        ports {
            if {[regexp {^(west_\S+|east_\S+) ([IO])$} $line -> name direction]} {
                dict set ports $name $direction
            }
        }
        nets {
            if {$current ne ""} {
                lassign [dict get $nets $current] code lines
                lappend lines $line
                dict set nets $current [list $code $lines]
            }
        }
    }
}
close $channel
if {[llength $header] != 7 || ![dict size $ports]} {
    puts "join_spef: $block_file lacks its units or stream ports"
    exit 1
}

# ----------------------------------------------------------------------------
# One half of a net, renamed into the pair
# ----------------------------------------------------------------------------

# Node names: the block's port node becomes the joint, nodes of the net
# take the new net's name and an offset, instance pins the instance's path
proc half {port instance net offset joint} {
    global nets names
    lassign [dict get $nets $port] code lines
    set connections {}
    set pins {}
    set capacitors {}
    set resistors {}
    set total 0.0
    set mode ""
    foreach line $lines {
        if {$line in {*CONN *CAP *RES *END}} {
            set mode $line
            continue
        }
        if {[string trim $line] eq ""} {
            continue
        }
        set words [split [string trim $line]]
        switch -- $mode {
            *CONN {
                if {[lindex $words 0] eq "*I"} {
                    lappend pins [lindex $words 1]
                    lset words 1 [pin_name [lindex $words 1] $instance]
                    lappend connections [join $words]
                } elseif {[lindex $words 0] ne "*P"} {
                    error "unparsed connection of $port: $line"
                }
            }
            *CAP {
                # A coupling names two nets' nodes, in either order, and is
                # grounded at this net's own
                set node [lindex $words 1]
                if {[llength $words] == 4 && $node ne $port && [string first $code: $node] != 0
                        && $node ni $pins} {
                    set node [lindex $words 2]
                }
                set node [node_name $node $code $port $instance $net $offset $joint]
                set value [lindex $words end]
                lappend capacitors [list $node $value]
                set total [expr {$total + $value}]
            }
            *RES {
                lassign $words - from to value
                lappend resistors [list [node_name $from $code $port $instance $net $offset $joint] \
                    [node_name $to $code $port $instance $net $offset $joint] $value]
            }
            default {
                error "unparsed line of $port: $line"
            }
        }
    }
    return [list $connections $capacitors $resistors $total]
}

proc pin_name {node instance} {
    global names
    if {![regexp {^(\*[0-9]+):(\S+)$} $node -> code pin]} {
        error "unparsed pin $node"
    }
    return "$instance/[dict get $names $code]:$pin"
}

proc node_name {node code port instance net offset joint} {
    if {$node eq $port} {
        return $joint
    }
    set index [string range $node [string length $code:] end]
    if {[string first $code: $node] == 0 && [string is digit -strict $index]} {
        return "$net:[expr {$offset + $index}]"
    }
    pin_name $node $instance
}

# ----------------------------------------------------------------------------
# Pair nets
# ----------------------------------------------------------------------------

set out [open $output_file w]
puts $out "*SPEF \"ieee 1481-1999\""
puts $out "*DESIGN \"masirah_pair\""
puts $out [join $header \n]
puts $out ""
puts $out "*PORTS"
dict for {port direction} $ports {
    if {$direction eq "I" && [string match west_* $port]} {
        puts $out "$port I"
        puts $out "east_[string range $port 5 end] O"
    }
}

proc write_net {out net ports halves} {
    set connections {}
    set capacitors {}
    set resistors {}
    set total 0.0
    foreach item $halves {
        lassign $item more_connections more_capacitors more_resistors more_total
        lappend connections {*}$more_connections
        lappend capacitors {*}$more_capacitors
        lappend resistors {*}$more_resistors
        set total [expr {$total + $more_total}]
    }
    puts $out ""
    puts $out "*D_NET $net $total"
    puts $out "*CONN"
    foreach port $ports {
        puts $out "*P $port"
    }
    puts $out [join $connections \n]
    puts $out "*CAP"
    set grounded {}
    foreach item $capacitors {
        lassign $item node value
        set sum [expr {[dict exists $grounded $node] ? [dict get $grounded $node] : 0.0}]
        dict set grounded $node [expr {$sum + $value}]
    }
    set number 0
    dict for {node value} $grounded {
        puts $out "[incr number] $node $value"
    }
    puts $out "*RES"
    set number 0
    foreach item $resistors {
        puts $out "[incr number] [join $item]"
    }
    puts $out "*END"
}

set joined 0
dict for {west direction} $ports {
    if {$direction ne "I" || ![string match west_* $west]} {
        continue
    }
    set east east_[string range $west 5 end]
    set link link_[string range $west 5 end]
    if {![dict exists $nets $west] || ![dict exists $nets $east]} {
        puts "join_spef: no net of $west or $east in $block_file"
        exit 1
    }

    # West input of the pair, the abutted link, east output of the pair
    write_net $out $west [list "$west I"] [list [half $west u_west $west 0 $west]]
    write_net $out $link {} [list [half $east u_west $link 1000 $link:1] [half $west u_east $link 2000 $link:1]]
    write_net $out $east [list "$east O"] [list [half $east u_east $east 0 $east]]
    incr joined
}
close $out
puts "join_spef: $joined stream bits joined in $output_file"

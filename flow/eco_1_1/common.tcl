# ============================================================================
# common.tcl  Procedures of release 1.1's ECO stages
# ============================================================================

source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/settings/clock_tree.tcl
source $flow_dir/settings/route.tcl
source [file join [file dirname [info script]] eco_settings.tcl]

# Instances of release 1.0, as the edit stage listed them
proc start_instances {} {
    set file [open $::env(FLOW_BUILD)/start_instances.txt]
    set names [dict create]
    foreach name [split [string trim [read $file]] \n] {
        dict set names $name 1
    }
    close $file
    return $names
}

# Every cell of 1.0 locked and kept as it is, so that a repair can only add
# cells in free sites and size or move cells of the ECO. Returns what
# release_start needs to undo it
proc hold_start {} {
    set names [start_instances]
    set saved {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $names [$inst getName]]} {
            lappend saved [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
            $inst setPlacementStatus LOCKED
            $inst setDoNotTouch 1
        }
    }
    puts "eco: [llength $saved] cells of 1.0 locked"
    return $saved
}

proc release_start {saved} {
    foreach item $saved {
        lassign $item inst status touch
        $inst setPlacementStatus $status
        $inst setDoNotTouch $touch
    }
}

# The wiring of each clock net, as sorted shape lines, for a comparison
# before and after a route
proc clock_wiring {} {
    set wiring [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set wire [$net getWire]
        set shapes {}
        if {$wire ne "NULL"} {
            set decoder [odb::dbWireShapeItr]
            set shape [odb::dbShape]
            $decoder begin $wire
            while {[$decoder next $shape]} {
                if {[$shape isVia]} {
                    lappend shapes "via [[$shape getTechVia] getName] [$shape xMin] [$shape yMin]"
                } else {
                    lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                }
            }
        }
        dict set wiring [$net getName] [lsort $shapes]
    }
    return $wiring
}

proc write_clock_wiring {path} {
    set file [open $path w]
    dict for {name shapes} [clock_wiring] {
        puts $file "$name [llength $shapes] [format %08x [zlib crc32 [join $shapes \n]]]"
    }
    close $file
}

# Nets changed between two clock wiring files
proc compare_clock_wiring {before after report} {
    set old [dict create]
    set file [open $before]
    foreach line [split [string trim [read $file]] \n] {
        dict set old [lindex $line 0] [lrange $line 1 end]
    }
    close $file
    set changed {}
    set total 0
    set file [open $after]
    foreach line [split [string trim [read $file]] \n] {
        incr total
        set name [lindex $line 0]
        if {![dict exists $old $name] || [dict get $old $name] ne [lrange $line 1 end]} {
            lappend changed $name
        }
    }
    close $file
    set out [open $report w]
    puts $out "clock nets $total, wiring changed [llength $changed]"
    foreach name $changed {
        puts $out "changed $name"
    }
    close $out
    puts "eco: clock nets $total, wiring changed on [llength $changed]: [lrange $changed 0 9]"
    return $changed
}


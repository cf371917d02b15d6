# ============================================================================
# ci_check.tcl  Constraint, endpoint, macro and supply checks of a placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set failures {}
set lines {}

proc record {name count {detail ""}} {
    global failures lines
    lappend lines [format "ci_check: %-28s %6d %s" $name $count $detail]
    if {$count > 0} {
        lappend failures $name
    }
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Each pattern of a query in the constraints is looked up alone, so a list
# with one dead name is caught too
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::original_$query
    proc $query {args} [string map [list QUERY $query] {
        set patterns {}
        set skip 0
        set quiet 0
        foreach word $args {
            if {$skip} {
                set skip 0
            } elseif {$word in {-filter -of_objects -hsc}} {
                set skip 1
                set patterns {}
                break
            } elseif {$word eq "-quiet"} {
                set quiet 1
            } elseif {![string match -* $word]} {
                lappend patterns {*}$word
            }
        }
        if {!$quiet} {
            foreach pattern $patterns {
                if {[llength [::original_QUERY -quiet $pattern]] == 0} {
                    lappend ::unmatched "QUERY $pattern"
                }
            }
        }
        uplevel 1 [list ::original_QUERY {*}$args]
    }]
}

load_stage $::env(FLOW_INPUT)
record unmatched_names [llength $unmatched] [join $unmatched ", "]

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Beside the report, because the modes and the bad input are checked side by side
set setup_file [file rootname $::env(CHECK_REPORT)]_setup.txt
check_setup -verbose > $setup_file
set text [read [set channel [open $setup_file]]]
close $channel
foreach {label pattern} {
    unconstrained_endpoints {There (?:are|is) ([0-9]+) unconstrained endpoint}
    unclocked_registers     {There (?:are|is) ([0-9]+) unclocked register}
    inputs_without_delay    {There (?:are|is) ([0-9]+) input ports? missing set_input_delay}
    outputs_without_delay   {There (?:are|is) ([0-9]+) output ports? missing set_output_delay}
    combinational_loops     {There (?:are|is) ([0-9]+) combinational loop}
} {
    set count 0
    regexp $pattern $text -> count
    record $label $count
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend illegal "$name turned [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend illegal "$name off the grid"
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set tracks [$block findTrackGrid $layer]
        if {$tracks eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
            continue
        }
        lassign [$tracks getGridPatternY 0] origin count step
        set pin [$iterm getBBox]
        if {(([$pin yMin] + [$pin yMax]) / 2 - $origin) % $step} {
            incr off_track
        }
    }
    if {$off_track} {
        lappend illegal "$name with $off_track pins off their tracks"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
record illegal_macros [llength $illegal] [join $illegal ", "]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
record unconnected_supply_pins [llength $unconnected] [join [lrange $unconnected 0 9] ", "]

# Cells are not on their rows yet, so the grid is checked without them
foreach net_name {VDD VSS} {
    set broken [catch {check_power_grid -net $net_name -floorplanning} message]
    record "grid_$net_name" $broken [expr {$broken ? $message : ""}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set out [open $::env(CHECK_REPORT) w]
foreach line $lines {
    puts $line
    puts $out $line
}
close $out

if {[llength $failures]} {
    puts "ci_check: FAIL [join $failures { }]"
    exit 1
}
puts "ci_check: PASS"

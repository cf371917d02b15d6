# ============================================================================
# handoff.tcl  Abstract, netlists and pin shapes of the block
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage $::env(FLOW_INPUT)

set block [ord::get_db_block]
set units [$block getDefUnits]
set output $::env(HANDOFF_DIR)/[$block getName]

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

# Every layer in use is blocked but for the pins, so the top routes nothing
# over the block. M9 holds only the supply pins, on which the chip's grid
# lands, so its blockage is taken out
write_abstract_lef -bloat_occupied_layers $output.lef

set file [open $output.lef]
set abstract [read $file]
close $file
set removed [regsub {\n *LAYER M9 ;\n *RECT [^\n]*\n(?= *(LAYER|END))} $abstract "\n" abstract]
if {$removed != 1} {
    error "handoff: no M9 blockage found in $output.lef"
}
set file [open $output.lef w]
puts -nonewline $file $abstract
close $file

# The plain netlist leaves out taps and fill, which have no logic
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $output.v
write_verilog -include_pwr_gnd $output.pg.v

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------

# Each shape from the outline's lower-left corner, in um. The pin table adds
# the budgets and chains to them
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]

# The die edge that a pin shape touches; supply straps cross the die and are
# reached from above
proc pin_edge {box die} {
    set edges {}
    if {[$box xMin] == [$die xMin]} {
        lappend edges west
    }
    if {[$box xMax] == [$die xMax]} {
        lappend edges east
    }
    if {[$box yMin] == [$die yMin]} {
        lappend edges south
    }
    if {[$box yMax] == [$die yMax]} {
        lappend edges north
    }
    if {[llength $edges] == 1} {
        return [lindex $edges 0]
    }
    return top
}

set rows {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] \
                [pin_edge $box $die] [[$box getTechLayer] getName] \
                [expr {double([$box xMin] - $x0) / $units}] [expr {double([$box yMin] - $y0) / $units}] \
                [expr {double([$box xMax] - $x0) / $units}] [expr {double([$box yMax] - $y0) / $units}]]
        }
    }
}

set table [open $::env(HANDOFF_SHAPES) w]
puts $table "pin,direction,edge,layer,x_min_um,y_min_um,x_max_um,y_max_um"
puts $table [format "outline,,,,0.000,0.000,%.3f,%.3f" \
    [expr {double([$die xMax] - $x0) / $units}] [expr {double([$die yMax] - $y0) / $units}]]
foreach row [lsort -index 0 -dictionary $rows] {
    puts $table [format "%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" {*}$row]
}
close $table
puts "handoff: [llength $rows] pin shapes of [llength [$block getBTerms]] ports"

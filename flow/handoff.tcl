# ============================================================================
# handoff.tcl  Abstract, netlists, pin table and SPEF of the block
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
# Pin table
# ----------------------------------------------------------------------------

set die [$block getDieArea]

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
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
            lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] \
                [[$box getTechLayer] getName] [pin_edge $box $die] $x $y]
        }
    }
}

set table [open $::env(HANDOFF_DIR)/pins.csv w]
puts $table "pin,direction,layer,edge,x_um,y_um"
foreach row [lsort -index 0 -dictionary $rows] {
    lassign $row name direction layer edge x y
    puts $table [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $layer $edge $x $y]
}
close $table
puts "handoff: [llength $rows] pin shapes of [llength [$block getBTerms]] ports"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so nothing is written to the
# database after it
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output.spef

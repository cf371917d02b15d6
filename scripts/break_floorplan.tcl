# ============================================================================
# break_floorplan.tcl  Broken copy of a placement for check_floorplan
# ============================================================================

read_db $::env(BREAK_INPUT)
set block [ord::get_db_block]

# A north macro turned by 90 degrees
set macro [$block findInst u_message_0.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM

# An east stream pin moved off its west twin
foreach bpin [[$block findBTerm "east_syn_data\[5\]"] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set x0 [$box xMin]
        set y0 [expr {[$box yMin] + 960}]
        set x1 [$box xMax]
        set y1 [expr {[$box yMax] + 960}]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm "east_syn_data\[5\]"]]
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
$bpin setPlacementStatus FIRM

# Chain 3 cut at its input
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
    $iterm disconnect
}

write_db $::env(BREAK_OUTPUT)

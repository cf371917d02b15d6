# ============================================================================
# edit.tcl  Release 1.1, stage 7_1: the change, its registers and the spares
# ============================================================================
#
# Starts from release 1.0's final database. It adds the change list's cells
# and registers, hangs the new registers on clock leaves chosen from 1.0's
# extracted arrivals, splices them into their clock's chain, adds clusters
# of spare cells, takes out only the fillers where new cells go, and
# legalizes the new cells with every cell of 1.0 locked. The database is
# left without those fillers, so that the repairs have room; the fill stage
# fills the rest.

source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/settings/clock_tree.tcl
source $flow_dir/settings/route.tcl
source [file join [file dirname [info script]] eco_settings.tcl]

set ::clock_tree_built 1
load_stage $::env(FLOW_INPUT)

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDefUnits]
set build $::env(FLOW_BUILD)

# Every instance of the start, with its placement status
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "edit: start database with [dict size $start_status] instances"
set file [open $::env(FLOW_BUILD)/start_instances.txt w]
puts $file [join [dict keys $start_status] \n]
close $file

# ----------------------------------------------------------------------------
# Names and references
# ----------------------------------------------------------------------------

# The database keeps the netlist's brackets escaped
proc db_name {name} {
    regsub -all {([][])} $name {\\\1}
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "edit: no instance $name in the start database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "edit: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "edit: [$inst getName]/$pin is on no net"
    }
    return $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# An input port is read behind its buffer, the one load of the port's net
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "edit: no port $name"
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "edit: port $name does not drive one buffer alone"
    }
    return [pin_net [[lindex $loads 0] getInst] Y]
}

# Nets of the start database on the pins that the change lists call old,
# read before anything is rewired
set old_nets [dict create]
set new_outputs [dict create]

proc reference {ref} {
    global old_nets new_outputs
    set parts [split $ref :]
    set kind [lindex $parts 0]
    switch -- $kind {
        new {
            return [new_net [lindex $parts 1]]
        }
        out {
            return [pin_net [find_inst [join [lrange $parts 1 end-1] :]] [lindex $parts end]]
        }
        old {
            return [dict get $old_nets [join [lrange $parts 1 end] :]]
        }
        new_out {
            return [dict get $new_outputs [join [lrange $parts 1 end] :]]
        }
        port {
            return [port_net [lindex $parts 1]]
        }
        net {
            set net [[ord::get_db_block] findNet [db_name [join [lrange $parts 1 end] :]]]
            if {$net eq "NULL"} {
                error "edit: no net [join [lrange $parts 1 end] :] in the start database"
            }
            return $net
        }
        default {
            error "edit: unknown reference $ref"
        }
    }
}

# ----------------------------------------------------------------------------
# Clock leaves of 1.0, with their sinks' arrivals on 1.0's extracted wires
# ----------------------------------------------------------------------------

# The leaves of the register file's gated clock, read before any edit
extract_wires $build/7_1_start.spef
set gate [find_inst $eco(clock_gate)]
set gated [pin_net $gate GCLK]
set leaves {}
foreach iterm [$gated getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
        continue
    }
    set leaf [pin_net $buffer Y]
    set late 0.0
    set early 1e9
    set sinks 0
    foreach sink [$leaf getITerms] {
        if {![$sink isInputSignal]} {
            continue
        }
        set pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
        with_output_to_variable text {report_arrival -scene $eco(clock_corner) -digits 3 $pin}
        if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> rise_early rise_late]} {
            error "edit: unparsed arrival at [[$sink getInst] getName]: $text"
        }
        set late [expr {max($late, $rise_late)}]
        set early [expr {min($early, $rise_early)}]
        incr sinks
    }
    lappend leaves [list $leaf $buffer $early $late $sinks]
    puts [format "edit: leaf %s, %d sinks, %.1f to %.1f ps with derates at %s" [$leaf getName] $sinks $early $late \
        $eco(clock_corner)]
}

# ----------------------------------------------------------------------------
# Change lists
# ----------------------------------------------------------------------------

proc read_list {path} {
    set lines {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend lines $line
    }
    close $file
    return $lines
}

set changes [read_list $::env(E11_CHANGES)]

foreach line $changes {
    foreach word [lrange $line 3 end] {
        set ref [lindex [split $word =] 1]
        if {[string match old:* $ref]} {
            set key [string range $ref 4 end]
            set parts [split $key :]
            dict set old_nets $key [pin_net [find_inst [join [lrange $parts 0 end-1] :]] [lindex $parts end]]
        }
    }
    if {[lindex $line 0] eq "rewire"} {
        lassign [split [lindex $line 2] =] pin ref
        set key "[lindex $line 1]:$pin"
        dict set old_nets $key [pin_net [find_inst [lindex $line 1]] $pin]
    }
}

# New registers: the scan twin of the netlist's flop, under the netlist's name
set new_registers {}
set new_cells {}
foreach line $changes {
    if {[lindex $line 0] ne "register"} {
        continue
    }
    lassign $line - name master
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
        error "edit: register $name is a $master"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}] [db_name $name]]
    set net [new_net "$eco(prefix)q[llength $new_registers]"]
    [$inst findITerm QN] connect $net
    dict set new_outputs "$name:QN" $net
    lappend new_registers $inst
}

foreach line $changes {
    set kind [lindex $line 0]
    if {$kind eq "cell"} {
        lassign $line - name master
        set cell_master [$db findMaster $master]
        if {$cell_master eq "NULL"} {
            error "edit: no master $master"
        }
        set inst [odb::dbInst_create $block $cell_master $name]
        lappend new_cells $inst
    } elseif {$kind eq "register"} {
        set inst [find_inst [lindex $line 1]]
    } else {
        continue
    }
    foreach word [lrange $line 3 end] {
        lassign [split $word =] pin ref
        if {$ref eq "clock" || [string match new_out:* $ref] && $pin eq "QN"} {
            continue
        }
        [$inst findITerm $pin] connect [reference $ref]
    }
}

foreach line $changes {
    if {[lindex $line 0] ne "rewire"} {
        continue
    }
    lassign [split [lindex $line 2] =] pin ref
    set iterm [[find_inst [lindex $line 1]] findITerm $pin]
    $iterm disconnect
    $iterm connect [reference $ref]
}
puts "edit: [llength $new_registers] registers and [llength $new_cells] cells of the change"

# The new registers get a leaf of their own on the register file's gated
# clock, of the master that most of its leaves have, so that no leaf of 1.0
# takes a new sink or a longer wire
set masters [dict create]
foreach item $leaves {
    dict incr masters [[[lindex $item 1] getMaster] getName]
}
set leaf_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
set leaf_buffer [odb::dbInst_create $block [$db findMaster $leaf_master] "$eco(prefix)clkbuf_failures"]
set leaf_net [odb::dbNet_create $block "$eco(prefix)clknet_failures"]
$leaf_net setSigType CLOCK
[$leaf_buffer findITerm A] connect [pin_net [find_inst $eco(clock_gate)] GCLK]
[$leaf_buffer findITerm Y] connect $leaf_net
foreach inst $new_registers {
    [$inst findITerm CLK] connect $leaf_net
}
lappend new_cells $leaf_buffer
puts "edit: leaf [$leaf_net getName] of a $leaf_master for the new registers"

# ----------------------------------------------------------------------------
# Places: beside the cells that each new cell joins
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A few rounds of averaging: placed neighbours first, new ones once placed
set logic [concat $new_registers $new_cells]
set target [dict create]
for {set round 0} {$round < 20} {incr round} {
    foreach inst $logic {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] > 32} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $target [$neighbour getName]]} {
                    lassign [dict get $target [$neighbour getName]] x y
                } elseif {[dict exists $start_status [$neighbour getName]]} {
                    lassign [centre $neighbour] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set target [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $logic {
    if {![dict exists $target [$inst getName]]} {
        error "edit: no place found for [$inst getName]"
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The region that holds a point, if any
proc region_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return $region
            }
        }
    }
    return ""
}

# Fillers in bins of 5 um, for the searches below, and by their edges in
# each row, so that a gap is taken out whole
set bin [expr {5 * $units}]
set filler_bins [dict create]
set filler_left [dict create]
set filler_right [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    set item [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend filler_bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $item
    dict set filler_left "[$box yMin],[$box xMin]" $item
    dict set filler_right "[$box yMin],[$box xMax]" $item
}

# The fillers of the whole gap in a row that holds one filler
proc filler_gap {item} {
    global filler_left filler_right
    set gap [list $item]
    lassign $item - x0 y0 x1 y1
    while {[dict exists $filler_right "$y0,$x0"]} {
        set other [dict get $filler_right "$y0,$x0"]
        lappend gap $other
        set x0 [lindex $other 1]
    }
    while {[dict exists $filler_left "$y0,$x1"]} {
        set other [dict get $filler_left "$y0,$x1"]
        lappend gap $other
        set x1 [lindex $other 3]
    }
    return $gap
}

# Fillers that overlap a box
proc fillers_in {x0 y0 x1 y1} {
    global filler_bins bin
    set found {}
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
            if {![dict exists $filler_bins "$bx,$by"]} {
                continue
            }
            foreach item [dict get $filler_bins "$bx,$by"] {
                lassign $item inst fx0 fy0 fx1 fy1
                if {$fx1 > $x0 && $fx0 < $x1 && $fy1 > $y0 && $fy0 < $y1} {
                    lappend found $item
                }
            }
        }
    }
    return $found
}

proc filler_area {x y half} {
    set area 0.0
    foreach item [fillers_in [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] {
        lassign $item inst x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    return $area
}

# The new registers and their leaf buffer sit together, so that the leaf's
# wire stays short: at the point with the most free sites within
# eco(register_search) um of their mean place, in the control strip. The
# change's gates then follow them
set xs {}
set ys {}
foreach inst $new_registers {
    lassign [dict get $target [$inst getName]] x y
    lappend xs $x
    lappend ys $y
}
set rx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set ry [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set strip [lindex [[$block findRegion $eco(register_region)] getBoundaries] 0]
set step [expr {round($eco(register_step) * $units)}]
set reach [expr {round($eco(register_search) * $units)}]
set best_area -1
for {set x [expr {$rx - $reach}]} {$x <= $rx + $reach} {incr x $step} {
    for {set y [expr {$ry - $reach}]} {$y <= $ry + $reach} {incr y $step} {
        if {$x < [$strip xMin] + $step || $x > [$strip xMax] - $step || $y < [$strip yMin] + $step || $y > [$strip yMax] - $step} {
            continue
        }
        set area [filler_area $x $y [expr {round($eco(register_box) * $units)}]]
        if {$area > $best_area} {
            set best_area $area
            set register_place [list $x $y]
        }
    }
}
foreach inst [concat $new_registers [list $leaf_buffer]] {
    dict set target [$inst getName] $register_place
}
for {set round 0} {$round < 10} {incr round} {
    foreach inst $new_cells {
        if {$inst eq $leaf_buffer} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] > 32} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $target [$neighbour getName]]} {
                    lassign [dict get $target [$neighbour getName]] x y
                } elseif {[dict exists $start_status [$neighbour getName]]} {
                    lassign [centre $neighbour] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        dict set target [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}
puts [format "edit: new registers and their leaf at %.2f %.2f um, %.1f um2 of fillers near" \
    [expr {[lindex $register_place 0] / double($units)}] [expr {[lindex $register_place 1] / double($units)}] \
    [expr {$best_area / $units / $units}]]

# Each cluster goes to the point of its unit's search grid with the most
# free sites around it, so that it takes no site that logic needs. The grids
# of neighbouring clusters overlap, and a point once taken is not offered
# again, so that no two clusters share a place
set taken {}
set spare_cells {}
set spare_ties {}
set clusters {}
set core [$block getCoreArea]
set spare_groups [dict create]
foreach cluster $eco(spare_clusters) {
    lassign $cluster name unit fx fy
    if {$unit eq "core"} {
        set area_box $core
    } else {
        set unit_region [$block findRegion $unit]
        if {$unit_region eq "NULL"} {
            error "edit: no region $unit"
        }
        set area_box [lindex [$unit_region getBoundaries] 0]
    }
    set best ""
    set best_area -1
    foreach dx {-0.1 0 0.1} {
        foreach dy {-0.1 0 0.1} {
            set x [expr {round([$area_box xMin] + min(0.95, max(0.05, $fx + $dx)) * [$area_box dx])}]
            set y [expr {round([$area_box yMin] + min(0.9, max(0.1, $fy + $dy)) * [$area_box dy])}]
            if {[list $x $y] in $taken} {
                continue
            }
            set area [filler_area $x $y [expr {round($eco(spare_search) * $units)}]]
            if {$area > $best_area} {
                set best_area $area
                set best [list $x $y]
            }
        }
    }
    lassign $best x y
    lappend taken $best
    if {$best_area < $eco(spare_free_min) * $units * $units} {
        error "edit: spare cluster $name finds only [expr {$best_area / $units / $units}] um2 of fillers"
    }
    set region [region_at $x $y]
    lappend clusters [list $name $x $y [expr {$region eq "" ? "-" : [$region getName]}]]

    set tie [odb::dbInst_create $block [$db findMaster $eco(spare_tie)] "$eco(spare_prefix)${name}_tie"]
    set tie_net [odb::dbNet_create $block "$eco(spare_prefix)${name}_tie_net"]
    [$tie findITerm L] connect $tie_net
    lappend spare_ties $tie
    dict lappend spare_groups $name $tie
    dict set target [$tie getName] [list $x $y]
    set index 0
    foreach {master count} $eco(spare_set) {
        for {set copy 0} {$copy < $count} {incr copy} {
            set short [string tolower [lindex [split $master _] 0]]
            set inst [odb::dbInst_create $block [$db findMaster $master] "$eco(spare_prefix)${name}_${short}_$copy"]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            lappend spare_cells $inst
            dict lappend spare_groups $name $inst
            dict set target [$inst getName] [list $x $y]
            incr index
        }
    }
    puts [format "edit: spare cluster %s at %.2f %.2f um in %s, %.1f um2 of fillers near" $name \
        [expr {$x / double($units)}] [expr {$y / double($units)}] [lindex [lindex $clusters end] 3] \
        [expr {$best_area / $units / $units}]]
}
puts "edit: [llength $spare_cells] spare cells and [llength $spare_ties] tie cells in [llength $clusters] clusters"

# ----------------------------------------------------------------------------
# Fillers out where new cells go, then placement with 1.0 locked
# ----------------------------------------------------------------------------

set new_insts [concat $logic $spare_ties $spare_cells]

# The region of each new cell's target: the control cells and the spares of
# a fenced unit join its group
foreach inst $new_insts {
    lassign [dict get $target [$inst getName]] x y
    set region [region_at $x $y]
    if {$region ne ""} {
        foreach group [[ord::get_db_block] getGroups] {
            if {[$group getRegion] eq $region} {
                $group addInst $inst
            }
        }
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Fillers out in a box around each new cell of a group (the change, or one
# spare cluster), whole gaps of a row at a time, grown until the group's
# boxes hold eco(clear_ratio) times its cells' area
proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
    return $area
}

set removed_fillers 0
set removed_area 0.0
set taken_out {}
set new_area [cell_area $new_insts]
foreach {group insts} [concat [list change $logic] $spare_groups] {
    set need [expr {$eco(clear_ratio) * [cell_area $insts]}]
    set half [expr {round($eco(clear_start) * $units)}]
    while 1 {
        set chosen [dict create]
        foreach inst $insts {
            lassign [dict get $target [$inst getName]] x y
            foreach item [fillers_in [expr {$x - $half}] [expr {$y - $half / 2}] [expr {$x + $half}] [expr {$y + $half / 2}]] {
                if {![dict exists $chosen [lindex $item 0]]} {
                    foreach part [filler_gap $item] {
                        dict set chosen [lindex $part 0] $part
                    }
                }
            }
        }
        set area 0.0
        dict for {inst item} $chosen {
            lassign $item - x0 y0 x1 y1
            set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
        }
        if {$area >= $need} {
            break
        }
        if {$half > 40 * $units} {
            error "edit: no room for the $group cells"
        }
        set half [expr {$half * 5 / 4}]
    }
    dict for {inst item} $chosen {
        lappend taken_out [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[lrange $item 1 end]]
        odb::dbInst_destroy $inst
        lassign $item - x0 y0 x1 y1
        dict unset filler_left "$y0,$x0"
        dict unset filler_right "$y0,$x1"
        set key "[expr {$x0 / $bin}],[expr {$y0 / $bin}]"
        set kept {}
        foreach other [dict get $filler_bins $key] {
            if {[lindex $other 0] ne $inst} {
                lappend kept $other
            }
        }
        dict set filler_bins $key $kept
    }
    incr removed_fillers [dict size $chosen]
    set removed_area [expr {$removed_area + $area}]
    puts [format "edit: group %s, %d fillers taken out (%.2f um2) in boxes of %.2f um" $group [dict size $chosen] \
        [expr {$area / $units / $units}] [expr {2.0 * $half / $units}]]
}
puts [format "edit: %d fillers taken out (%.2f um2) for %.2f um2 of new cells" $removed_fillers \
    [expr {$removed_area / $units / $units}] [expr {$new_area / $units / $units}]]

# New cells that overlap a box, once they are placed
proc fillers_free_check {x0 y0 x1 y1} {
    global new_bins bin
    set found {}
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin + 1} {incr bx} {
        for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin + 1} {incr by} {
            if {![dict exists $new_bins "$bx,$by"]} {
                continue
            }
            foreach box [dict get $new_bins "$bx,$by"] {
                lassign $box nx0 ny0 nx1 ny1
                if {$nx1 > $x0 && $nx0 < $x1 && $ny1 > $y0 && $ny0 < $y1} {
                    lappend found $box
                }
            }
        }
    }
    return $found
}

# Every cell of 1.0 locked, so that only new cells move
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement $eco(max_displacement)
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
set new_bins [dict create]
foreach inst $new_insts {
    set box [$inst getBBox]
    dict lappend new_bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The fillers that no new cell overlaps go back, under their names, so that
# only those where new cells went are taken out of 1.0
set put_back 0
foreach item $taken_out {
    lassign $item name master orient x0 y0 x1 y1
    set free 1
    foreach inst [fillers_free_check $x0 $y0 $x1 $y1] {
        set free 0
        break
    }
    if {$free} {
        set filler [odb::dbInst_create $block [$db findMaster $master] $name]
        $filler setOrient $orient
        $filler setLocation $x0 $y0
        $filler setPlacementStatus PLACED
        incr put_back
    }
}
set removed_fillers [expr {$removed_fillers - $put_back}]
puts "edit: $put_back fillers put back, $removed_fillers taken out where new cells went"
check_placement -verbose

# No cell of 1.0 moved
set moved 0
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne [dict get $start_status [$inst getName]]} {
        incr moved
    }
}
if {$moved} {
    error "edit: $moved cells of 1.0 changed status"
}

# Spares stay as they are through the repairs
foreach inst [concat $spare_ties $spare_cells] {
    $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Clock leaves of 1.0, read from its extracted wires, and the new one
# ----------------------------------------------------------------------------

# The leaves of 1.0 and the new one, for the run record
set clock_file [open $build/clock_leaves.txt w]
puts $clock_file "# leaf, driver, sinks, and the sinks' arrivals at $eco(clock_corner) in 1.0 (early late, ps, with derates)"
foreach item $leaves {
    lassign $item leaf buffer early late sinks
    puts $clock_file [format "%s %s %d %.1f %.1f" [$leaf getName] [[$buffer getMaster] getName] $sinks $early $late]
}
puts $clock_file "[$leaf_net getName] $leaf_master [llength $new_registers] new"
close $clock_file

# ----------------------------------------------------------------------------
# Scan: the splice into one chain, by a script of its own
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] splice_chain.tcl]

# ----------------------------------------------------------------------------
# Record and save
# ----------------------------------------------------------------------------

global_connect

set record [open $build/edit.txt w]
puts $record "start_instances [dict size $start_status]"
puts $record "new_registers [llength $new_registers]"
puts $record "new_cells [llength $new_cells]"
puts $record "spare_cells [llength $spare_cells]"
puts $record "spare_ties [llength $spare_ties]"
puts $record "fillers_removed $removed_fillers"
puts $record "splice chain $splice_chain after $splice_name"
foreach cluster $clusters {
    lassign $cluster name x y region
    puts $record [format "cluster %s %.2f %.2f %s" $name [expr {$x / double($units)}] [expr {$y / double($units)}] $region]
}
foreach inst $new_insts {
    lassign [centre $inst] x y
    puts $record [format "cell %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
close $record

save_stage 7_1_edit

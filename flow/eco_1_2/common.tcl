# ============================================================================
# common.tcl  Procedures of release 1.2's metal-only stages
# ============================================================================

source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/settings/route.tcl
source [file join [file dirname [info script]] eco_settings.tcl]

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

# Lines of the hand-written list as {kind words...}, with line numbers
proc read_changes {path} {
    set changes {}
    set number 0
    set file [open $path]
    foreach line [split [read $file] \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        set kind [lindex $words 0]
        set sizes {spare 3 move 5 tie 4 keep 3}
        if {![dict exists $sizes $kind] || [llength $words] != [dict get $sizes $kind]} {
            error "change list, line $number: cannot read '$line'"
        }
        lappend changes [list $number {*}$words]
    }
    close $file
    return $changes
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "change list: no instance $name"
    }
    return $inst
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "change list: $inst_name has no pin $pin"
    }
    return $iterm
}

proc net_name {net} {
    if {$net eq "NULL"} {
        return -
    }
    return [$net getName]
}

# A net of the change: a new one is made once, any other must exist
proc change_net {name} {
    global eco
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match "$eco(net_prefix)*" $name] && ![string match "$eco(open_prefix)*" $name]} {
            error "change list: no net $name"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Moves a pin to a net; spares are dont_touch, and stay so
proc move_pin {inst_name pin net_name} {
    set inst [find_inst $inst_name]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {$net_name ne "-"} {
        $iterm connect [change_net $net_name]
    }
    $inst setDoNotTouch $touch
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

proc net_shapes {net} {
    set wire [$net getWire]
    set shapes {}
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $decoder begin $wire
        while {[$decoder next $shape]} {
            if {[$shape isVia]} {
                lappend shapes "[[$shape getTechVia] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            } else {
                lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
    }
    return [lsort $shapes]
}

# Sorted shapes of every signal and clock net
proc wiring {} {
    set result [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set result [$net getName] [net_shapes $net]
    }
    return $result
}

# Per net: shape count, a checksum of all shapes and one of the shapes
# above the change's layers
proc write_wiring {wiring path} {
    global eco
    set file [open $path w]
    dict for {name shapes} $wiring {
        set upper {}
        foreach shape $shapes {
            if {[lindex $shape 0] ni $eco(mask_layers)} {
                lappend upper $shape
            }
        }
        puts $file [format "%s %d %08x %08x" $name [llength $shapes] [zlib crc32 [join $shapes \n]] \
            [zlib crc32 [join $upper \n]]]
    }
    close $file
}

proc read_wiring {path} {
    set result [dict create]
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
        if {![regexp {^(\S+) (\d+) (\S+) (\S+)$} $line -> name count all upper]} {
            error "read_wiring: cannot read '$line' in $path"
        }
        dict set result $name [list $count $all $upper]
    }
    close $file
    return $result
}

# Shapes added and removed on each layer between two lists
proc shape_changes {before after} {
    set old [dict create]
    foreach shape $before {
        dict set old $shape 1
    }
    set new [dict create]
    foreach shape $after {
        dict set new $shape 1
    }
    set changes [dict create]
    foreach shape $before {
        if {![dict exists $new $shape]} {
            dict incr changes "-[lindex $shape 0]"
        }
    }
    foreach shape $after {
        if {![dict exists $old $shape]} {
            dict incr changes "+[lindex $shape 0]"
        }
    }
    return $changes
}

# Rewrites a net's wire with its paths of the given type, shapes unchanged:
# every path, or with upper only the paths on a layer or via above the
# change's layers. The router keeps FIXED paths as they are and may add
# to the net or trim its other paths
proc set_path_type {net type {upper 0}} {
    global eco
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set before [net_shapes $net]
    set paths {}
    foreach items [wire_paths $wire] {
        set high 0
        foreach name [lindex [path_form $items] 1] {
            if {$name ni $eco(mask_layers)} {
                set high 1
            }
        }
        if {!$upper || $high} {
            lset items 0 2 $type
        }
        lappend paths $items
    }
    write_paths $wire $paths
    if {[net_shapes $net] ne $before} {
        error "set_path_type: the shapes of [$net getName] changed"
    }
}

# Every net but those given is FIXED for the router, which then moves no
# wire of theirs. Returns what restore_wire_types needs
proc fix_other_nets {free} {
    set keep [dict create]
    foreach name $free {
        dict set keep $name 1
    }
    set saved {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $keep [$net getName]]} {
            continue
        }
        lappend saved [list $net [$net getWireType]]
        $net setWireType FIXED
    }
    puts "eco: [llength $saved] nets fixed for the router"
    return $saved
}

proc restore_wire_types {saved} {
    foreach item $saved {
        lassign $item net type
        $net setWireType $type
    }
}

# Routes what is open on the nets given, with every other net's wire
# fixed; with layers, the nets given keep to the change's layers
proc route_change {nets layers} {
    global eco settings
    set saved [fix_other_nets $nets]
    set_routing_layers -signal $settings(route_layers) -clock $settings(clock_layers)
    if {$layers} {
        foreach name $nets {
            set_net_routing -layers $eco(layers) [get_nets $name]
        }

        # The global routes of the change keep below M5 near its pins, as
        # the detailed router may take M5 even for nets that keep to M2 to M4
        set box [change_box $nets]
        foreach layer $eco(layers_above) {
            set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0
        }
    }
    global_route -start_incremental
    global_route -end_incremental

    # The detailed router may still climb above M4, near pins above all, so
    # the cut above M4 is blocked near the change wherever it holds no via
    set blockages {}
    if {$layers} {
        set block [ord::get_db_block]
        set cut [[$block getTech] findLayer $eco(cut_above)]
        foreach box [free_boxes [change_box_dbu $nets] [cut_boxes $eco(cut_above)]] {
            lappend blockages [odb::dbObstruction_create $block $cut {*}$box]
        }
        puts "eco: [llength $blockages] blockages on $eco(cut_above)"
    }
    detailed_route \
        -bottom_routing_layer $settings(route_bottom) \
        -top_routing_layer $settings(route_top) \
        -droute_end_iter $eco(route_effort) \
        -no_timing \
        -first_nets [join $nets " "]
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    if {$layers} {
        set_net_routing -reset [get_nets $nets]
    }
    restore_wire_types $saved
}

# Vias on a cut layer, signal and supply, as boxes in database units grown
# by the cut's clearance
proc cut_boxes {cut} {
    global eco
    set block [ord::get_db_block]
    set margin [expr {round($eco(cut_clearance) * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set decoder [odb::dbWireShapeItr]
            set shape [odb::dbShape]
            $decoder begin $wire
            while {[$decoder next $shape]} {
                if {[$shape isVia] && [[[$shape getTechVia] getTopLayer] getName] eq $eco(layer_above_cut)} {
                    lappend boxes [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {[[$via getTopLayer] getName] eq $eco(layer_above_cut)} {
                    lappend boxes [list [expr {[$sbox xMin] - $margin}] [expr {[$sbox yMin] - $margin}] \
                        [expr {[$sbox xMax] + $margin}] [expr {[$sbox yMax] + $margin}]]
                }
            }
        }
    }
    return $boxes
}

# The parts of a box outside a list of holes, as boxes in bands of y
proc free_boxes {box holes} {
    lassign $box x0 y0 x1 y1
    set inside {}
    set edges [list $y0 $y1]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} {
            continue
        }
        lappend inside $hole
        lappend edges [expr {max($hy0, $y0)}] [expr {min($hy1, $y1)}]
    }
    set edges [lsort -integer -unique $edges]
    set boxes {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set spans {}
        foreach hole $inside {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hy0 < $high && $hy1 > $low} {
                lappend spans [list [expr {max($hx0, $x0)}] [expr {min($hx1, $x1)}]]
            }
        }
        set x $x0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span left right
            if {$left > $x} {
                lappend boxes [list $x $low $left $high]
            }
            set x [expr {max($x, $right)}]
        }
        if {$x < $x1} {
            lappend boxes [list $x $low $x1 $high]
        }
    }
    return $boxes
}

# The box around every pin of the nets given, grown by the change's margin,
# in database units
proc change_box_dbu {nets} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set box {}
    foreach value [change_box $nets] {
        lappend box [expr {round($value * $units)}]
    }
    return $box
}

# The box around every pin of the nets given, grown by the change's margin
proc change_box {nets} {
    global eco
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set x0 {}
    foreach name $nets {
        foreach iterm [[$block findNet $name] getITerms] {
            set box [$iterm getBBox]
            if {$x0 eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            }
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    set margin [expr {round($eco(box_margin) * $units)}]
    set die [$block getDieArea]
    set box {}
    foreach value [list [expr {max($x0 - $margin, [$die xMin])}] [expr {max($y0 - $margin, [$die yMin])}] \
        [expr {min($x1 + $margin, [$die xMax])}] [expr {min($y1 + $margin, [$die yMax])}]] {
        lappend box [expr {double($value) / $units}]
    }
    return $box
}

# ----------------------------------------------------------------------------
# Dead ends
# ----------------------------------------------------------------------------

# Paths of a wire as lists of items, the first {path LAYER TYPE}
proc wire_paths {wire} {
    set paths {}
    set items {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set code [$decoder next]
        if {$code == $odb::dbWireDecoder_PATH} {
            if {[llength $items]} {
                lappend paths $items
            }
            set items [list [list path [$decoder getLayer] [$decoder getWireType]]]
        } elseif {$code == $odb::dbWireDecoder_POINT} {
            lappend items [list point {*}[$decoder getPoint]]
        } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
            lappend items [list via [$decoder getTechVia]]
        } elseif {$code == $odb::dbWireDecoder_RECT} {
            lappend items [list rect {*}[$decoder getRect]]
        } elseif {$code == $odb::dbWireDecoder_RULE} {
            continue
        } elseif {$code == $odb::dbWireDecoder_END_DECODE} {
            break
        } else {
            error "wire_paths: wire code $code"
        }
    }
    if {[llength $items]} {
        lappend paths $items
    }
    return $paths
}

proc write_paths {wire paths} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach items $paths {
        lassign [lindex $items 0] kind layer type
        $encoder newPath $layer $type
        foreach item [lrange $items 1 end] {
            switch -- [lindex $item 0] {
                point { $encoder addPoint [lindex $item 1] [lindex $item 2] }
                via   { $encoder addTechVia [lindex $item 1] }
                rect  { $encoder addRect {*}[lrange $item 1 4] }
            }
        }
    }
    $encoder end
}

# A path as {kind layers points}: a segment on one layer with its two
# ends, a via with its two layers at one point, or a patch at one point
proc path_form {items} {
    set layer [[lindex $items 0 1] getName]
    set points {}
    set via ""
    foreach item [lrange $items 1 end] {
        switch -- [lindex $item 0] {
            point { lappend points [lrange $item 1 2] }
            via   { set via [lindex $item 1] }
        }
    }
    if {$via ne ""} {
        return [list via [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] $points]
    }
    if {[llength $points] == 2} {
        return [list segment [list $layer] $points]
    }
    return [list patch [list $layer] $points]
}

proc on_segment {point ends} {
    lassign $point x y
    lassign $ends a b
    lassign $a x0 y0
    lassign $b x1 y1
    if {$x0 == $x1 && $x == $x0} {
        return [expr {$y >= min($y0, $y1) && $y <= max($y0, $y1)}]
    }
    if {$y0 == $y1 && $y == $y0} {
        return [expr {$x >= min($x0, $x1) && $x <= max($x0, $x1)}]
    }
    return 0
}

# Takes away a dead end that the router's check found at a point of a
# net: a via or patch there goes, and a segment that ends there is cut
# back to the nearest joint on it, or goes if it has none. Only paths on
# the change's layers are touched. Returns the count of paths changed
proc trim_dead_end {net layer point} {
    global eco
    if {$layer ni $eco(mask_layers)} {
        return 0
    }
    set wire [$net getWire]
    set paths [wire_paths $wire]
    set forms {}
    foreach items $paths {
        lappend forms [path_form $items]
    }
    set changed 0
    for {set index 0} {$index < [llength $paths]} {incr index} {
        lassign [lindex $forms $index] kind layers points
        if {$layer ni $layers || $point ni $points} {
            continue
        }
        set low 1
        foreach name $layers {
            if {$name ni $eco(mask_layers)} {
                set low 0
            }
        }
        if {!$low} {
            continue
        }
        if {$kind ne "segment"} {
            lset paths $index {}
            incr changed
            continue
        }
        set kept [lindex $points [expr {[lindex $points 0] eq $point ? 1 : 0}]]
        set nearest {}
        set best {}
        for {set other 0} {$other < [llength $paths]} {incr other} {
            lassign [lindex $forms $other] other_kind other_layers other_points
            if {$other == $index || [lindex $paths $other] eq "" || $layer ni $other_layers} {
                continue
            }
            foreach joint $other_points {
                if {$joint ne $point && $joint ne $kept && [on_segment $joint $points]} {
                    set distance [expr {abs([lindex $joint 0] - [lindex $point 0]) + abs([lindex $joint 1] - [lindex $point 1])}]
                    if {$best eq "" || $distance < $best} {
                        set best $distance
                        set nearest $joint
                    }
                }
            }
        }
        if {$nearest eq ""} {
            lset paths $index {}
        } else {
            lset paths $index [list [lindex $paths $index 0] [list point {*}$kept] [list point {*}$nearest]]
        }
        incr changed
    }
    if {$changed} {
        set kept {}
        foreach items $paths {
            if {$items ne ""} {
                lappend kept $items
            }
        }
        write_paths $wire $kept
    }
    return $changed
}

# Dead ends of the router's check on the nets given, as {net layer point}
proc dead_ends {report nets} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set found {}
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    for {set index 0} {$index < [llength $lines]} {incr index} {
        if {![string match "violation type: DeadEnd*" [lindex $lines $index]]} {
            continue
        }
        if {![regexp {net:(\S+)} [lindex $lines [expr {$index + 1}]] -> name] ||
            ![regexp {\(\s*([0-9.]+),\s*([0-9.]+)\s*\).*on Layer (\S+)} [lindex $lines [expr {$index + 2}]] -> x y layer]} {
            error "dead_ends: cannot read the entry at line [expr {$index + 1}] of $report"
        }
        if {$name in $nets} {
            lappend found [list $name $layer [list [expr {round($x * $units)}] [expr {round($y * $units)}]]]
        }
    }
    return $found
}

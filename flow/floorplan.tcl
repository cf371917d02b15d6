# ============================================================================
# floorplan.tcl  Outline, macros, pins, taps, blockages and fences
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/floorplan.tcl

# A later release may set its own control strip
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
    source $::env(FLOORPLAN_SETTINGS)
}
load_stage $::env(FLOW_INPUT)

set block [ord::get_db_block]
set units [$block getDefUnits]
set site_width 0.054
set row_height 0.270

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc to_dbu {value} {
    expr {round($value * [[ord::get_db_block] getDefUnits])}
}

# Origin and pitch of a layer's tracks across its direction, in um
proc track_grid {layer_name direction} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set units [[ord::get_db_block] getDefUnits]
    if {$direction eq "x"} {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set step   [lindex [$grid getGridPatternX 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set step   [lindex [$grid getGridPatternY 0] 2]
    }
    list [expr {$origin / double($units)}] [expr {$step / double($units)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

proc master_area {master} {
    set units [[ord::get_db_block] getDefUnits]
    expr {[$master getWidth] * [$master getHeight] / double($units * $units)}
}

# This netlist's areas, flip-flops as their scan twins, beside the frozen outline
set macro_area 0.0
set netlist_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    }
    set netlist_area [expr {$netlist_area + [master_area $master]}]
}
puts [format "floorplan: this netlist has %.1f um2 of cells with scan flip-flops" $netlist_area]

set core_area   [expr {($settings(cell_area) + $macro_area) / $settings(utilization)}]
set core_width  [snap_down [expr {sqrt($core_area / $settings(aspect))}] $site_width]
set core_height [snap_down [expr {$core_width * $settings(aspect)}] $row_height]
set margin      $settings(core_margin)
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
    $settings(cell_area) $macro_area $core_width $core_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site $settings(site)
source $platform/openRoad/make_tracks.tcl

set core_left   $margin
set core_right  [expr {$margin + $core_width}]
set core_bottom $margin
set core_top    [expr {$margin + $core_height}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# One macro by its lower left corner, returning its box in um. The corner goes
# down to the pitch of the pin layer's tracks, since place_macro puts the pins
# on tracks and would otherwise lift a flush macro out of the core.
proc place_macro_at {name master_name orientation x y} {
    global settings
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        error "floorplan: $name is no $master_name"
    }
    lassign [track_grid $settings(macro_pin_layer) y] origin pitch
    place_macro -macro_name $name -location [list $x [snap_down $y $pitch]] -orientation $orientation
    set box [$inst getBBox]
    set units [$block getDefUnits]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set units [[ord::get_db_block] getDefUnits]
    list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]
}

# Pins face west at R0 and east at MY
proc pins_east {orientation} {
    expr {$orientation in {MY R180}}
}

# North band columns: widths and pin sides
set columns {}
foreach column $settings(north_band) {
    set width 0.0
    set east 0
    set west 0
    foreach {name master_name orientation} $column {
        set width [tcl::mathfunc::max $width [lindex [macro_size $master_name] 0]]
        if {[pins_east $orientation]} {
            set east 1
        } else {
            set west 1
        }
    }
    lappend columns [dict create macros $column width $width east $east west $west]
}

# Gaps between neighbours: a channel where pins face, else none. The spare
# width goes to the gaps between backs, where it opens core area beside the
# band, or to the last channel if such a gap would stay under the least width.
set gaps {}
set backs {}
set needed 0.0
foreach column $columns {
    set needed [expr {$needed + [dict get $column width]}]
}
for {set index 1} {$index < [llength $columns]} {incr index} {
    set left [lindex $columns [expr {$index - 1}]]
    set right [lindex $columns $index]
    if {[dict get $left east] || [dict get $right west]} {
        lappend gaps $settings(channel)
    } else {
        lappend gaps 0.0
        lappend backs [expr {$index - 1}]
    }
}
set spare [expr {$core_width - $needed - [tcl::mathop::+ {*}$gaps]}]
if {$spare < 0} {
    error "floorplan: the north band is [format %.2f [expr {-$spare}]] um wider than the core"
}
if {[llength $backs] && $spare / [llength $backs] >= $settings(min_channel)} {
    foreach index $backs {
        lset gaps $index [expr {$spare / [llength $backs]}]
    }
} else {
    lset gaps end [expr {[lindex $gaps end] + $spare}]
}

# Pack from the west, with the last column flush east. Macros keep exact
# places, since their widths are no multiple of the site.
set x $core_left
set previous {}
set column_boxes {}
set channels {}
set index 0
foreach column $columns {
    if {$previous ne ""} {
        set x [expr {$x + [lindex $gaps [expr {$index - 1}]]}]
    }
    if {$column eq [lindex $columns end]} {
        set x [expr {$core_right - [dict get $column width]}]
    }
    set top $core_top
    set box [list $x $core_top $x $core_top]
    foreach {name master_name orientation} [dict get $column macros] {
        lassign [macro_size $master_name] width height
        set y [expr {$top - $height}]
        set placed [place_macro_at $name $master_name $orientation $x $y]
        set box [list [lindex $box 0] [lindex $placed 1] [lindex $placed 2] [lindex $box 3]]
        set top [lindex $placed 1]
    }
    if {$previous ne "" && ([dict get $previous east] || [dict get $column west])} {
        lappend channels [list [lindex [lindex $column_boxes end] 2] [lindex $box 0] \
            [tcl::mathfunc::max [lindex [lindex $column_boxes end] 1] [lindex $box 1]]]
    }
    lappend column_boxes $box
    set x [lindex $box 2]
    set previous $column
    incr index
}

# Side columns under the outer north columns
foreach {side under} [list west [lindex $column_boxes 0] east [lindex $column_boxes end]] {
    set top [lindex $under 1]
    foreach {name master_name orientation} $settings(${side}_column) {
        lassign [macro_size $master_name] width height
        set x [expr {$side eq "west" ? $core_left : $core_right - $width}]
        set y [expr {$top - $height}]
        set placed [place_macro_at $name $master_name $orientation $x $y]
        set top [lindex $placed 1]
    }
    set column_floor($side) $top
}

# Channel widths
foreach channel $channels {
    lassign $channel left right
    set width [expr {$right - $left}]
    puts [format "floorplan: channel %.2f to %.2f um, %.2f um wide" $left $right $width]
    if {$width < $settings(min_channel) - 1e-6} {
        error "floorplan: channel at $left um is under $settings(min_channel) um"
    }
}

# ----------------------------------------------------------------------------
# Rows, taps and halos
# ----------------------------------------------------------------------------

tapcell \
    -distance $settings(tap_distance) \
    -tapcell_master $settings(tap_cell) \
    -endcap_master $settings(tap_cell) \
    -halo_width_x $settings(macro_halo) \
    -halo_width_y $settings(macro_halo)

# Channels stay clear for routing at the macro pins and for their hold buffers
foreach channel $channels {
    lassign $channel left right bottom
    create_blockage -region [list $left $bottom $right $core_top] -soft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc on_track {value layer_name direction} {
    lassign [track_grid $layer_name $direction] origin step
    expr {$origin + round(($value - $origin) / $step) * $step}
}

proc layer_width {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    expr {[$layer getWidth] / double([[ord::get_db_block] getDefUnits])}
}

proc port_bits {pattern} {
    set names [lmap port [get_ports -quiet $pattern] {get_full_name $port}]
    lsort -dictionary $names
}

# Streams: west and east at the same offsets and layers, in the south band
set band_top [tcl::mathfunc::min $column_floor(west) $column_floor(east)]
set band_middle [expr {($core_bottom + $band_top) / 2}]
set length $settings(pin_length)

foreach {stream layer} $settings(stream_layers) {
    set west_names [concat [port_bits west_${stream}_data*] [port_bits west_${stream}_tag*] [port_bits west_${stream}_valid]]
    lassign [track_grid $layer y] origin step
    set pitch [expr {$settings(stream_pitch) * $step}]
    set y [expr {$band_middle - $pitch * ([llength $west_names] - 1) / 2.0}]
    set width [layer_width $layer]
    foreach west_name $west_names {
        set east_name [string map {west_ east_} $west_name]
        set y_track [on_track $y $layer y]
        place_pin -pin_name $west_name -layer $layer -location [list [expr {$length / 2}] $y_track] \
            -pin_size [list $length $width]
        place_pin -pin_name $east_name -layer $layer -location [list [expr {$die_width - $length / 2}] $y_track] \
            -pin_size [list $length $width]
        set y [expr {$y + $pitch}]
    }
}

# South edge: clocks and resets in the middle, test inputs and AXI writes to
# the west, AXI reads and test outputs to the east
set south_west [concat \
    [port_bits scan_in*] [port_bits scan_en] [port_bits test_mode] \
    [port_bits s_axi_aw*] [port_bits s_axi_w*] [port_bits s_axi_b*]]
set south_middle {clk rst_n axi_clk axi_rst_n}
set south_east [concat \
    [port_bits s_axi_ar*] [port_bits s_axi_r*] [port_bits scan_out*]]

set south_names [concat $south_west $south_middle $south_east]
set first [expr {$die_width / 2 - $settings(south_pitch) * ([llength $south_west] + 1.5)}]
set x $first
foreach name $south_names {
    set port [get_ports $name]
    if {$name in $south_middle} {
        set layer [dict get $settings(south_layers) clock]
    } elseif {[get_property $port direction] eq "input"} {
        set layer [dict get $settings(south_layers) input]
    } else {
        set layer [dict get $settings(south_layers) output]
    }
    place_pin -pin_name $name -layer $layer -location [list [on_track $x $layer x] [expr {$length / 2}]] \
        -pin_size [list [layer_width $layer] $length]
    set x [expr {$x + $settings(south_pitch)}]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Instances whose names match one of the patterns, and their cell area
proc members {patterns} {
    set found {}
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                set area [expr {$area + [master_area $master]}]
                break
            }
        }
    }
    list $found $area
}

# A fence for the members, which other cells may share
proc make_region {name box patterns} {
    lassign [members $patterns] insts area
    if {![llength $insts]} {
        puts "floorplan: no cells for region $name"
        return
    }
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    lassign $box x0 y0 x1 y1
    puts [format "floorplan: region %s, %d cells, %.0f um2 in %.0f um2" $name [llength $insts] $area \
        [expr {($x1 - $x0) * ($y1 - $y0)}]]
}

# Edge registers beside the stream pins
set pin_low $die_height
set pin_high 0.0
foreach bterm [$block getBTerms] {
    if {[string match west_* [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set pin_low [expr {min($pin_low, [$box yMin] / double($units))}]
        set pin_high [expr {max($pin_high, [$box yMax] / double($units))}]
    }
}
set edge_bottom [expr {max($core_bottom, $pin_low - $settings(edge_width))}]
set edge_top [expr {min($band_top, $pin_high + $settings(edge_width))}]
set edge_left [expr {$core_left + $settings(edge_width)}]
set edge_right [expr {$core_right - $settings(edge_width)}]
make_region stream_west [list $core_left $edge_bottom $edge_left $edge_top] \
    [dict get $settings(edge_registers) west]
make_region stream_east [list $edge_right $edge_bottom $core_right $edge_top] \
    [dict get $settings(edge_registers) east]

# Control strip between the edge fences
lassign [members $settings(control_units)] control_insts control_area
set strip_width [expr {$edge_right - $edge_left}]
set strip_height [expr {max($settings(control_strip), $control_area / ($strip_width * $settings(region_density)))}]
set strip_height [expr {ceil($strip_height / $row_height) * $row_height}]
make_region control [list $edge_left $core_bottom $edge_right [expr {$core_bottom + $strip_height}]] \
    $settings(control_units)

save_stage 2_1_floorplan

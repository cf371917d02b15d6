# ============================================================================
# final.tcl  Release 1.2: checks of the metal-only change, final database
# ============================================================================
#
# Against release 1.1: every cell as it was, every net outside the change
# with its wires as they were, every shape above M4 as it was, and the
# change's nets on M1 to M4 alone.

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $::env(FLOW_INPUT)
set block [ord::get_db_block]
set build $::env(FLOW_BUILD)
set failures {}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [format "%s %s %s %s" [[$inst getMaster] getName] \
        [join [$inst getLocation] " "] [$inst getOrient] [$inst getPlacementStatus]]
}
set file [open $build/cells_start.txt]
set start_cells 0
set changed_cells 0
foreach line [split [string trim [read $file]] \n] {
    regexp {^(\S+) (.*)$} $line -> name rest
    incr start_cells
    if {![dict exists $cells $name]} {
        lappend failures "cell $name removed"
        incr changed_cells
    } elseif {[dict get $cells $name] ne $rest} {
        lappend failures "cell $name changed: $rest to [dict get $cells $name]"
        incr changed_cells
    }
    dict unset cells $name
}
close $file
foreach name [dict keys $cells] {
    lappend failures "cell $name added"
}
puts "final: $start_cells cells at the start, $changed_cells removed or changed, [dict size $cells] added"

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

set change [split [string trim [read [set file [open $build/change_nets.txt]]]] \n]
close $file
set start [read_wiring $build/wiring_start.txt]
set now [wiring]
write_wiring $now $build/wiring_final.txt
set now [read_wiring $build/wiring_final.txt]

set rerouted {}
set clock_nets 0
set clock_changed {}
dict for {name record} $now {
    set net [$block findNet $name]
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    incr clock_nets $clock
    if {![dict exists $start $name]} {
        if {$name ni $change} {
            lappend failures "net $name is new, outside the change"
        }
        continue
    }
    set before [dict get $start $name]
    if {[lindex $before 2] ne [lindex $record 2]} {
        lappend failures "net $name changed wires above M4"
    }
    if {[lindex $before 1] ne [lindex $record 1]} {
        lappend rerouted $name
        if {$name ni $change} {
            lappend failures "net $name changed wires outside the change"
        }
        if {$clock} {
            lappend clock_changed $name
        }
    }
}
foreach name [dict keys $start] {
    if {![dict exists $now $name]} {
        lappend failures "net $name removed"
    }
}

# The change's new nets lie on M1 to M4
foreach name $change {
    if {[dict exists $start $name]} {
        continue
    }
    foreach shape [net_shapes [$block findNet $name]] {
        if {[lindex $shape 0] ni $eco(mask_layers)} {
            lappend failures "new net $name has a shape on [lindex $shape 0]"
            break
        }
    }
}

# Shapes added and removed on each of the change's nets
set old_shapes [dict create]
set file [open $build/change_shapes_start.txt]
foreach line [split [string trim [read $file]] \n] {
    regexp {^(\S+) (.*)$} $line -> name shape
    dict lappend old_shapes $name $shape
}
close $file
set net_report [open $build/reports/change_nets.rpt w]
foreach name $change {
    set before [expr {[dict exists $old_shapes $name] ? [lsort -unique [dict get $old_shapes $name]] : {}}]
    puts $net_report "$name [shape_changes $before [net_shapes [$block findNet $name]]]"
}
close $net_report

set report [open $build/reports/frozen.rpt w]
puts $report "cells_start        $start_cells"
puts $report "cells_changed      $changed_cells"
puts $report "cells_added        [dict size $cells]"
puts $report "nets_changed       [llength $change]"
puts $report "nets_rerouted      [llength $rerouted]"
puts $report "clock_nets         $clock_nets"
puts $report "clock_nets_changed [llength $clock_changed]"
foreach name $rerouted {
    puts $report "rerouted $name"
}
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report
puts "final: [llength $rerouted] nets with new wires, $clock_nets clock nets, [llength $clock_changed] of them changed"

if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "final: FAIL $failure"
    }
    error "final: [llength $failures] failures of the metal-only rules"
}

# ----------------------------------------------------------------------------
# Placement, supply and output
# ----------------------------------------------------------------------------

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_wiring

write_db $build/final.odb
write_def $build/final.def

# ============================================================================
# window_trim.tcl  Early clock branches turned to a slower flavour
# ============================================================================

# The row's insertion window of 280 to 350 ps at SS with the derates leaves
# a few ps beside the spread of a gated tree, and on a routed layout the
# earliest leaves may sit in one or two gated branches just under 280 ps.
# This stage takes each driver of such leaves, a clock buffer or a clock
# gate, and turns it to the next slower flavour of the same cell (SLVT to
# LVT to RVT, one footprint and one pin shape), which delays that branch by
# a few ps and moves no wire. A turn is kept only where the branch's leaves
# then lie inside the window by the settings' margin, and where setup at SS
# and hold at FF stay above the settings' floors over the whole design
# (design specification, section 8.7). Inputs:
#   FLOW_INPUT, FLOW_SDC (mode func), FLOW_CORNERS "ss ff", TRIM_SETTINGS,
#   TRIM_STAGE

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/clock_tree.tcl
source $::env(TRIM_SETTINGS)

if {$corners ne "ss ff"} {
    error "window_trim: load the corners ss and ff, not $corners"
}

set ::clock_tree_built 1
load_stage $::env(FLOW_INPUT)
set_routing_layers -signal $settings(route_layers) -clock $settings(clock_layers)
set block [ord::get_db_block]
extract_wires $::env(FLOW_BUILD)/$::env(TRIM_STAGE).spef

set low  [expr {$settings(window_low) + $settings(window_margin)}]
set high [expr {$settings(window_high) - $settings(window_margin)}]

# Early and late arrival of clk's rising edge at a pin, at SS
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
    set number {-?[0-9]+\.[0-9]+|---}
    foreach line [split [string trim $text] \n] {
        if {![regexp "^\\((\\S+) (\\^|v)\\) r ($number):($number) f ($number):($number)\$" $line \
                -> clock edge early late]} {
            error "window_trim: unparsed arrival line for [get_full_name $pin]: $line"
        }
        if {$clock eq "clk" && $edge eq "^" && $early ne "---" && $late ne "---"} {
            return [list $early $late]
        }
    }
    return {}
}

# Worst slack of a kind over the design at one corner, in ps
proc worst {kind scene} {
    return [worst_slack -$kind -scene $scene]
}

# Leaves of clk: register and macro clock pins, grouped by the instance
# that drives their clock net
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
        continue
    }
    if {[string match ICG* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq "" || ![sta::is_clock $pin]} {
            continue
        }
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getName]
            }
        }
        if {$driver ne ""} {
            dict lappend leaves $driver $name
        }
    }
}

proc branch_span {pins} {
    set first 1e9
    set last -1e9
    foreach name $pins {
        set times [arrival [get_pins [string map {[ \\[ ] \\]} $name]]]
        if {$times eq ""} {
            continue
        }
        lassign $times early late
        set first [expr {min($first, $early)}]
        set last [expr {max($last, $late)}]
    }
    list $first $last
}

set setup_floor $settings(window_setup_floor)
set hold_floor  $settings(window_hold_floor)
puts [format "window_trim: leaves kept within %.1f to %.1f ps; worst setup at SS %.1f ps, hold at FF %.1f ps" \
    $low $high [worst max ss] [worst min ff]]

set turned 0
dict for {driver pins} $leaves {
    lassign [branch_span $pins] first last
    if {$first >= $low} {
        continue
    }
    set inst [$block findInst $driver]
    set kept 0
    foreach flavours $settings(delay_flavours) {
        set master [[$inst getMaster] getName]
        set slower [string map $flavours $master]
        if {$slower eq $master} {
            continue
        }
        set setup_before [worst max ss]
        set hold_before [worst min ff]
        replace_cell $driver $slower
        lassign [branch_span $pins] new_first new_last
        set setup_after [worst max ss]
        set hold_after [worst min ff]
        set fits [expr {$new_last <= $high}]
        set setup_ok [expr {$setup_after >= min($setup_floor, $setup_before)}]
        set hold_ok [expr {$hold_after >= min($hold_floor, $hold_before)}]
        puts [format "window_trim: %s %s as %s: leaves %.1f to %.1f ps, now %.1f to %.1f ps; setup %.1f, hold %.1f ps" \
            $driver $master $slower $first $last $new_first $new_last $setup_after $hold_after]
        if {!($fits && $setup_ok && $hold_ok)} {
            replace_cell $driver $master
            puts "window_trim: $driver stays $master"
            break
        }
        set kept 1
        set first $new_first
        set last $new_last
        if {$first >= $low} {
            break
        }
    }
    if {$kept} {
        incr turned
    }
}

# The leaves of the whole tree after the turns
set first 1e9
set last -1e9
dict for {driver pins} $leaves {
    lassign [branch_span $pins] branch_first branch_last
    set first [expr {min($first, $branch_first)}]
    set last [expr {max($last, $branch_last)}]
}
puts [format "window_trim: %d drivers turned; clk leaves %.1f to %.1f ps at SS with the derates; setup %.1f ps, hold %.1f ps" \
    $turned $first $last [worst max ss] [worst min ff]]

save_stage $::env(TRIM_STAGE)

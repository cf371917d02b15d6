# ============================================================================
# liberty_models.tcl  Verilog cell models from Liberty functions
# ============================================================================

# Usage: tclsh liberty_models.tcl OUTPUT LIBERTY...

# The kit's own models hold user-defined primitives, which Verilator does
# not take, so each cell is rebuilt from its Liberty function, flip-flop,
# latch or clock-gate group. Timing is left out, since the simulation runs
# without delays

lassign $argv output
set libraries [lrange $argv 1 end]

# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

proc open_liberty {path} {
    if {[file extension $path] eq ".gz"} {
        return [open "|gzip -dc $path" r]
    }
    return [open $path r]
}

# Liberty expression to Verilog: ! is ~, * is &, + is |
proc expression {text} {
    set text [string trim $text]
    if {![regexp {^[A-Za-z0-9_ !*+&|^()]+$} $text]} {
        error "unparsed Liberty expression: $text"
    }
    string map {! ~ * & + |} $text
}

# Cells of one library as a dict: name -> {pins {name direction function}
# group {kind attributes}}
proc read_cells {path} {
    set channel [open_liberty $path]
    set cells {}
    set depth 0
    set cell ""
    set pin ""
    set group ""
    set group_depth 0
    set pin_depth 0
    set cell_depth 0
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $line -> name]} {
            set cell $name
            set cell_depth [expr {$depth + 1}]
            dict set cells $cell pins {}
            dict set cells $cell groups {}
            dict set cells $cell attributes {}
        } elseif {$cell ne "" && $pin eq "" && $group eq "" \
                && [regexp {^pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $line -> name]} {
            set pin $name
            set pin_depth [expr {$depth + 1}]
            dict set cells $cell pins $pin {}
        } elseif {$cell ne "" && $pin eq "" && $group eq "" \
                && [regexp {^(ff|latch|statetable)\s*\(([^)]*)\)\s*\{?} $line -> kind variables]} {
            set group $kind
            set group_depth [expr {$depth + 1}]
            dict set cells $cell groups $kind [dict create variables [string map {\" "" " " ""} $variables]]
        } elseif {$pin ne "" && $depth == $pin_depth \
                && [regexp {^(direction|function|state_function|clock_gate_\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
            dict set cells $cell pins $pin $key $value
        } elseif {$group ne "" && $depth == $group_depth \
                && [regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
            dict set cells $cell groups $group $key $value
        } elseif {$cell ne "" && $pin eq "" && $group eq "" && $depth == $cell_depth \
                && [regexp {^(clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
            dict set cells $cell attributes $key $value
        }

        # Nesting, with braces inside quoted tables left out
        regsub -all {"[^"]*"} $line "" bare
        incr depth [expr {[regexp -all {\{} $bare] - [regexp -all {\}} $bare]}]
        if {$pin ne "" && $depth < $pin_depth} {
            set pin ""
        }
        if {$group ne "" && $depth < $group_depth} {
            set group ""
        }
        if {$cell ne "" && $depth < $cell_depth} {
            set cell ""
        }
    }
    close $channel
    return $cells
}

# ----------------------------------------------------------------------------
# Verilog of one cell
# ----------------------------------------------------------------------------

proc module_text {name cell} {
    set ports {}
    set body {}
    dict for {pin attributes} [dict get $cell pins] {
        set direction [dict get $attributes direction]
        if {$direction ni {input output}} {
            continue
        }
        lappend ports $pin
        lappend body "  $direction $pin;"
    }
    set groups [dict get $cell groups]
    set gate_kind ""
    if {[dict exists $cell attributes clock_gating_integrated_cell]} {
        set gate_kind [dict get $cell attributes clock_gating_integrated_cell]
    }

    # Clock gate: latch open while the clock is low, enable and test ORed ahead of it
    if {$gate_kind ne ""} {
        if {$gate_kind ne "latch_posedge_precontrol"} {
            error "$name: clock gate kind $gate_kind is not modelled"
        }
        set roles {}
        dict for {pin attributes} [dict get $cell pins] {
            foreach role {clock enable test out} {
                if {[dict exists $attributes clock_gate_${role}_pin]} {
                    dict set roles $role $pin
                }
            }
        }
        foreach role {clock enable out} {
            if {![dict exists $roles $role]} {
                error "$name: clock gate without a $role pin"
            }
        }
        set open [dict get $roles enable]
        if {[dict exists $roles test]} {
            set open "[dict get $roles enable] | [dict get $roles test]"
        }
        lappend body "  reg state;"
        lappend body "  always_latch if (![dict get $roles clock]) state = $open;"
        lappend body "  assign [dict get $roles out] = [dict get $roles clock] & state;"
        return "module $name ([join $ports {, }]);\n[join $body \n]\nendmodule\n"
    }

    # Flip-flop or latch state
    if {[dict exists $groups ff]} {
        set group [dict get $groups ff]
        lassign [split [dict get $group variables] ,] state inverse
        lappend body "  reg $state;"
        lappend body "  wire $inverse = ~$state;"
        lappend body "  wire clock_event = [expression [dict get $group clocked_on]];"
        set events "posedge clock_event"
        set next "$state <= [expression [dict get $group next_state]];"
        set clear ""
        set preset ""
        if {[dict exists $group clear]} {
            lappend body "  wire clear_event = [expression [dict get $group clear]];"
            append events " or posedge clear_event"
            set clear clear_event
        }
        if {[dict exists $group preset]} {
            lappend body "  wire preset_event = [expression [dict get $group preset]];"
            append events " or posedge preset_event"
            set preset preset_event
        }
        set branches {}
        if {$clear ne "" && $preset ne ""} {
            set both [expr {[dict exists $group clear_preset_var1] ? [dict get $group clear_preset_var1] : "L"}]
            set value [dict get {L "1'b0" H "1'b1" N $state T "~$state" X "1'bx"} $both]
            lappend branches "if (clear_event && preset_event) $state <= $value;"
        }
        if {$clear ne ""} {
            lappend branches "if (clear_event) $state <= 1'b0;"
        }
        if {$preset ne ""} {
            lappend branches "if (preset_event) $state <= 1'b1;"
        }
        lappend branches $next
        lappend body "  always @($events) [join $branches { else }]"
    } elseif {[dict exists $groups latch]} {
        set group [dict get $groups latch]
        lassign [split [dict get $group variables] ,] state inverse
        lappend body "  reg $state;"
        lappend body "  wire $inverse = ~$state;"
        lappend body "  always_latch if ([expression [dict get $group enable]]) $state = [expression [dict get $group data_in]];"
    } elseif {[dict exists $groups statetable]} {
        error "$name: a state table outside a clock gate is not modelled"
    }

    # Outputs
    dict for {pin attributes} [dict get $cell pins] {
        if {[dict get $attributes direction] ne "output"} {
            continue
        }
        if {[dict exists $attributes function]} {
            lappend body "  assign $pin = [expression [dict get $attributes function]];"
        } else {
            error "$name: output $pin has no function"
        }
    }
    return "module $name ([join $ports {, }]);\n[join $body \n]\nendmodule\n"
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set out [open $output w]
puts $out "`timescale 1ns/1ps"
set written 0
foreach path $libraries {
    dict for {name cell} [read_cells $path] {
        if {![dict size [dict get $cell pins]]} {
            continue
        }
        puts $out [module_text $name $cell]
        incr written
    }
}
close $out
puts "liberty_models: $written cells from [llength $libraries] libraries"

#!/usr/bin/env tclsh
# ============================================================================
# make_cases.tcl  Generator of the decoder test cases
# ============================================================================

# Usage: tclsh tests/gen/make_cases.tcl OUTPUT_FOLDER

set generator "tests/gen/make_cases.tcl"

# ----------------------------------------------------------------------------
# Random numbers
# ----------------------------------------------------------------------------

# 64-bit linear congruential generator, so every Tcl version gives the same cases
proc seed_random {seed} {
    set ::random_state [expr {($seed * 2862933555777941757 + 3037000493) & 0xFFFFFFFFFFFFFFFF}]
}

proc random_int {limit} {
    set ::random_state [expr {($::random_state * 6364136223846793005 + 1442695040888963407) & 0xFFFFFFFFFFFFFFFF}]
    return [expr {($::random_state >> 33) % $limit}]
}

proc random_real {} {
    return [expr {[random_int 1000000] / 1000000.0}]
}

proc shuffle {items} {
    set result $items
    for {set i [expr {[llength $result] - 1}]} {$i > 0} {incr i -1} {
        set j [random_int [expr {$i + 1}]]
        set held [lindex $result $i]
        lset result $i [lindex $result $j]
        lset result $j $held
    }
    return $result
}

# ----------------------------------------------------------------------------
# Scoreboard stall estimates
# ----------------------------------------------------------------------------

# A layer is a list of {column shift} pairs in table order. Both estimates
# run two passes over the layers and count the stall cycles of the second,
# which includes the wrap from the last layer to the first.

set write_latency 14

# Slice-major reads: for each slice k, the layer's circulants in order. The
# check's first write lands write_latency cycles after its last read, then one
# write per cycle.
proc stalls_by_slice {layers} {
    array set lands {}
    set time 0
    set stalls 0
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach layer $layers {
            for {set k 0} {$k < 3} {incr k} {
                set words {}
                foreach circulant $layer {
                    lassign $circulant column shift
                    set word [expr {3 * $column + ($k + $shift) % 3}]
                    if {[info exists lands($word)] && $lands($word) >= $time} {
                        if {$pass == 1} {
                            incr stalls [expr {$lands($word) + 1 - $time}]
                        }
                        set time [expr {$lands($word) + 1}]
                    }
                    lappend words $word
                    incr time
                }
                set land [expr {$time - 1 + $::write_latency}]
                foreach word $words {
                    set lands($word) $land
                    incr land
                }
            }
        }
    }
    return $stalls
}

# Circulant-major reads: three slices of one circulant in a row, each read's
# write landing write_latency cycles later.
proc stalls_by_circulant {layers} {
    array set lands {}
    set time 0
    set stalls 0
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach layer $layers {
            foreach circulant $layer {
                lassign $circulant column shift
                for {set k 0} {$k < 3} {incr k} {
                    set word [expr {3 * $column + ($k + $shift) % 3}]
                    if {[info exists lands($word)] && $lands($word) >= $time} {
                        if {$pass == 1} {
                            incr stalls [expr {$lands($word) + 1 - $time}]
                        }
                        set time [expr {$lands($word) + 1}]
                    }
                    set lands($word) [expr {$time + $::write_latency}]
                    incr time
                }
            }
        }
    }
    return $stalls
}

# ----------------------------------------------------------------------------
# Graph quality
# ----------------------------------------------------------------------------

proc layer_shifts {layer} {
    set shifts [dict create]
    foreach circulant $layer {
        dict set shifts [lindex $circulant 0] [lindex $circulant 1]
    }
    return $shifts
}

# Four-cycles between two layers that share columns c1 and c2
proc four_cycles {layers} {
    set count 0
    set total [llength $layers]
    for {set a 0} {$a < $total} {incr a} {
        set shifts_a [layer_shifts [lindex $layers $a]]
        for {set b [expr {$a + 1}]} {$b < $total} {incr b} {
            set shifts_b [layer_shifts [lindex $layers $b]]
            set shared {}
            dict for {column shift} $shifts_a {
                if {[dict exists $shifts_b $column]} {
                    lappend shared $column
                }
            }
            set size [llength $shared]
            for {set i 0} {$i < $size} {incr i} {
                set c1 [lindex $shared $i]
                for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
                    set c2 [lindex $shared $j]
                    set sum [expr {[dict get $shifts_a $c1] - [dict get $shifts_a $c2] \
                                   - [dict get $shifts_b $c1] + [dict get $shifts_b $c2]}]
                    if {$sum % 96 == 0} {
                        incr count
                    }
                }
            }
        }
    }
    return $count
}

# Consecutive layers, the wrap included, that share fewer than minimum columns
proc sharing_faults {layers minimum} {
    set faults 0
    set total [llength $layers]
    for {set a 0} {$a < $total} {incr a} {
        set next [lindex $layers [expr {($a + 1) % $total}]]
        set columns_next {}
        foreach circulant $next {
            lappend columns_next [lindex $circulant 0]
        }
        set shared 0
        foreach circulant [lindex $layers $a] {
            if {[lindex $circulant 0] in $columns_next} {
                incr shared
            }
        }
        if {$shared < $minimum} {
            incr faults [expr {$minimum - $shared}]
        }
    }
    return $faults
}

proc cost {layers minimum_shared} {
    set faults [expr {[four_cycles $layers] + [sharing_faults $layers $minimum_shared]}]
    return [expr {1000 * $faults + [stalls_by_slice $layers] + [stalls_by_circulant $layers]}]
}

# ----------------------------------------------------------------------------
# Graph search
# ----------------------------------------------------------------------------

# Random start: column stubs dealt to layers, never one column twice in a layer
proc random_graph {layer_degrees column_degrees} {
    while {1} {
        set stubs {}
        set column 0
        foreach degree $column_degrees {
            for {set i 0} {$i < $degree} {incr i} {
                lappend stubs $column
            }
            incr column
        }
        set stubs [shuffle $stubs]
        set layers {}
        set failed 0
        foreach degree $layer_degrees {
            set layer {}
            set used {}
            for {set i 0} {$i < $degree} {incr i} {
                set found -1
                for {set s 0} {$s < [llength $stubs]} {incr s} {
                    if {[lindex $stubs $s] ni $used} {
                        set found $s
                        break
                    }
                }
                if {$found < 0} {
                    set failed 1
                    break
                }
                set column [lindex $stubs $found]
                set stubs [lreplace $stubs $found $found]
                lappend used $column
                lappend layer [list $column [random_int 96]]
            }
            if {$failed} {
                break
            }
            lappend layers $layer
        }
        if {!$failed} {
            return $layers
        }
    }
}

proc layer_columns {layer} {
    set columns {}
    foreach circulant $layer {
        lappend columns [lindex $circulant 0]
    }
    return $columns
}

# One random change: reorder within a layer, exchange columns between two
# layers, draw a new shift, or exchange two layers in table order
proc neighbour {layers} {
    set total [llength $layers]
    set move [random_int 4]
    set a [random_int $total]
    set layer [lindex $layers $a]
    set degree [llength $layer]
    if {$move == 0} {
        set i [random_int $degree]
        set j [random_int $degree]
        set held [lindex $layer $i]
        lset layer $i [lindex $layer $j]
        lset layer $j $held
        lset layers $a $layer
    } elseif {$move == 1} {
        set b [random_int $total]
        if {$b == $a} {
            return $layers
        }
        set other [lindex $layers $b]
        set i [random_int $degree]
        set j [random_int [llength $other]]
        set column_i [lindex $layer $i 0]
        set column_j [lindex $other $j 0]
        if {$column_j in [layer_columns $layer] || $column_i in [layer_columns $other]} {
            return $layers
        }
        lset layer $i 0 $column_j
        lset other $j 0 $column_i
        lset layers $a $layer
        lset layers $b $other
    } elseif {$move == 2} {
        set i [random_int $degree]
        lset layer $i 1 [random_int 96]
        lset layers $a $layer
    } else {
        set b [random_int $total]
        set held [lindex $layers $a]
        lset layers $a [lindex $layers $b]
        lset layers $b $held
    }
    return $layers
}

proc search_graph {layer_degrees column_degrees minimum_shared steps} {
    set layers [random_graph $layer_degrees $column_degrees]
    set current [cost $layers $minimum_shared]
    set best_layers $layers
    set best $current
    for {set step 0} {$step < $steps} {incr step} {
        set temperature [expr {4.0 * (1.0 - double($step) / $steps) + 0.05}]
        set trial [neighbour $layers]
        set trial_cost [cost $trial $minimum_shared]
        set delta [expr {$trial_cost - $current}]
        if {$delta <= 0 || [random_real] < exp(-$delta / $temperature)} {
            set layers $trial
            set current $trial_cost
            if {$current < $best} {
                set best $current
                set best_layers $layers
            }
        }
    }
    return $best_layers
}

# ----------------------------------------------------------------------------
# Table and memory contents
# ----------------------------------------------------------------------------

# Graph entries in table order, with LAYER values from a fixed permutation
proc graph_entries {layers layer_numbers} {
    set entries {}
    set position 0
    foreach layer $layers {
        set number [lindex $layer_numbers $position]
        set count [llength $layer]
        for {set p 0} {$p < $count} {incr p} {
            lassign [lindex $layer $p] column shift
            set last [expr {$p == $count - 1}]
            lappend entries [expr {($last << 15) | ($number << 12) | ($shift << 4) | $column}]
        }
        incr position
    }
    return $entries
}

# Weights: ram -> 240 words of 32 lanes; weight_rule returns one 4-bit value
proc weight_words {weight_rule} {
    set rams {}
    for {set ram 0} {$ram < 3} {incr ram} {
        set words {}
        for {set half 0} {$half < 2} {incr half} {
            set iteration [expr {2 * $ram + $half}]
            for {set slice 0} {$slice < 120} {incr slice} {
                set lanes {}
                for {set lane 0} {$lane < 32} {incr lane} {
                    lappend lanes [{*}$weight_rule $iteration]
                }
                lappend words $lanes
            }
        }
        lappend rams $words
    }
    return $rams
}

# Learned weights near 0.75: the mean grows over the iterations, with a spread of one step
proc realistic_weight {iteration} {
    set mean [lindex {5.5 6.0 6.5 6.5 7.0 7.0} $iteration]
    set draw [random_int 4]
    set offset [lindex {-1 0 0 1} $draw]
    set value [expr {int(round($mean + $offset + 0.4 * ([random_real] - 0.5)))}]
    return [expr {max(4, min(9, $value))}]
}

proc saturating_weight {iteration} {
    return [expr {8 + [random_int 8]}]
}

# Priors from an error probability drawn log-uniform between 1e-4 and 5e-3
proc realistic_prior {} {
    set exponent [expr {-4.0 + [random_real] * log10(50.0)}]
    set probability [expr {pow(10.0, $exponent)}]
    set likelihood [expr {log((1.0 - $probability) / $probability)}]
    set value [expr {int(round(1.25 * $likelihood))}]
    return [expr {max(1, min(15, $value))}]
}

proc saturating_prior {} {
    return 15
}

# Prior words 0..47: 32 elements each, mechanism 96j + 3u + (p mod 3)
proc prior_words {prior_rule} {
    set words {}
    for {set word 0} {$word < 48} {incr word} {
        set elements {}
        for {set element 0} {$element < 32} {incr element} {
            lappend elements [{*}$prior_rule]
        }
        lappend words $elements
    }
    return $words
}

# Observable o runs along column blocks o, o+4, o+8, o+12, eight mechanisms
# in each, twelve positions apart from a random start
proc observable_sets {} {
    set sets {}
    for {set observable 0} {$observable < 4} {incr observable} {
        set mechanisms {}
        for {set block $observable} {$block < 16} {incr block 4} {
            set start [random_int 12]
            for {set m 0} {$m < 8} {incr m} {
                lappend mechanisms [expr {96 * $block + $start + 12 * $m}]
            }
        }
        lappend sets $mechanisms
    }
    return $sets
}

# Mask words 0..23 as 64 nibbles: nibble 32h + u is element u of posterior word 2m + h
proc mask_words {sets} {
    for {set m 0} {$m < 24} {incr m} {
        set nibbles($m) [lrepeat 64 0]
    }
    set observable 0
    foreach mechanisms $sets {
        foreach mechanism $mechanisms {
            set position [expr {$mechanism % 96}]
            set word [expr {3 * ($mechanism / 96) + $position % 3}]
            set element [expr {$position / 3}]
            set m [expr {$word / 2}]
            set nibble [expr {32 * ($word % 2) + $element}]
            lset nibbles($m) $nibble [expr {[lindex $nibbles($m) $nibble] | (1 << $observable)}]
        }
        incr observable
    }
    set words {}
    for {set m 0} {$m < 24} {incr m} {
        lappend words $nibbles($m)
    }
    return $words
}

proc pack_factors {values} {
    set packed 0
    for {set n 0} {$n < 6} {incr n} {
        set packed [expr {$packed | ([lindex $values $n] << (3 * $n))}]
    }
    return $packed
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

proc open_hex {folder name} {
    set handle [open [file join $folder $name] w]
    puts $handle "// generated by $::generator"
    return $handle
}

# Nibble lists are written highest lane first
proc nibble_line {nibbles} {
    set line ""
    for {set i [expr {[llength $nibbles] - 1}]} {$i >= 0} {incr i -1} {
        append line [format %x [lindex $nibbles $i]]
    }
    return $line
}

proc write_case {folder entries rams priors masks damping state_factor} {
    file mkdir $folder

    set handle [open_hex $folder graph.hex]
    foreach entry $entries {
        puts $handle [format %04x $entry]
    }
    close $handle

    for {set ram 0} {$ram < 3} {incr ram} {
        set handle [open_hex $folder weight$ram.hex]
        foreach lanes [lindex $rams $ram] {
            puts $handle [nibble_line $lanes]
        }
        for {set address 240} {$address < 256} {incr address} {
            puts $handle [nibble_line [lindex $priors [expr {16 * $ram + $address - 240}]]]
        }
        close $handle
    }

    set handle [open_hex $folder mask.hex]
    foreach nibbles $masks {
        puts $handle [nibble_line $nibbles]
    }
    close $handle

    set handle [open_hex $folder factors.hex]
    puts $handle [format %05x [pack_factors $damping]]
    puts $handle [format %05x [pack_factors $state_factor]]
    close $handle
}

proc describe {name layers} {
    set degrees {}
    foreach layer $layers {
        lappend degrees [llength $layer]
    }
    set column_use [lrepeat 16 0]
    foreach layer $layers {
        foreach circulant $layer {
            set column [lindex $circulant 0]
            lset column_use $column [expr {[lindex $column_use $column] + 1}]
        }
    }
    puts [format "%-10s layer degrees %s, column degrees %s" $name $degrees $column_use]
    puts [format "%-10s stall estimate %d cycles slice-major, %d circulant-major; four-cycles %d" \
              $name [stalls_by_slice $layers] [stalls_by_circulant $layers] [four_cycles $layers]]
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh $generator OUTPUT_FOLDER"
    exit 2
}
set output [lindex $argv 0]

# Column degrees: eight columns of degree 3 and eight of degree 2
seed_random 20261
set column_degrees [shuffle {3 3 3 3 3 3 3 3 2 2 2 2 2 2 2 2}]

# Base graph
set base_layers [search_graph {7 7 7 7 6 6} $column_degrees 2 6000]
set base_numbers [shuffle {0 1 2 3 4 5}]
set base_entries [graph_entries $base_layers $base_numbers]
set sets [observable_sets]
set masks [mask_words $sets]
describe base $base_layers

# Base
seed_random 20262
set rams [weight_words realistic_weight]
set priors [prior_words realistic_prior]
write_case [file join $output base] $base_entries $rams $priors $masks \
    {1 2 2 3 3 3} {2 3 3 4 4 4}

# Stall: the base graph with every layer's circulants in reverse order, so
# that the first reads of a layer meet the pending writes of the one before
set stall_layers {}
foreach layer $base_layers {
    lappend stall_layers [lreverse $layer]
}
set stall_entries [graph_entries $stall_layers $base_numbers]
write_case [file join $output stall] $stall_entries $rams $priors $masks \
    {1 2 2 3 3 3} {2 3 3 4 4 4}
describe stall $stall_layers

# Degree 16: every column once in the first layer, then 24 more circulants
seed_random 20263
set wide_degrees [shuffle {2 2 2 2 2 2 2 2 3 3 3 3 3 3 3 3}]
set wide_layers [search_graph {16 5 5 5 5 4} $wide_degrees 0 6000]
set wide_numbers [shuffle {0 1 2 3 4 5}]
set wide_entries [graph_entries $wide_layers $wide_numbers]
set rams [weight_words realistic_weight]
set priors [prior_words realistic_prior]
write_case [file join $output degree16] $wide_entries $rams $priors $masks \
    {0 1 2 3 5 7} {1 0 6 2 7 3}
describe degree16 $wide_layers

# Saturation: weights 8 to 15, priors 15, damping 4. Its own graph has
# columns of degree 6 and 5, because Q only saturates where the prior and
# three or more other messages add past 127. The degree-6 column block gets
# priors 0 to 3, so that P and Q also saturate negative.
seed_random 20264
set heavy_degrees [shuffle {6 5 3 2 2 2 2 2 2 2 2 2 2 2 2 2}]
set heavy_layers [search_graph {7 7 7 7 6 6} $heavy_degrees 2 6000]
set heavy_numbers [shuffle {0 1 2 3 4 5}]
set heavy_entries [graph_entries $heavy_layers $heavy_numbers]
set low_block [lsearch $heavy_degrees 6]
set rams [weight_words saturating_weight]
set priors [prior_words saturating_prior]
for {set word [expr {3 * $low_block}]} {$word < 3 * $low_block + 3} {incr word} {
    set elements {}
    for {set element 0} {$element < 32} {incr element} {
        lappend elements [random_int 4]
    }
    lset priors $word $elements
}
write_case [file join $output saturation] $heavy_entries $rams $priors $masks \
    {4 4 4 4 4 4} {7 5 6 1 3 0}
describe saturation $heavy_layers

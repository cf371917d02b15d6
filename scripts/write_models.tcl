# ============================================================================
# write_models.tcl  Liberty timing model of the block at one corner
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl

set input  $::env(CHECK_INPUT)
set corner $::env(FLOW_CORNERS)
if {![file exists $input]} {
    puts "write_models: no database $input"
    exit 1
}
if {[llength $corner] != 1} {
    puts "write_models: one corner a session, not $corner"
    exit 1
}

# A driving cell on the clock pins goes into every arc of the model, and a
# top sets its own drivers, so the constraints set no driving cell at all
set file [open $::env(FLOW_SDC)]
set constraints [read $file]
close $file
if {[regexp -line {^\s*set_driving_cell\s.*$} $constraints line]} {
    puts "write_models: $::env(FLOW_SDC) sets a driving cell: $line"
    exit 1
}
puts "write_models: $corner alone, constraints $::env(FLOW_SDC) without set_driving_cell"

set ::clock_tree_built 1
load_stage $input

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Delay arcs are written without the constraints' derates, so a top derates
# the model like its own cells. Check arcs already hold them
read_spef $::env(EXPORT_SPEF)
write_timing_model -corner $corner -library_name masirah_bpd_$corner $::env(MODEL_LIB)
puts "write_models: $corner model in $::env(MODEL_LIB)"

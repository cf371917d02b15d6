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

# The clock pins keep no driving cell, which write_timing_model would
# count into every arc
set ::timing_model_views 1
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

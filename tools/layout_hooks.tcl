# ============================================================================
# layout_hooks.tcl  laypnr options beyond OpenROAD's commands
# ============================================================================

# Nets of ports under case analysis, such as scan_en, keep all their loads unless asked
set hook(repair_design)        {-case_ports}

# The tree builder spends skew on timing unless a limit in ps holds it
set hook(clock_tree_synthesis) {-max_skew 12}

# The tool's repair_timing times on estimates alone, so routed designs are
# repaired on extracted wires by its own command, which reroutes what it changes
proc repair_on_routes {hold_margin rules} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}

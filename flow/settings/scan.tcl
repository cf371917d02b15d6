# ============================================================================
# scan.tcl  Scan chain settings
# ============================================================================

set settings(scan_chains)     8
set settings(scan_axi_chain)  7
set settings(scan_band)       10.0

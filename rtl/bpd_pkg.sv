// ============================================================================
// bpd_pkg.sv  Shared types of the decoder core
// ============================================================================

package bpd_pkg;

  // Graph table entry, shift kept as s div 3 and s mod 3
  typedef struct packed {
    logic       last;
    logic [2:0] layer;
    logic [3:0] column;
    logic [4:0] third;
    logic [1:0] rest;
  } table_entry_t;

endpackage

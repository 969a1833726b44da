// Fault hooks that the bench sets and the macro models read.
// Index 0 to 7 is the count bank of that number, 8 the link macro.
package rut_fault_pkg;

  // one stuck-at cell per macro, seen by every read of that word
  bit stuck_en [9];
  int unsigned stuck_addr [9];
  int unsigned stuck_bit [9];
  bit stuck_val [9];

  // one-shot flips of stored link-macro bits: bump flip_seq to apply flip_mask at flip_addr
  int unsigned flip_seq;
  int unsigned flip_addr;
  logic [38:0] flip_mask;

endpackage

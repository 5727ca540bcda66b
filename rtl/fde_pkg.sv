// Slice-wide constants
package fde_pkg;

  // Internal word length per component (11 to 14)
  parameter int WORD_BITS = 11;

  parameter int BLOCK_SIZE = 256;
  parameter int OVERLAP = 64;
  parameter int KEPT = 192;

endpackage

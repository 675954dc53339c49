// Macro model faults

// Bit k of each enable selects a macro kind: 0 2048x39, 1 256x128, 2 256x64, 3 64x256, 4 128x64.
// A zero written to word couple_from sets that bit in word couple_to, which only the
// March's last element (r0 down) can see.
package qps_macro_fault_pkg;
  bit [4:0] couple_enable = '0;
  int couple_from = 5;
  int couple_to = 6;
  bit [4:0] stuck_enable = '0;
  int stuck_address = 9;
  int stuck_bit = 0;
endpackage

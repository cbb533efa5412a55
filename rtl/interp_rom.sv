// Interpolator coefficients of one phase, a fixed table of 64 phases x 8 taps
module interp_rom
  import tr_pkg::*;
(
  input  logic [5:0]                    phase,
  output logic [TAPS-1:0][COEF_W-1:0]   coef
);

  // the table and its tap formats, each reader taking what it needs
  /* verilator lint_off UNUSEDPARAM */
`include "interp_rom_table.svh"
  /* verilator lint_on UNUSEDPARAM */

  assign coef = INTERP_ROM_TABLE[phase];

endmodule

// One lane of the polyphase interpolator, from the coefficient read to y_q.
// The lane's phase register picks eight coefficients from the fixed table and
// the whole-sample position picks eight window samples around the instant, in
// the cycle in which the window is loaded.
// The first cycle forms the products, the second adds them with the rounding
// constant and the third scales and saturates, so y_q holds the result three
// cycles after the window was loaded.
module interp_lane
  import tr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // phase register
  input  logic signed [3:0]                 ph_n,
  input  logic [5:0]                        ph_phase,
  input  logic                              ph_valid,

  // window as it is loaded at the coming edge
  input  logic [WIN-1:0][SAMPLE_W-1:0]      win_next,
  input  logic [WIN-1:0]                    win_gate_next,

  output logic signed [INTERP_W-1:0]        y_q,
  output logic                              yv_q,
  output logic                              yg_q
);

  localparam int PROD_W = SAMPLE_W + COEF_W;
  localparam int SUM_W = PROD_W + 3;

  // the table and its tap formats, each reader taking what it needs
  /* verilator lint_off UNUSEDPARAM */
`include "interp_rom_table.svh"
  /* verilator lint_on UNUSEDPARAM */

  // coefficient read, where taps that are zero in every phase go unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TAPS-1:0][COEF_W-1:0] rom_coef;
  /* verilator lint_on UNUSEDSIGNAL */

  interp_rom u_rom (
    .phase (ph_phase),
    .coef  (rom_coef)
  );

  // The taps are picked from the window as it is loaded, so the registers hold
  // win_q[n + HIST - 3 + m] of the window cycle and its gate flag at n + HIST.
  logic tap_gate;
  logic tap_gate_q;
  logic slot_valid_q;

  always_comb begin
    tap_gate = 1'b0;
    for (int k = 0; k <= LANES + 2; k++) begin
      if (ph_n == 4'(k - 2)) begin
        tap_gate = win_gate_next[k + 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_gate_q <= 1'b0;
      slot_valid_q <= 1'b0;
    end else begin
      tap_gate_q <= tap_gate;
      slot_valid_q <= ph_valid;
    end
  end

  // Each tap keeps only the bits that its coefficient takes over all phases, and a
  // tap that is never positive keeps the magnitude and is subtracted in the sum.
  // The coefficient is registered as radix-4 Booth digits {neg, two, one}, so the
  // product stage starts from the digits.
  logic signed [SUM_W-1:0] term [TAPS];

  for (genvar m = 0; m < TAPS; m++) begin : g_tap
    localparam int KIND = INTERP_TAP_KIND[m];
    localparam int BITS = INTERP_TAP_BITS[m];
    localparam int VALUE_W = (KIND == 3) ? BITS : BITS + 1;
    localparam int DIGITS = (VALUE_W + 1) / 2;
    localparam int TAP_W = SAMPLE_W + BITS;

    if (KIND == 0) begin : g_zero
      assign term[m] = '0;
    end else begin : g_used
      logic signed [VALUE_W-1:0] value;
      logic [2*DIGITS:0] value_bits;
      logic [3*DIGITS-1:0] coef;
      logic [3*DIGITS-1:0] coef_q;
      logic [SAMPLE_W-1:0] sample;
      logic signed [SAMPLE_W-1:0] sample_q;
      logic signed [TAP_W-1:0] prod;
      logic signed [TAP_W-1:0] prod_q;

      // stored value and its digits
      if (KIND == 2) begin : g_negative
        assign value = VALUE_W'(-rom_coef[m]);
      end else if (KIND == 1) begin : g_positive
        assign value = VALUE_W'(rom_coef[m]);
      end else begin : g_signed
        assign value = rom_coef[m][BITS-1:0];
      end

      assign value_bits = {(2 * DIGITS)'(value), 1'b0};

      always_comb begin
        for (int r = 0; r < DIGITS; r++) begin
          coef[3*r +: 3] = booth_digit(value_bits[2*r +: 3]);
        end
      end

      // tap select
      always_comb begin
        sample = '0;
        for (int k = 0; k <= LANES + 2; k++) begin
          if (ph_n == 4'(k - 2)) begin
            sample = win_next[k + m];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          coef_q <= '0;
          sample_q <= '0;
        end else begin
          coef_q <= coef;
          sample_q <= sample;
        end
      end

      // product
      assign prod = TAP_W'(booth_product((3 * BOOTH_DIGITS)'(coef_q), (BOOTH_W - 1)'(sample_q)));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          prod_q <= '0;
        end else begin
          prod_q <= prod;
        end
      end

      if (KIND == 2) begin : g_subtract
        assign term[m] = -SUM_W'(prod_q);
      end else begin : g_add
        assign term[m] = SUM_W'(prod_q);
      end
    end
  end

  logic prod_valid_q;
  logic prod_gate_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_valid_q <= 1'b0;
      prod_gate_q <= 1'b0;
    end else begin
      prod_valid_q <= slot_valid_q;
      prod_gate_q <= tap_gate_q;
    end
  end

  // sum, scaling and saturation
  filter_sum #(
    .SUM_W (SUM_W),
    .SHIFT (6),
    .OUT_W (INTERP_W)
  ) u_sum (
    .clk         (clk),
    .rst_n       (rst_n),
    .term        (term),
    .term_valid  (prod_valid_q),
    .term_gate   (prod_gate_q),
    .out_q       (y_q),
    .out_valid_q (yv_q),
    .out_gate_q  (yg_q)
  );

endmodule

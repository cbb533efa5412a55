// One lane of the 8-tap equalizer over the sequence of valid interpolator
// outputs. Only the last slot of a cycle can be dropped, so the lane's newest
// taps are the interpolator outputs of its own and the lower lanes, and the
// rest come from the history of earlier cycles. Products, sum and saturation
// take one cycle each, as in the interpolator.
module equalizer_lane
  import tr_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic signed [INTERP_W-1:0]        y_q [LANES],
  input  logic                              yv_q,
  input  logic                              yg_q,
  input  logic signed [INTERP_W-1:0]        eq_hist_q [TAPS-1],
  input  logic [TAPS-1:0][3*BOOTH_DIGITS-1:0] act_c_e_booth,

  output logic signed [EQ_W-1:0]            z_q,
  output logic                              zv_q,
  output logic                              zg_q
);

  localparam int PROD_W = INTERP_W + COEF_W;
  localparam int SUM_W = PROD_W + 3;

  // taps, newest first
  logic signed [INTERP_W-1:0] taps [TAPS];

  for (genvar m = 0; m < TAPS; m++) begin : g_tap
    if (m <= LANE) begin : g_lane
      assign taps[m] = y_q[LANE-m];
    end else begin : g_history
      assign taps[m] = eq_hist_q[m-LANE-1];
    end
  end

  // products
  logic signed [PROD_W-1:0] prod [TAPS];
  logic signed [PROD_W-1:0] prod_q [TAPS];
  logic prod_valid_q;
  logic prod_gate_q;

  always_comb begin
    for (int m = 0; m < TAPS; m++) begin
      prod[m] = booth_product(act_c_e_booth[m], (BOOTH_W - 1)'(taps[m]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_q <= '{default: '0};
      prod_valid_q <= 1'b0;
      prod_gate_q <= 1'b0;
    end else begin
      prod_q <= prod;
      prod_valid_q <= yv_q;
      prod_gate_q <= yg_q;
    end
  end

  // sum, scaling and saturation
  logic signed [SUM_W-1:0] term [TAPS];

  always_comb begin
    for (int m = 0; m < TAPS; m++) begin
      term[m] = SUM_W'(prod_q[m]);
    end
  end

  filter_sum #(
    .SUM_W (SUM_W),
    .SHIFT (7),
    .OUT_W (EQ_W)
  ) u_sum (
    .clk         (clk),
    .rst_n       (rst_n),
    .term        (term),
    .term_valid  (prod_valid_q),
    .term_gate   (prod_gate_q),
    .out_q       (z_q),
    .out_valid_q (zv_q),
    .out_gate_q  (zg_q)
  );

endmodule

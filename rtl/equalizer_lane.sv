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
  localparam int ROUND = 1 << 6;
  localparam int Z_MAX = (1 << (EQ_W - 1)) - 1;
  localparam int Z_MIN = -(1 << (EQ_W - 1));

  // Product of a tap with a coefficient in radix-4 Booth digits, each digit
  // {neg, two, one}; an inverted row takes its +1 as a separate bit.
  function automatic logic signed [PROD_W-1:0] booth_product(input logic [3*BOOTH_DIGITS-1:0] code,
                                                             input logic signed [INTERP_W-1:0] y);
    logic signed [INTERP_W:0] magnitude;
    logic signed [INTERP_W:0] row;
    logic signed [PROD_W-1:0] sum;
    sum = '0;
    for (int r = 0; r < BOOTH_DIGITS; r++) begin
      magnitude = code[3*r] ? (INTERP_W + 1)'(y) : code[3*r+1] ? {y, 1'b0} : '0;
      row = code[3*r+2] ? ~magnitude : magnitude;
      sum = sum + (PROD_W'(row) <<< (2 * r)) + (PROD_W'(code[3*r+2]) << (2 * r));
    end
    return sum;
  endfunction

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
      prod[m] = booth_product(act_c_e_booth[m], taps[m]);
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

  // sum with the rounding constant
  logic signed [SUM_W-1:0] total;
  logic signed [SUM_W-1:0] sum_q;
  logic sum_valid_q;
  logic sum_gate_q;

  always_comb begin
    total = SUM_W'(ROUND);
    for (int m = 0; m < TAPS; m++) begin
      total = total + SUM_W'(prod_q[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_q <= '0;
      sum_valid_q <= 1'b0;
      sum_gate_q <= 1'b0;
    end else begin
      sum_q <= total;
      sum_valid_q <= prod_valid_q;
      sum_gate_q <= prod_gate_q;
    end
  end

  // scaling and saturation
  logic signed [SUM_W-1:0] scaled;
  logic signed [EQ_W-1:0] z;

  assign scaled = sum_q >>> 7;

  always_comb begin
    if (scaled > SUM_W'(Z_MAX)) begin
      z = EQ_W'(Z_MAX);
    end else if (scaled < SUM_W'(Z_MIN)) begin
      z = EQ_W'(Z_MIN);
    end else begin
      z = EQ_W'(scaled);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_q <= '0;
      zv_q <= 1'b0;
      zg_q <= 1'b0;
    end else begin
      z_q <= z;
      zv_q <= sum_valid_q;
      zg_q <= sum_gate_q;
    end
  end

endmodule

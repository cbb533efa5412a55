// Last two stages of a filter lane: tap sum with rounding, then scaling and saturation
module filter_sum
  import tr_pkg::*;
#(
  parameter int SUM_W = 18,
  parameter int SHIFT = 6,
  parameter int OUT_W = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic signed [SUM_W-1:0] term [TAPS],
  input  logic                    term_valid,
  input  logic                    term_gate,

  output logic signed [OUT_W-1:0] out_q,
  output logic                    out_valid_q,
  output logic                    out_gate_q
);

  localparam int ROUND = 1 << (SHIFT - 1);
  localparam int OUT_MAX = (1 << (OUT_W - 1)) - 1;
  localparam int OUT_MIN = -(1 << (OUT_W - 1));

  // sum with the rounding constant
  logic signed [SUM_W-1:0] total;
  logic signed [SUM_W-1:0] sum_q;
  logic sum_valid_q;
  logic sum_gate_q;

  always_comb begin
    total = SUM_W'(ROUND);
    for (int m = 0; m < TAPS; m++) begin
      total = total + term[m];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_q <= '0;
      sum_valid_q <= 1'b0;
      sum_gate_q <= 1'b0;
    end else begin
      sum_q <= total;
      sum_valid_q <= term_valid;
      sum_gate_q <= term_gate;
    end
  end

  // scaling and saturation
  logic signed [SUM_W-1:0] scaled;
  logic signed [OUT_W-1:0] result;

  assign scaled = sum_q >>> SHIFT;

  always_comb begin
    if (scaled > SUM_W'(OUT_MAX)) begin
      result = OUT_W'(OUT_MAX);
    end else if (scaled < SUM_W'(OUT_MIN)) begin
      result = OUT_W'(OUT_MIN);
    end else begin
      result = OUT_W'(scaled);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_q <= '0;
      out_valid_q <= 1'b0;
      out_gate_q <= 1'b0;
    end else begin
      out_q <= result;
      out_valid_q <= sum_valid_q;
      out_gate_q <= sum_gate_q;
    end
  end

endmodule

// Last seven valid interpolator outputs of earlier cycles, newest at index 0
module equalizer_history
  import tr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic signed [INTERP_W-1:0]        y_q [LANES],
  input  logic                              last_valid,
  output logic signed [INTERP_W-1:0]        eq_hist_q [TAPS-1]
);

  localparam int DEPTH = TAPS - 1;

  // candidates with and without the last slot
  logic signed [INTERP_W-1:0] with_last [DEPTH];
  logic signed [INTERP_W-1:0] without_last [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    if (k < LANES) begin : g_new_all
      assign with_last[k] = y_q[LANES-1-k];
    end else begin : g_old_all
      assign with_last[k] = eq_hist_q[k-LANES];
    end

    if (k < LANES - 1) begin : g_new_drop
      assign without_last[k] = y_q[LANES-2-k];
    end else begin : g_old_drop
      assign without_last[k] = eq_hist_q[k-LANES+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_hist_q <= '{default: '0};
    end else if (last_valid) begin
      eq_hist_q <= with_last;
    end else begin
      eq_hist_q <= without_last;
    end
  end

endmodule

// Second-order loop filter: proportional phase step and integral frequency.
// A restart loads f0 and holds both paths for LOOP_HOLD cycles, so errors of
// samples from before the restart never reach the NCO.
module loop_filter
  import tr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic signed [ERR_W-1:0]           err_q,
  input  logic [3:0]                        act_kp_shift,
  input  logic [3:0]                        act_ki_shift,
  input  logic                              restart,
  input  logic                              activate,
  input  logic [F_W-1:0]                    f0_next,
  output logic signed [DU_W-1:0]            lf_du_q,
  output logic [F_W-9:0]                    f_spacing,
  output logic [F_W-1:0]                    st_freq
);

  localparam int HOLD_W = $clog2(LOOP_HOLD + 1);
  localparam int FSUM_W = F_W + 2;

  // proportional step
  logic signed [ERR_W-1:0] step;
  logic signed [DU_W-1:0] du;

  assign step = err_q >>> act_kp_shift;

  always_comb begin
    if (step > ERR_W'(STEP_MAX)) begin
      du = DU_W'(STEP_MAX);
    end else if (step < -ERR_W'(STEP_MAX)) begin
      du = -DU_W'(STEP_MAX);
    end else begin
      du = DU_W'(step);
    end
  end

  // integral step
  logic [F_W-1:0] f_q;
  logic signed [ERR_W-1:0] di;
  logic signed [FSUM_W-1:0] f_sum;
  logic [F_W-1:0] f_next;

  assign di = err_q >>> act_ki_shift;
  assign f_sum = FSUM_W'(signed'({1'b0, f_q})) + FSUM_W'(di);

  always_comb begin
    if (f_sum < 0) begin
      f_next = '0;
    end else if (f_sum > FSUM_W'((1 << F_W) - 1)) begin
      f_next = '1;
    end else begin
      f_next = F_W'(f_sum);
    end
  end

  // hold after a restart
  logic [HOLD_W-1:0] hold;
  logic holding;

  assign holding = hold != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= HOLD_W'(LOOP_HOLD);
      lf_du_q <= '0;
    end else if (restart) begin
      hold <= HOLD_W'(LOOP_HOLD);
      lf_du_q <= '0;
    end else begin
      if (holding) begin
        hold <= hold - 1'b1;
      end
      lf_du_q <= holding ? '0 : du;
    end
  end

  // frequency register
  logic [F_W-1:0] f_load;

  always_comb begin
    if (restart || activate) begin
      f_load = f0_next;
    end else if (holding) begin
      f_load = f_q;
    end else begin
      f_load = f_next;
    end
  end

  // The status port has its own copy of f_q, so that its flops drive nothing else.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_q <= PRM_DEFAULT[107:90];
      st_freq <= PRM_DEFAULT[107:90];
    end else begin
      f_q <= f_load;
      st_freq <= f_load;
    end
  end

  assign f_spacing = f_q[F_W-1:8];

endmodule

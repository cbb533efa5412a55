// NCO and the per-lane phase register. nco_u_q is the instant of the cycle's
// first slot, in 2^-16 sample from the window's first own sample, and nco_f_q
// the slot spacing that goes with it. Each cycle the position moves by the
// slots used less LANES samples, and a last slot that falls past the cycle's
// samples is dropped and taken first in the next cycle. The phase register
// splits each lane's instant into the whole-sample position and a 6-bit phase.
module nco
  import tr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [F_W-9:0]                    f_spacing,
  input  logic signed [DU_W-1:0]            lf_du_q,
  input  logic                              restart,
  input  logic [F_W-9:0]                    f0_spacing,

  output logic signed [3:0]                 ph_n_q [LANES],
  output logic [5:0]                        ph_phase_q [LANES],
  output logic [LANES-1:0]                  ph_valid_q
);

  localparam int WIDE_W = U_W + 4;
  localparam int ONE = 1 << POS_FRAC;
  localparam int U_MIN = -2 * ONE;
  localparam int CYCLE_END = LANES * ONE;

  // advance by the slots of the position's own spacing
  logic signed [U_W-1:0] nco_u_q;
  logic [F_W-9:0] nco_f_q;
  logic signed [WIDE_W-1:0] last_slot;
  logic last_ok;
  logic signed [WIDE_W-1:0] u_keep;
  logic signed [WIDE_W-1:0] u_drop;
  logic signed [WIDE_W-1:0] u_sum;
  logic signed [U_W-1:0] u_next;

  assign last_slot = WIDE_W'(nco_u_q) + WIDE_W'((LANES - 1) * ONE) + WIDE_W'((LANES - 1) * nco_f_q);
  assign last_ok = last_slot < WIDE_W'(CYCLE_END);

  // Both advances are summed ahead of the last-slot test, which only selects.
  assign u_keep = WIDE_W'(nco_u_q) + WIDE_W'(lf_du_q) + WIDE_W'(LANES * nco_f_q);
  assign u_drop = WIDE_W'(nco_u_q) + WIDE_W'(lf_du_q) + WIDE_W'((LANES - 1) * nco_f_q) - WIDE_W'(ONE);
  assign u_sum = last_ok ? u_keep : u_drop;
  assign u_next = (u_sum < WIDE_W'(U_MIN)) ? U_W'(U_MIN) : U_W'(u_sum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nco_u_q <= '0;
      nco_f_q <= PRM_DEFAULT[107:98];
    end else if (restart) begin
      nco_u_q <= '0;
      nco_f_q <= f0_spacing;
    end else begin
      nco_u_q <= u_next;
      nco_f_q <= f_spacing;
    end
  end

  // per-lane instants
  logic signed [WIDE_W-1:0] instant [LANES];

  always_comb begin
    for (int j = 0; j < LANES - 1; j++) begin
      instant[j] = WIDE_W'(nco_u_q) + WIDE_W'(j * ONE) + WIDE_W'(j * nco_f_q);
    end
    instant[LANES-1] = last_slot;
  end

  // phase register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < LANES; j++) begin
        ph_n_q[j] <= 4'(j);
        ph_phase_q[j] <= '0;
      end
      ph_valid_q <= '1;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        ph_n_q[j] <= 4'(instant[j] >>> POS_FRAC);
        ph_phase_q[j] <= instant[j][POS_FRAC-1 -: 6];
      end
      ph_valid_q[LANES-2:0] <= '1;
      ph_valid_q[LANES-1] <= last_ok;
    end
  end

endmodule

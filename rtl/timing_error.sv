// Mueller and Mueller timing error, summed over the gated valid slots.
// With d = g0*a + g1*a1 + g2*a2 the error of slot j against its predecessor p,
// z_j*d_p - z_p*d_j, is linear in the targets. So beside the detector's select
// chain we sum, per target, the signed samples that the chain's states pick,
// and form the first slot's product with its predecessor's ideal sample. The
// next cycle multiplies the sums by the active targets and adds up.
module timing_error
  import tr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // equalizer outputs and look-ahead registers
  input  logic signed [EQ_W-1:0]            z_q [LANES],
  input  logic signed [EQ_W-1:0]            la_z_q [LANES],
  input  logic [LANES-1:0]                  la_v_q,
  input  logic [LANES-1:0]                  la_g_q,
  input  logic [3:0]                        la_b_q [LANES],
  input  logic [1:0]                        la_map_q [1:LANES][4],

  // previous set's decision registers
  input  logic signed [EQ_W-1:0]            dec_z_q [LANES],
  input  logic [LANES-1:0]                  dec_v_q,

  input  logic [3*TARGET_DIGITS-1:0]        act_g_booth [3],
  input  logic signed [D_W-1:0]             act_d_table [8],

  output logic signed [ERR_W-1:0]           err_q
);

  localparam int U_W_TED = EQ_W + 5;
  localparam int LEAD_W = EQ_W + D_W;

  // each lane's difference and sum with its predecessor, both signs, beside the
  // look-ahead, index {negate, sum}
  localparam int ROW_W = EQ_W + 2;

  logic signed [ROW_W-1:0] pair_q [1:LANES-1][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 1; j < LANES; j++) begin
        pair_q[j] <= '{default: '0};
      end
    end else begin
      for (int j = 1; j < LANES; j++) begin
        pair_q[j][0] <= ROW_W'(z_q[j]) - ROW_W'(z_q[j-1]);
        pair_q[j][1] <= ROW_W'(z_q[j]) + ROW_W'(z_q[j-1]);
        pair_q[j][2] <= ROW_W'(z_q[j-1]) - ROW_W'(z_q[j]);
        pair_q[j][3] <= -ROW_W'(z_q[j]) - ROW_W'(z_q[j-1]);
      end
    end
  end

  // The states of the detector's select chain, from the look-ahead's tables and
  // a copy of the state register (always equal to det_state_q), so that each
  // lane's incoming state is one select away from a register.
  logic [1:0] ted_state_q;
  logic [1:0] chain_state [LANES+1];

  always_comb begin
    chain_state[0] = ted_state_q;
    for (int j = 1; j <= LANES; j++) begin
      chain_state[j] = la_map_q[j][ted_state_q];
    end
  end

  // predecessor of lane 0: last valid slot of the previous set, both signs
  logic signed [ROW_W-1:0] prev_row [2];

  assign prev_row[0] = dec_v_q[LANES-1] ? ROW_W'(dec_z_q[LANES-1]) : ROW_W'(dec_z_q[LANES-2]);
  assign prev_row[1] = -prev_row[0];

  // Term of each lane and target for every state, index {b1, b2}. Lane j >= 1
  // adds a1*z_j - a2*z_(j-1) to the sum of target k, with a1 = a(b_(j-1-k)) and
  // a2 = a(b_(j-k)), and lane 0 adds -a(b_-k)*prev_z. The chain then only
  // selects, by the lane's incoming state for targets 0 and 1 and by the state
  // one lane earlier for target 2.
  logic [LANES-1:0] counted;
  logic signed [ROW_W-1:0] candidate [LANES][3][4];

  assign counted = la_v_q & la_g_q;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      candidate[0][0][s] = prev_row[la_b_q[0][s]];
      candidate[0][1][s] = prev_row[s[1]];
      candidate[0][2][s] = prev_row[s[0]];
      for (int j = 1; j < LANES; j++) begin
        candidate[j][0][s] = pair_q[j][{!s[1], s[1] != la_b_q[j][s]}];
        candidate[j][1][s] = pair_q[j][{!s[0], s[0] != s[1]}];
        candidate[j][2][s] = candidate[j][1][s];
      end
      for (int j = 0; j < LANES; j++) begin
        for (int k = 0; k < 3; k++) begin
          if (!counted[j]) begin
            candidate[j][k][s] = '0;
          end
        end
      end
    end
  end

  // terms picked by the chain's states, and their sums
  logic signed [ROW_W-1:0] term [LANES][3];
  logic signed [U_W_TED-1:0] target_sum [3];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      term[j][0] = candidate[j][0][chain_state[j]];
      term[j][1] = candidate[j][1][chain_state[j]];
      term[j][2] = candidate[j][2][chain_state[(j > 0) ? j - 1 : 0]];
    end
    for (int k = 0; k < 3; k++) begin
      target_sum[k] = '0;
      for (int j = 0; j < LANES; j++) begin
        target_sum[k] = target_sum[k] + U_W_TED'(term[j][k]);
      end
    end
  end

  // last three valid decisions of the set, newest first
  logic [2:0] tail;
  logic [2:0] tail_q;

  assign tail[2] = chain_state[LANES][1];
  assign tail[1] = chain_state[LANES][0];
  assign tail[0] = la_v_q[LANES-1] ? chain_state[LANES-1][0] : chain_state[LANES-2][0];

  // Ideal sample of the previous set's last valid slot, with the targets of the
  // cycle in which that set is in the error stage, times the first slot's sample.
  logic signed [D_W-1:0] tail_d;
  logic signed [EQ_W-1:0] lead_z;
  logic signed [LEAD_W-1:0] lead_term;

  assign tail_d = act_d_table[tail_q];
  assign lead_z = counted[0] ? la_z_q[0] : '0;
  assign lead_term = lead_z * tail_d;

  logic signed [U_W_TED-1:0] target_sum_q [3];
  logic signed [LEAD_W-1:0] lead_term_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ted_state_q <= '0;
      target_sum_q <= '{default: '0};
      lead_term_q <= '0;
      tail_q <= '0;
    end else begin
      ted_state_q <= chain_state[LANES];
      target_sum_q <= target_sum;
      lead_term_q <= lead_term;
      tail_q <= tail;
    end
  end

  // error sum, each target in Booth digits {neg, two, one}
  logic signed [ERR_W-1:0] err;

  always_comb begin
    err = ERR_W'(lead_term_q);
    for (int k = 0; k < 3; k++) begin
      for (int r = 0; r < TARGET_DIGITS; r++) begin
        err = err + (ERR_W'(booth_row(act_g_booth[k][3*r +: 3], (BOOTH_W - 1)'(target_sum_q[k]))) <<< (2 * r))
                  + (ERR_W'(act_g_booth[k][3*r+2]) << (2 * r));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_q <= '0;
    end else begin
      err_q <= err;
    end
  end

endmodule

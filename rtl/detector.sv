// Four-state reduced-state detector with look-ahead. The state is the pair of
// the last two decisions (b1 newest). One cycle compares every lane's
// equalized sample with the threshold of each of the four states; the next
// walks the state through the lanes with one 4:1 select per lane, where a
// dropped slot's select passes the state on unchanged.
module detector
  import tr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // equalizer
  input  logic signed [EQ_W-1:0]            z_q [LANES],
  input  logic [LANES-1:0]                  zv_q,
  input  logic [LANES-1:0]                  zg_q,
  input  logic                              zr_q,
  input  logic signed [TARGET_W-1:0]        act_g1,
  input  logic signed [TARGET_W-1:0]        act_g2,

  // look-ahead registers, for the error detector
  output logic signed [EQ_W-1:0]            la_z_q [LANES],
  output logic [LANES-1:0]                  la_v_q,
  output logic [LANES-1:0]                  la_g_q,
  output logic [3:0]                        la_b_q [LANES],
  output logic [1:0]                        la_map_q [1:LANES][4],

  // decisions
  output logic [LANES-1:0]                  dec_b_q,
  output logic signed [EQ_W-1:0]            dec_z_q [LANES],
  output logic [LANES-1:0]                  dec_v_q,
  output logic [LANES-1:0]                  dec_g_q,
  output logic                              dec_r_q
);

  localparam int T_W = TARGET_W + 2;

  // state thresholds, index {b1, b2}
  logic signed [T_W-1:0] threshold [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      threshold[s] = (s[1] ? T_W'(act_g1) : -T_W'(act_g1))
                   + (s[0] ? T_W'(act_g2) : -T_W'(act_g2));
    end
  end

  // look-ahead
  logic [3:0] la_b [LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int s = 0; s < 4; s++) begin
        la_b[j][s] = T_W'(z_q[j]) >= threshold[s];
      end
    end
  end

  // For the error detector, the state after lanes 0 to j-1 as a table over the
  // incoming state, so that its copy of the chain is one select deep.
  logic [1:0] map [LANES+1][4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      map[0][s] = 2'(s);
      for (int j = 0; j < LANES; j++) begin
        if (zv_q[j]) begin
          map[j+1][s] = {la_b[j][map[j][s]], map[j][s][1]};
        end else begin
          map[j+1][s] = map[j][s];
        end
      end
    end
  end

  logic la_r_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      la_b_q <= '{default: '0};
      for (int j = 1; j <= LANES; j++) begin
        la_map_q[j] <= '{default: '0};
      end
      la_z_q <= '{default: '0};
      la_v_q <= '0;
      la_g_q <= '0;
      la_r_q <= 1'b0;
    end else begin
      la_b_q <= la_b;
      for (int j = 1; j <= LANES; j++) begin
        la_map_q[j] <= map[j];
      end
      la_z_q <= z_q;
      la_v_q <= zv_q;
      la_g_q <= zg_q;
      la_r_q <= zr_q;
    end
  end

  // select chain
  logic [1:0] det_state_q;
  logic [1:0] chain_state [LANES+1];
  logic [1:0] next_state [LANES][4];
  logic [LANES-1:0] chain_b;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int s = 0; s < 4; s++) begin
        next_state[j][s] = la_v_q[j] ? {la_b_q[j][s], s[1]} : 2'(s);
      end
    end
  end

  always_comb begin
    chain_state[0] = det_state_q;
    for (int j = 0; j < LANES; j++) begin
      chain_state[j+1] = next_state[j][chain_state[j]];
      chain_b[j] = la_v_q[j] & la_b_q[j][chain_state[j]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_state_q <= '0;
      dec_b_q <= '0;
      dec_z_q <= '{default: '0};
      dec_v_q <= '0;
      dec_g_q <= '0;
      dec_r_q <= 1'b0;
    end else begin
      det_state_q <= chain_state[LANES];
      dec_b_q <= chain_b;
      dec_z_q <= la_z_q;
      dec_v_q <= la_v_q;
      dec_g_q <= la_g_q;
      dec_r_q <= la_r_q;
    end
  end

endmodule

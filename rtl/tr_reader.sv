// Reader partition: timing recovery, tentative detector, replay buffer and link
module tr_reader
  import tr_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_n,

  // front end
  input  logic [SAMPLE_W*LANES-1:0]         fe_sample,
  input  logic                              fe_gate,

  // detector link
  output logic [BEAT_W-1:0]                 dl_data,
  output logic                              dl_valid,
  input  logic                              dl_ready,
  input  logic                              dl_replay,

  // parameters
  input  logic                              prm_valid,
  input  logic [1:0]                        prm_beat,
  input  logic [31:0]                       prm_data,

  // status
  input  logic                              st_clear,
  output logic                              st_overflow,
  output logic [7:0]                        st_drops,
  output logic                              st_refused,
  output logic                              st_replaying,
  output logic [F_W-1:0]                    st_freq,

  // scan
  input  logic                              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                        scan_out
);

  // reset register
  logic rst_q_n;

  always_ff @(posedge clk_core) begin
    rst_q_n <= rst_n;
  end

  // port registers and window
  logic [LANES-1:0][SAMPLE_W-1:0] in_sample_q;
  logic in_gate_q;
  logic replay_req_q;
  logic [LANES-1:0][SAMPLE_W-1:0] sel_sample;
  logic [LANES-1:0] sel_gate;
  logic sel_replay;
  logic sel_switch;
  logic sel_activate;
  logic loop_restart;
  logic refused;
  logic [WIN-1:0][SAMPLE_W-1:0] win_next;
  logic [WIN-1:0] win_gate_next;
  logic win_r_q;

  tr_window u_window (
    .clk           (clk_core),
    .rst_n         (rst_q_n),
    .fe_sample     (fe_sample),
    .fe_gate       (fe_gate),
    .dl_replay     (dl_replay),
    .in_sample_q   (in_sample_q),
    .in_gate_q     (in_gate_q),
    .replay_req_q  (replay_req_q),
    .sel_sample    (sel_sample),
    .sel_gate      (sel_gate),
    .sel_replay    (sel_replay),
    .sel_switch    (sel_switch),
    .win_next      (win_next),
    .win_gate_next (win_gate_next),
    .win_r_q       (win_r_q)
  );

  // replay buffer and stream select
  replay_buffer u_replay (
    .clk          (clk_core),
    .rst_n        (rst_q_n),
    .scan_en      (scan_en),
    .live_sample  (in_sample_q),
    .live_gate    (in_gate_q),
    .replay_req   (replay_req_q),
    .sel_sample   (sel_sample),
    .sel_gate     (sel_gate),
    .sel_replay   (sel_replay),
    .sel_switch   (sel_switch),
    .sel_activate (sel_activate),
    .loop_restart (loop_restart),
    .refused      (refused),
    .replaying    (st_replaying)
  );

  // parameters
  logic [TAPS-1:0][3*BOOTH_DIGITS-1:0] act_c_e_booth [LANES];
  logic signed [TARGET_W-1:0] act_g1;
  logic signed [TARGET_W-1:0] act_g2;
  logic [3*TARGET_DIGITS-1:0] act_g_booth [3];
  logic signed [D_W-1:0] act_d_table [8];
  logic [3:0] act_kp_shift;
  logic [3:0] act_ki_shift;
  logic activate;
  logic [F_W-1:0] f0_next;

  param_regs u_params (
    .clk           (clk_core),
    .rst_n         (rst_q_n),
    .scan_en       (scan_en),
    .prm_valid     (prm_valid),
    .prm_beat      (prm_beat),
    .prm_data      (prm_data),
    .sel_activate  (sel_activate),
    .act_c_e_booth (act_c_e_booth),
    .act_g1        (act_g1),
    .act_g2        (act_g2),
    .act_g_booth   (act_g_booth),
    .act_d_table   (act_d_table),
    .act_kp_shift  (act_kp_shift),
    .act_ki_shift  (act_ki_shift),
    .activate      (activate),
    .f0_next       (f0_next)
  );

  // interpolators
  logic signed [3:0] ph_n_q [LANES];
  logic [5:0] ph_phase_q [LANES];
  logic [LANES-1:0] ph_valid_q;
  logic signed [INTERP_W-1:0] y_q [LANES];
  logic [LANES-1:0] yv_q;
  logic [LANES-1:0] yg_q;

  for (genvar j = 0; j < LANES; j++) begin : g_interp
    interp_lane u_lane (
      .clk           (clk_core),
      .rst_n         (rst_q_n),
      .ph_n          (ph_n_q[j]),
      .ph_phase      (ph_phase_q[j]),
      .ph_valid      (ph_valid_q[j]),
      .win_next      (win_next),
      .win_gate_next (win_gate_next),
      .y_q           (y_q[j]),
      .yv_q          (yv_q[j]),
      .yg_q          (yg_q[j])
    );
  end

  // replay bit beside the filters
  logic [1:0] interp_r_q;
  logic yr_q;
  logic [1:0] eq_r_q;
  logic zr_q;

  always_ff @(posedge clk_core) begin
    if (!rst_q_n) begin
      interp_r_q <= '0;
      yr_q <= 1'b0;
      eq_r_q <= '0;
      zr_q <= 1'b0;
    end else begin
      interp_r_q <= {interp_r_q[0], win_r_q};
      yr_q <= interp_r_q[1];
      eq_r_q <= {eq_r_q[0], yr_q};
      zr_q <= eq_r_q[1];
    end
  end

  // equalizers
  logic signed [INTERP_W-1:0] eq_hist_q [TAPS-1];
  logic signed [EQ_W-1:0] z_q [LANES];
  logic [LANES-1:0] zv_q;
  logic [LANES-1:0] zg_q;

  equalizer_history u_history (
    .clk        (clk_core),
    .rst_n      (rst_q_n),
    .y_q        (y_q),
    .last_valid (yv_q[LANES-1]),
    .eq_hist_q  (eq_hist_q)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_eq
    equalizer_lane #(
      .LANE (j)
    ) u_lane (
      .clk           (clk_core),
      .rst_n         (rst_q_n),
      .y_q           (y_q),
      .yv_q          (yv_q[j]),
      .yg_q          (yg_q[j]),
      .eq_hist_q     (eq_hist_q),
      .act_c_e_booth (act_c_e_booth[j]),
      .z_q           (z_q[j]),
      .zv_q          (zv_q[j]),
      .zg_q          (zg_q[j])
    );
  end

  // detector
  logic signed [EQ_W-1:0] la_z_q [LANES];
  logic [LANES-1:0] la_v_q;
  logic [LANES-1:0] la_g_q;
  logic [3:0] la_b_q [LANES];
  logic [1:0] la_map_q [1:LANES][4];
  logic [LANES-1:0] dec_b_q;
  logic signed [EQ_W-1:0] dec_z_q [LANES];
  logic [LANES-1:0] dec_v_q;
  logic [LANES-1:0] dec_g_q;
  logic dec_r_q;

  detector u_detector (
    .clk         (clk_core),
    .rst_n       (rst_q_n),
    .z_q         (z_q),
    .zv_q        (zv_q),
    .zg_q        (zg_q),
    .zr_q        (zr_q),
    .act_g1      (act_g1),
    .act_g2      (act_g2),
    .la_z_q      (la_z_q),
    .la_v_q      (la_v_q),
    .la_g_q      (la_g_q),
    .la_b_q      (la_b_q),
    .la_map_q    (la_map_q),
    .dec_b_q     (dec_b_q),
    .dec_z_q     (dec_z_q),
    .dec_v_q     (dec_v_q),
    .dec_g_q     (dec_g_q),
    .dec_r_q     (dec_r_q)
  );

  // timing loop
  logic signed [ERR_W-1:0] err_q;
  logic signed [DU_W-1:0] lf_du_q;
  logic [F_W-9:0] f_spacing;

  timing_error u_error (
    .clk         (clk_core),
    .rst_n       (rst_q_n),
    .z_q         (z_q),
    .la_z_q      (la_z_q),
    .la_v_q      (la_v_q),
    .la_g_q      (la_g_q),
    .la_b_q      (la_b_q),
    .la_map_q    (la_map_q),
    .dec_z_q     (dec_z_q),
    .dec_v_q     (dec_v_q),
    .act_g_booth (act_g_booth),
    .act_d_table (act_d_table),
    .err_q       (err_q)
  );

  loop_filter u_filter (
    .clk          (clk_core),
    .rst_n        (rst_q_n),
    .err_q        (err_q),
    .act_kp_shift (act_kp_shift),
    .act_ki_shift (act_ki_shift),
    .restart      (loop_restart),
    .activate     (activate),
    .f0_next      (f0_next),
    .lf_du_q      (lf_du_q),
    .f_spacing    (f_spacing),
    .st_freq      (st_freq)
  );

  nco u_nco (
    .clk        (clk_core),
    .rst_n      (rst_q_n),
    .f_spacing  (f_spacing),
    .lf_du_q    (lf_du_q),
    .restart    (loop_restart),
    .f0_spacing (f0_next[F_W-1:8]),
    .ph_n_q     (ph_n_q),
    .ph_phase_q (ph_phase_q),
    .ph_valid_q (ph_valid_q)
  );

  // link
  logic st_clear_q;
  logic [LANES-1:0][EQ_W-1:0] dec_z_flat;

  for (genvar j = 0; j < LANES; j++) begin : g_link_z
    assign dec_z_flat[j] = dec_z_q[j];
  end

  link_packer u_packer (
    .clk         (clk_core),
    .rst_n       (rst_q_n),
    .scan_en     (scan_en),
    .dec_valid   (dec_v_q),
    .dec_gate    (dec_g_q),
    .dec_replay  (dec_r_q),
    .dec_z       (dec_z_flat),
    .dec_b       (dec_b_q),
    .dl_data     (dl_data),
    .dl_valid    (dl_valid),
    .dl_ready    (dl_ready),
    .st_clear    (st_clear_q),
    .st_overflow (st_overflow),
    .st_drops    (st_drops)
  );

  // status
  always_ff @(posedge clk_core) begin
    if (!rst_q_n) begin
      st_clear_q <= 1'b0;
      st_refused <= 1'b0;
    end else begin
      st_clear_q <= st_clear;
      st_refused <= refused || (st_refused && !st_clear_q);
    end
  end

  assign scan_out = '0;

endmodule

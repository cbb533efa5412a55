// Shadow and active parameter sets.
// Beats from the parameter port fill the shadow, one clock-gated 32-bit group
// per beat; beat 3 marks the shadow complete and new. The active set takes
// the shadow at the next rising gate flag behind the live or replay select.
module param_regs
  import tr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // parameter port
  input  logic                              prm_valid,
  input  logic [1:0]                        prm_beat,
  input  logic [31:0]                       prm_data,

  input  logic                              sel_activate,

  // active set
  output logic [TAPS-1:0][3*BOOTH_DIGITS-1:0] act_c_e_booth [LANES],
  output logic signed [TARGET_W-1:0]        act_g1,
  output logic signed [TARGET_W-1:0]        act_g2,
  output logic [3*TARGET_DIGITS-1:0]        act_g_booth [3],
  output logic signed [D_W-1:0]             act_d_table [8],
  output logic [3:0]                        act_kp_shift,
  output logic [3:0]                        act_ki_shift,
  output logic                              activate,
  output logic [F_W-1:0]                    f0_next
);

  // Radix-4 Booth digits {neg, two, one} of each equalizer coefficient, so the
  // equalizer's first stage starts from the digits.
  function automatic logic [TAPS-1:0][3*BOOTH_DIGITS-1:0] booth_code(input logic [TAPS*COEF_W-1:0] coef);
    logic [COEF_W:0] bits;
    for (int m = 0; m < TAPS; m++) begin
      bits = {coef[COEF_W*m +: COEF_W], 1'b0};
      for (int r = 0; r < BOOTH_DIGITS; r++) begin
        booth_code[m][3*r +: 3] = booth_digit(bits[2*r +: 3]);
      end
    end
  endfunction

  // Booth digits of the three targets, for the error stage's products
  function automatic logic [3*TARGET_DIGITS-1:0] target_code(input logic [TARGET_W-1:0] target);
    logic [TARGET_W:0] bits;
    bits = {target, 1'b0};
    for (int r = 0; r < TARGET_DIGITS; r++) begin
      target_code[3*r +: 3] = booth_digit(bits[2*r +: 3]);
    end
  endfunction

  // Ideal sample g0*a + g1*a1 + g2*a2 for each decision triple {b, b1, b2}
  function automatic logic signed [D_W-1:0] ideal(input logic [2:0] decisions,
                                                  input logic signed [TARGET_W-1:0] g0,
                                                  input logic signed [TARGET_W-1:0] g1,
                                                  input logic signed [TARGET_W-1:0] g2);
    ideal = (decisions[2] ? D_W'(g0) : -D_W'(g0))
          + (decisions[1] ? D_W'(g1) : -D_W'(g1))
          + (decisions[0] ? D_W'(g2) : -D_W'(g2));
  endfunction

  // port registers
  logic prm_valid_q;
  logic [1:0] prm_beat_q;
  logic [31:0] prm_data_q;

  always_ff @(posedge clk) begin
    prm_beat_q <= prm_beat;
    prm_data_q <= prm_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prm_valid_q <= 1'b0;
    end else begin
      prm_valid_q <= prm_valid;
    end
  end

  // The shadow is cleared one edge after the other registers, from a copy of
  // the reset that keeps the reset tree off the clock gates' enables.
  logic shd_clear_q;

  always_ff @(posedge clk) begin
    shd_clear_q <= !rst_n;
  end

  // shadow groups, bits 107:96 of beat 3 only
  logic [PRM_USED-1:0] shd_q;

  for (genvar b = 0; b < PRM_BEATS; b++) begin : g_beat
    localparam int LOW = 32 * b;
    localparam int HIGH = (32 * b + 31 < PRM_USED) ? 32 * b + 31 : PRM_USED - 1;
    logic write;
    logic group_clk;
    logic [HIGH-LOW:0] group_q;

    assign write = shd_clear_q || (prm_valid_q && prm_beat_q == 2'(b));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (shd_clear_q) begin
        group_q <= '0;
      end else begin
        group_q <= prm_data_q[HIGH-LOW:0];
      end
    end

    assign shd_q[HIGH:LOW] = group_q;
  end

  // shadow state
  logic shd_complete;
  logic shd_new;
  logic first_beat;
  logic last_beat;

  assign first_beat = prm_valid_q && prm_beat_q == 2'd0;
  assign last_beat = prm_valid_q && prm_beat_q == 2'd3;
  assign activate = sel_activate && shd_complete && shd_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shd_complete <= 1'b0;
      shd_new <= 1'b0;
    end else begin
      if (first_beat) begin
        shd_complete <= 1'b0;
      end else if (last_beat) begin
        shd_complete <= 1'b1;
      end
      if (last_beat) begin
        shd_new <= 1'b1;
      end else if (activate) begin
        shd_new <= 1'b0;
      end
    end
  end

  // Active set. The equalizer coefficients and g0 are held only in the forms
  // that their readers take: Booth digits, in one copy per equalizer lane so
  // that no register drives the products of every lane, and the error stage's
  // target digits and table of ideal samples.
  localparam int KEPT_LOW = 70;

  logic [PRM_USED-1:0] act_load;
  logic [PRM_USED-1:KEPT_LOW] act_q;
  logic [TAPS-1:0][3*BOOTH_DIGITS-1:0] act_booth_q [LANES];
  logic [3*TARGET_DIGITS-1:0] act_g_booth_q [3];
  logic signed [D_W-1:0] act_d_table_q [8];

  assign act_load = rst_n ? shd_q : PRM_DEFAULT;

  // The active set loads only in reset and at an activation, which needs a new
  // complete shadow, so its clocks run only in reset and while such a shadow waits.
  // Unlike the shadow's, these gates take the reset itself, since they must pass
  // the first edge of a reset of one cycle.
  logic act_open;
  logic act_clk;

  assign act_open = !rst_n || shd_new;

  clock_gate u_act_gate (
    .clk         (clk),
    .enable      (act_open),
    .test_enable (scan_en),
    .gclk        (act_clk)
  );

  always_ff @(posedge act_clk) begin
    if (!rst_n || activate) begin
      act_q <= act_load[PRM_USED-1:KEPT_LOW];
      for (int k = 0; k < 3; k++) begin
        act_g_booth_q[k] <= target_code(act_load[64 + 6*k +: 6]);
      end
      for (int t = 0; t < 8; t++) begin
        act_d_table_q[t] <= ideal(3'(t), act_load[69:64], act_load[75:70], act_load[81:76]);
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_copy
    logic copy_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (act_open),
      .test_enable (scan_en),
      .gclk        (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (!rst_n || activate) begin
        act_booth_q[j] <= booth_code(act_load[TAPS*COEF_W-1:0]);
      end
    end
  end

  assign act_c_e_booth = act_booth_q;
  assign act_g_booth = act_g_booth_q;
  assign act_d_table = act_d_table_q;
  assign act_g1 = act_q[75:70];
  assign act_g2 = act_q[81:76];
  assign act_kp_shift = act_q[85:82];
  assign act_ki_shift = act_q[89:86];
  assign f0_next = activate ? shd_q[107:90] : act_q[107:90];

endmodule

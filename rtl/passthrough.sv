// Buffer manager pass-through on clk_buf: stage 1 in the west column, stage 2 in the east
module passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [287:0] bm_in_data,
  input  logic         bm_in_valid,
  output logic [287:0] bm_out_data,
  output logic         bm_out_valid
);

  logic [287:0] bm_s1_data;
  logic         bm_s1_valid;
  logic [287:0] bm_s2_data;
  logic         bm_s2_valid;

  bm_stage u_bm_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (bm_in_data),
    .in_valid  (bm_in_valid),
    .out_data  (bm_s1_data),
    .out_valid (bm_s1_valid)
  );

  bm_stage u_bm_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (bm_s1_data),
    .in_valid  (bm_s1_valid),
    .out_data  (bm_s2_data),
    .out_valid (bm_s2_valid)
  );

  assign bm_out_data = bm_s2_data;
  assign bm_out_valid = bm_s2_valid;

endmodule

// Granadilla-TR top: four reader partitions, parameter table, AXI4-Lite registers
// and the buffer manager's pass-through
module tr_top
  import tr_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       clk_cfg,
  input  logic                       rst_cfg_n,
  input  logic                       clk_buf,
  input  logic                       rst_buf_n,

  // front end
  input  logic [SAMPLE_W*LANES-1:0]  fe_s0_sample,
  input  logic                       fe_s0_gate,
  input  logic [SAMPLE_W*LANES-1:0]  fe_s1_sample,
  input  logic                       fe_s1_gate,
  input  logic [SAMPLE_W*LANES-1:0]  fe_s2_sample,
  input  logic                       fe_s2_gate,
  input  logic [SAMPLE_W*LANES-1:0]  fe_s3_sample,
  input  logic                       fe_s3_gate,

  // detector links
  output logic [BEAT_W-1:0]          dl_s0_data,
  output logic                       dl_s0_valid,
  input  logic                       dl_s0_ready,
  input  logic                       dl_s0_replay,
  output logic [BEAT_W-1:0]          dl_s1_data,
  output logic                       dl_s1_valid,
  input  logic                       dl_s1_ready,
  input  logic                       dl_s1_replay,
  output logic [BEAT_W-1:0]          dl_s2_data,
  output logic                       dl_s2_valid,
  input  logic                       dl_s2_ready,
  input  logic                       dl_s2_replay,
  output logic [BEAT_W-1:0]          dl_s3_data,
  output logic                       dl_s3_valid,
  input  logic                       dl_s3_ready,
  input  logic                       dl_s3_replay,

  // AXI4-Lite
  input  logic [11:0]                s_axi_awaddr,
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  output logic [1:0]                 s_axi_bresp,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  input  logic [11:0]                s_axi_araddr,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,

  // pass-through
  input  logic [287:0]               bm_in_data,
  input  logic                       bm_in_valid,
  output logic [287:0]               bm_out_data,
  output logic                       bm_out_valid,

  // scan
  input  logic                       scan_en,
  // Bits 35 to 32 feed the top's own chains, which are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]                scan_out
);

  // resets
  logic core_rst_sync_n;
  logic core_rst_pipe_n;
  logic core_rst_local_n;
  logic cfg_rst_n;
  logic buf_rst_n;

  // configuration to core
  logic                   cmd_issue;
  logic [3:0]             cmd_kind;
  logic [ZONE_W-1:0]      cmd_data;
  logic                   core_up;
  logic                   cmd_acked;
  logic                   cancel;
  logic [1:0]             zone_load;
  logic [ZONE_W-1:0]      zone_value;
  logic                   table_cmd;
  logic                   table_write;
  logic                   table_read;
  logic                   work_done;
  logic [STREAMS-1:0]     status_clear;

  // table
  logic [7:0]             tbl_index;
  logic [ENTRY_BITS-1:0]  tbl_wdata;
  logic [ENTRY_BITS-1:0]  tbl_rdata;
  logic                   table_busy;
  logic [1:0]             prm_valid;
  logic [3:0]             prm_beat;
  logic [63:0]            prm_data;

  // reader status
  logic [STREAMS-1:0]     st_overflow;
  logic [STREAMS-1:0]     st_refused;
  logic [STREAMS-1:0]     st_replaying;
  logic [8*STREAMS-1:0]   st_drops;
  logic [F_W*STREAMS-1:0] st_freq;
  logic [STREAMS-1:0]     status_overflow;
  logic [STREAMS-1:0]     status_refused;
  logic [STREAMS-1:0]     status_replaying;
  logic [8*STREAMS-1:0]   status_drops;
  logic [F_W*STREAMS-1:0] status_freq;
  logic [8*STREAMS-1:0]   status_replays;

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk         (clk_cfg),
    .rst_async_n (rst_cfg_n),
    .rst_sync_n  (cfg_rst_n)
  );

  reset_sync u_buf_reset_sync (
    .clk         (clk_buf),
    .rst_async_n (rst_buf_n),
    .rst_sync_n  (buf_rst_n)
  );

  // Core reset pipeline. The readers register rst_n once more inside, so the top's
  // own core logic takes a second register here and every part leaves reset in
  // the same cycle.
  always_ff @(posedge clk_core) begin
    core_rst_pipe_n <= core_rst_sync_n;
    core_rst_local_n <= core_rst_pipe_n;
  end

  tr_reader u_reader0 (
    .clk_core     (clk_core),
    .rst_n        (core_rst_pipe_n),
    .fe_sample    (fe_s0_sample),
    .fe_gate      (fe_s0_gate),
    .dl_data      (dl_s0_data),
    .dl_valid     (dl_s0_valid),
    .dl_ready     (dl_s0_ready),
    .dl_replay    (dl_s0_replay),
    .prm_valid    (prm_valid[0]),
    .prm_beat     (prm_beat[1:0]),
    .prm_data     (prm_data[31:0]),
    .st_clear     (status_clear[0]),
    .st_overflow  (st_overflow[0]),
    .st_drops     (st_drops[7:0]),
    .st_refused   (st_refused[0]),
    .st_replaying (st_replaying[0]),
    .st_freq      (st_freq[F_W*0 +: F_W]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  tr_reader u_reader1 (
    .clk_core     (clk_core),
    .rst_n        (core_rst_pipe_n),
    .fe_sample    (fe_s1_sample),
    .fe_gate      (fe_s1_gate),
    .dl_data      (dl_s1_data),
    .dl_valid     (dl_s1_valid),
    .dl_ready     (dl_s1_ready),
    .dl_replay    (dl_s1_replay),
    .prm_valid    (prm_valid[0]),
    .prm_beat     (prm_beat[1:0]),
    .prm_data     (prm_data[31:0]),
    .st_clear     (status_clear[1]),
    .st_overflow  (st_overflow[1]),
    .st_drops     (st_drops[15:8]),
    .st_refused   (st_refused[1]),
    .st_replaying (st_replaying[1]),
    .st_freq      (st_freq[F_W*1 +: F_W]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  tr_reader u_reader2 (
    .clk_core     (clk_core),
    .rst_n        (core_rst_pipe_n),
    .fe_sample    (fe_s2_sample),
    .fe_gate      (fe_s2_gate),
    .dl_data      (dl_s2_data),
    .dl_valid     (dl_s2_valid),
    .dl_ready     (dl_s2_ready),
    .dl_replay    (dl_s2_replay),
    .prm_valid    (prm_valid[1]),
    .prm_beat     (prm_beat[3:2]),
    .prm_data     (prm_data[63:32]),
    .st_clear     (status_clear[2]),
    .st_overflow  (st_overflow[2]),
    .st_drops     (st_drops[23:16]),
    .st_refused   (st_refused[2]),
    .st_replaying (st_replaying[2]),
    .st_freq      (st_freq[F_W*2 +: F_W]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  tr_reader u_reader3 (
    .clk_core     (clk_core),
    .rst_n        (core_rst_pipe_n),
    .fe_sample    (fe_s3_sample),
    .fe_gate      (fe_s3_gate),
    .dl_data      (dl_s3_data),
    .dl_valid     (dl_s3_valid),
    .dl_ready     (dl_s3_ready),
    .dl_replay    (dl_s3_replay),
    .prm_valid    (prm_valid[1]),
    .prm_beat     (prm_beat[3:2]),
    .prm_data     (prm_data[63:32]),
    .st_clear     (status_clear[3]),
    .st_overflow  (st_overflow[3]),
    .st_drops     (st_drops[31:24]),
    .st_refused   (st_refused[3]),
    .st_replaying (st_replaying[3]),
    .st_freq      (st_freq[F_W*3 +: F_W]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  assign scan_out[35:32] = 4'b0000;

  axi_slave u_axi (
    .clk           (clk_cfg),
    .rst_n         (cfg_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .cmd_issue     (cmd_issue),
    .cmd_kind      (cmd_kind),
    .cmd_data      (cmd_data),
    .core_up       (core_up),
    .cmd_acked     (cmd_acked),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .tbl_rdata     (tbl_rdata),
    .table_busy    (table_busy),
    .st_overflow   (status_overflow),
    .st_refused    (status_refused),
    .st_replaying  (status_replaying),
    .st_drops      (status_drops),
    .st_freq       (status_freq),
    .st_replays    (status_replays)
  );

  cfg_core_link u_link (
    .clk_cfg      (clk_cfg),
    .cfg_rst_n    (cfg_rst_n),
    .issue        (cmd_issue),
    .issue_kind   (cmd_kind),
    .issue_data   (cmd_data),
    .core_up      (core_up),
    .acked        (cmd_acked),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_local_n),
    .cancel       (cancel),
    .zone_load    (zone_load),
    .zone_value   (zone_value),
    .table_cmd    (table_cmd),
    .table_write  (table_write),
    .table_read   (table_read),
    .work_done    (work_done),
    .status_clear (status_clear)
  );

  table_ctrl u_table (
    .clk          (clk_core),
    .rst_n        (core_rst_local_n),
    .scan_en      (scan_en),
    .zone_load    (zone_load),
    .zone_value   (zone_value),
    .table_cmd    (table_cmd),
    .table_write  (table_write),
    .table_read   (table_read),
    .cancel       (cancel),
    .work_done    (work_done),
    .tbl_index    (tbl_index),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata),
    .table_busy   (table_busy),
    .prm_valid    (prm_valid),
    .prm_beat     (prm_beat),
    .prm_data     (prm_data)
  );

  status_regs u_status (
    .clk          (clk_core),
    .rst_n        (core_rst_local_n),
    .clear        (status_clear),
    .overflow_in  (st_overflow),
    .refused_in   (st_refused),
    .replaying_in (st_replaying),
    .drops_in     (st_drops),
    .freq_in      (st_freq),
    .overflow     (status_overflow),
    .refused      (status_refused),
    .replaying    (status_replaying),
    .drops        (status_drops),
    .freq         (status_freq),
    .replays      (status_replays)
  );

  passthrough u_passthrough (
    .clk          (clk_buf),
    .rst_n        (buf_rst_n),
    .bm_in_data   (bm_in_data),
    .bm_in_valid  (bm_in_valid),
    .bm_out_data  (bm_out_data),
    .bm_out_valid (bm_out_valid)
  );

endmodule

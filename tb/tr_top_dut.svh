// Top under test on signals named after its ports, one array entry per stream; the includer
// declares the clocks and resets

  logic [SAMPLE_W*LANES-1:0]  fe_sample [STREAMS];
  logic                       fe_gate [STREAMS];
  logic [BEAT_W-1:0]          dl_data [STREAMS];
  logic                       dl_valid [STREAMS];
  logic                       dl_ready [STREAMS];
  logic                       dl_replay [STREAMS];
  logic [11:0]                s_axi_awaddr;
  logic                       s_axi_awvalid;
  logic                       s_axi_awready;
  logic [31:0]                s_axi_wdata;
  logic [3:0]                 s_axi_wstrb;
  logic                       s_axi_wvalid;
  logic                       s_axi_wready;
  logic [1:0]                 s_axi_bresp;
  logic                       s_axi_bvalid;
  logic                       s_axi_bready;
  logic [11:0]                s_axi_araddr;
  logic                       s_axi_arvalid;
  logic                       s_axi_arready;
  logic [31:0]                s_axi_rdata;
  logic [1:0]                 s_axi_rresp;
  logic                       s_axi_rvalid;
  logic                       s_axi_rready;
  logic [287:0]               bm_in_data;
  logic                       bm_in_valid;
  logic [287:0]               bm_out_data;
  logic                       bm_out_valid;
  logic                       scan_en;
  logic [35:0]                scan_in;
  logic [35:0]                scan_out;

  tr_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .clk_buf       (clk_buf),
    .rst_buf_n     (rst_buf_n),
    .fe_s0_sample  (fe_sample[0]),
    .fe_s0_gate    (fe_gate[0]),
    .fe_s1_sample  (fe_sample[1]),
    .fe_s1_gate    (fe_gate[1]),
    .fe_s2_sample  (fe_sample[2]),
    .fe_s2_gate    (fe_gate[2]),
    .fe_s3_sample  (fe_sample[3]),
    .fe_s3_gate    (fe_gate[3]),
    .dl_s0_data    (dl_data[0]),
    .dl_s0_valid   (dl_valid[0]),
    .dl_s0_ready   (dl_ready[0]),
    .dl_s0_replay  (dl_replay[0]),
    .dl_s1_data    (dl_data[1]),
    .dl_s1_valid   (dl_valid[1]),
    .dl_s1_ready   (dl_ready[1]),
    .dl_s1_replay  (dl_replay[1]),
    .dl_s2_data    (dl_data[2]),
    .dl_s2_valid   (dl_valid[2]),
    .dl_s2_ready   (dl_ready[2]),
    .dl_s2_replay  (dl_replay[2]),
    .dl_s3_data    (dl_data[3]),
    .dl_s3_valid   (dl_valid[3]),
    .dl_s3_ready   (dl_ready[3]),
    .dl_s3_replay  (dl_replay[3]),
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
    .bm_in_data    (bm_in_data),
    .bm_in_valid   (bm_in_valid),
    .bm_out_data   (bm_out_data),
    .bm_out_valid  (bm_out_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

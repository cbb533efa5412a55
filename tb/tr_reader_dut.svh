// Partition under test on signals named after its ports; the includer declares clk_core and rst_n

  logic [SAMPLE_W*LANES-1:0]  fe_sample;
  logic                       fe_gate;
  logic [BEAT_W-1:0]          dl_data;
  logic                       dl_valid;
  logic                       dl_ready;
  logic                       dl_replay;
  logic                       prm_valid;
  logic [1:0]                 prm_beat;
  logic [31:0]                prm_data;
  logic                       st_clear;
  logic                       st_overflow;
  logic [7:0]                 st_drops;
  logic                       st_refused;
  logic                       st_replaying;
  logic [F_W-1:0]             st_freq;
  logic                       scan_en;
  logic [7:0]                 scan_in;
  logic [7:0]                 scan_out;

  tr_reader dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .fe_sample    (fe_sample),
    .fe_gate      (fe_gate),
    .dl_data      (dl_data),
    .dl_valid     (dl_valid),
    .dl_ready     (dl_ready),
    .dl_replay    (dl_replay),
    .prm_valid    (prm_valid),
    .prm_beat     (prm_beat),
    .prm_data     (prm_data),
    .st_clear     (st_clear),
    .st_overflow  (st_overflow),
    .st_drops     (st_drops),
    .st_refused   (st_refused),
    .st_replaying (st_replaying),
    .st_freq      (st_freq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

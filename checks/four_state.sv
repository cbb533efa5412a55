// Four-state check: no control output of the top or of a lone partition is unknown after reset
module four_state_tb;

  import tr_pkg::*;

  localparam int STREAMS = 4;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;

  // Half periods, counted as ps. The file sets no timescale, like the RTL.
  localparam int CORE_HALF = 345;
  localparam int BUF_HALF = 500;

  // Parameter entry for zone 3 of head 0: the reset defaults of the loop
  localparam logic [31:0] ENTRY [PRM_BEATS] = '{32'h0000_0040, 32'h0, 32'h0188_0010, 32'h0};

  // top ports
  logic                       clk_core = 0;
  logic                       clk_cfg = 0;
  logic                       clk_buf = 0;
  logic                       rst_core_n = 0;
  logic                       rst_cfg_n = 0;
  logic                       rst_buf_n = 0;
  logic [SAMPLE_W*LANES-1:0]  fe_sample [STREAMS];
  logic                       fe_gate [STREAMS];
  logic [BEAT_W-1:0]          dl_data [STREAMS];
  logic                       dl_valid [STREAMS];
  logic                       dl_ready [STREAMS];
  logic                       dl_replay [STREAMS];
  logic [11:0]                awaddr;
  logic                       awvalid;
  logic                       awready;
  logic [31:0]                wdata;
  logic                       wvalid;
  logic                       wready;
  logic [1:0]                 bresp;
  logic                       bvalid;
  logic [11:0]                araddr;
  logic                       arvalid;
  logic                       arready;
  logic [31:0]                rdata;
  logic [1:0]                 rresp;
  logic                       rvalid;
  logic [287:0]               bm_in_data;
  logic                       bm_in_valid;
  logic [287:0]               bm_out_data;
  logic                       bm_out_valid;
  logic [35:0]                top_scan_out;

  // lone partition ports
  logic                       rst_n = 0;
  logic [SAMPLE_W*LANES-1:0]  reader_sample;
  logic                       reader_gate;
  logic [BEAT_W-1:0]          reader_data;
  logic                       reader_valid;
  logic                       reader_ready;
  logic                       reader_replay;
  logic                       prm_valid;
  logic [1:0]                 prm_beat;
  logic [31:0]                prm_data;
  logic                       st_clear;
  logic                       st_overflow;
  logic [7:0]                 st_drops;
  logic                       st_refused;
  logic                       st_replaying;
  logic [F_W-1:0]             st_freq;
  logic [7:0]                 reader_scan_out;

  int errors;
  int cycle;
  bit checking;

  tr_top u_top (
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
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (4'hf),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'b1),
    .bm_in_data    (bm_in_data),
    .bm_in_valid   (bm_in_valid),
    .bm_out_data   (bm_out_data),
    .bm_out_valid  (bm_out_valid),
    .scan_en       (1'b0),
    .scan_in       (36'd0),
    .scan_out      (top_scan_out)
  );

  tr_reader u_reader (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .fe_sample    (reader_sample),
    .fe_gate      (reader_gate),
    .dl_data      (reader_data),
    .dl_valid     (reader_valid),
    .dl_ready     (reader_ready),
    .dl_replay    (reader_replay),
    .prm_valid    (prm_valid),
    .prm_beat     (prm_beat),
    .prm_data     (prm_data),
    .st_clear     (st_clear),
    .st_overflow  (st_overflow),
    .st_drops     (st_drops),
    .st_refused   (st_refused),
    .st_replaying (st_replaying),
    .st_freq      (st_freq),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (reader_scan_out)
  );

  // Clocks
  // clk_cfg toggles in the same step as every clk_core rise, so their rising edges stay aligned.
  always begin
    #(CORE_HALF);
    clk_core = 1;
    clk_cfg = !clk_cfg;
    #(CORE_HALF);
    clk_core = 0;
  end

  always #(BUF_HALF) clk_buf = !clk_buf;

  // Output checks
  task automatic expect_known(string name, logic [287:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $error("cycle %0d: %s is unknown", cycle, name);
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        expect_known($sformatf("dl_s%0d_valid", stream), dl_valid[stream]);
        if (dl_valid[stream] === 1'b1)
          expect_known($sformatf("dl_s%0d_data while valid", stream), dl_data[stream]);
      end
      expect_known("s_axi_awready", awready);
      expect_known("s_axi_wready", wready);
      expect_known("s_axi_bvalid", bvalid);
      expect_known("s_axi_arready", arready);
      expect_known("s_axi_rvalid", rvalid);
      if (bvalid === 1'b1)
        expect_known("s_axi_bresp while valid", bresp);
      if (rvalid === 1'b1)
        expect_known("s_axi_rresp and s_axi_rdata while valid", {rresp, rdata});
      expect_known("bm_out_valid", bm_out_valid);
      if (bm_out_valid === 1'b1)
        expect_known("bm_out_data while valid", bm_out_data);
      expect_known("top scan_out", top_scan_out);
      expect_known("partition dl_valid", reader_valid);
      if (reader_valid === 1'b1)
        expect_known("partition dl_data while valid", reader_data);
      expect_known("partition st_overflow", st_overflow);
      expect_known("partition st_drops", st_drops);
      expect_known("partition st_refused", st_refused);
      expect_known("partition st_replaying", st_replaying);
      expect_known("partition st_freq", st_freq);
      expect_known("partition scan_out", reader_scan_out);
    end
  end

  // AXI accesses
  // Valid and ready are sampled at the falling edge, so a transfer seen there
  // completes at the next rising edge.
  task automatic axi_write(logic [11:0] address, logic [31:0] value);
    bit address_taken;
    bit data_taken;
    @(negedge clk_cfg);
    awaddr = address;
    wdata = value;
    awvalid = 1;
    wvalid = 1;
    for (int wait_cycles = 0; wait_cycles < 64 && (awvalid || wvalid || bvalid !== 1'b1); wait_cycles++) begin
      address_taken = awvalid && awready === 1'b1;
      data_taken = wvalid && wready === 1'b1;
      @(negedge clk_cfg);
      if (address_taken)
        awvalid = 0;
      if (data_taken)
        wvalid = 0;
    end
    awvalid = 0;
    wvalid = 0;
  endtask

  task automatic axi_read(logic [11:0] address);
    bit address_taken;
    @(negedge clk_cfg);
    araddr = address;
    arvalid = 1;
    for (int wait_cycles = 0; wait_cycles < 64 && (arvalid || rvalid !== 1'b1); wait_cycles++) begin
      address_taken = arvalid && arready === 1'b1;
      @(negedge clk_cfg);
      if (address_taken)
        arvalid = 0;
    end
    arvalid = 0;
  endtask

  // Stimulus
  // Every input is known from time 0; samples, gates and ready are drawn at random.
  initial begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      fe_sample[stream] = '0;
      fe_gate[stream] = 0;
      dl_ready[stream] = 1;
      dl_replay[stream] = 0;
    end
    awaddr = '0;
    awvalid = 0;
    wdata = '0;
    wvalid = 0;
    araddr = '0;
    arvalid = 0;
    bm_in_data = '0;
    bm_in_valid = 0;
    reader_sample = '0;
    reader_gate = 0;
    reader_ready = 1;
    reader_replay = 0;
    prm_valid = 0;
    prm_beat = '0;
    prm_data = '0;
    st_clear = 0;

    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1;
    rst_cfg_n = 1;
    rst_buf_n = 1;
    rst_n = 1;
    checking = 1;

    fork
      begin
        axi_write(12'h010, 32'd3);
        for (int word = 0; word < PRM_BEATS; word++)
          axi_write(12'h020 + 12'(4 * word), ENTRY[word]);
        axi_write(12'h030, 32'd1);
        axi_write(12'h050, 32'd3);
        axi_read(12'h000);
        axi_read(12'h080);
      end
      begin
        for (int beat = 0; beat < PRM_BEATS; beat++) begin
          @(negedge clk_core);
          prm_valid = 1;
          prm_beat = beat[1:0];
          prm_data = ENTRY[beat];
        end
        @(negedge clk_core);
        prm_valid = 0;
      end
    join_none

    for (cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int stream = 0; stream < STREAMS; stream++) begin
        fe_sample[stream] = {$urandom, $urandom};
        fe_gate[stream] = (cycle % 160) >= 20 && (cycle % 160) < 120;
        dl_ready[stream] = $urandom_range(0, 3) != 0;
        dl_replay[stream] = cycle == 200 + 10 * stream;
      end
      reader_sample = {$urandom, $urandom};
      reader_gate = (cycle % 160) >= 20 && (cycle % 160) < 120;
      reader_ready = $urandom_range(0, 3) != 0;
      reader_replay = cycle == 210;
      st_clear = cycle == 300;
      bm_in_data = {9{$urandom}};
      bm_in_valid = $urandom_range(0, 1);
    end

    if (errors)
      $fatal(1, "four_state: %0d unknown output values after reset", errors);
    $display("four_state: PASS, no control output unknown in %0d cycles after reset", RUN_CYCLES);
    $finish;
  end

endmodule

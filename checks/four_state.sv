// Four-state check: no control output of the top or of a lone partition is unknown after reset
module four_state_tb;

  import tr_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;

  // Half periods, counted as ps. The file sets no timescale, like the RTL.
  localparam int CORE_HALF = 345;
  localparam int BUF_HALF = 500;

  // Parameter entry for zone 3 of head 0: the reset defaults of the loop
  localparam logic [31:0] ENTRY [PRM_BEATS] = '{32'h0000_0040, 32'h0, 32'h0188_0010, 32'h0};

  // top, with the master's write strobes and response readies held high
  logic clk_core = 0;
  logic clk_cfg = 0;
  logic clk_buf = 0;
  logic rst_core_n = 0;
  logic rst_cfg_n = 0;
  logic rst_buf_n = 0;
  `include "tr_top_dut.svh"

  assign s_axi_wstrb = 4'hf;
  assign s_axi_bready = 1'b1;
  assign s_axi_rready = 1'b1;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // Lone partition on the same clock, with a reset of its own. Its signals
  // share their names with the top's, so they stand in a block of their own.
  logic rst_n = 0;

  if (1) begin : reader
    `include "tr_reader_dut.svh"

    assign scan_en = 1'b0;
    assign scan_in = '0;
  end

  int errors;
  int cycle;
  bit checking;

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
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready", s_axi_wready);
      expect_known("s_axi_bvalid", s_axi_bvalid);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_rvalid", s_axi_rvalid);
      if (s_axi_bvalid === 1'b1)
        expect_known("s_axi_bresp while valid", s_axi_bresp);
      if (s_axi_rvalid === 1'b1)
        expect_known("s_axi_rresp and s_axi_rdata while valid", {s_axi_rresp, s_axi_rdata});
      expect_known("bm_out_valid", bm_out_valid);
      if (bm_out_valid === 1'b1)
        expect_known("bm_out_data while valid", bm_out_data);
`ifndef SCAN_STITCHED
      // In the routed netlists scan_out is the last flop of each chain, a data register
      // that may have no reset, so it is judged in the RTL alone.
      expect_known("top scan_out", scan_out);
`endif
      expect_known("partition dl_valid", reader.dl_valid);
      if (reader.dl_valid === 1'b1)
        expect_known("partition dl_data while valid", reader.dl_data);
      expect_known("partition st_overflow", reader.st_overflow);
      expect_known("partition st_drops", reader.st_drops);
      expect_known("partition st_refused", reader.st_refused);
      expect_known("partition st_replaying", reader.st_replaying);
      expect_known("partition st_freq", reader.st_freq);
`ifndef SCAN_STITCHED
      expect_known("partition scan_out", reader.scan_out);
`endif
    end
  end

  // AXI accesses
  // Valid and ready are sampled at the falling edge, so a transfer seen there
  // completes at the next rising edge.
  task automatic axi_write(logic [11:0] address, logic [31:0] value);
    bit address_taken;
    bit data_taken;
    @(negedge clk_cfg);
    s_axi_awaddr = address;
    s_axi_wdata = value;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    for (int wait_cycles = 0; wait_cycles < 64 && (s_axi_awvalid || s_axi_wvalid || s_axi_bvalid !== 1'b1);
         wait_cycles++) begin
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge clk_cfg);
      if (address_taken)
        s_axi_awvalid = 0;
      if (data_taken)
        s_axi_wvalid = 0;
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
  endtask

  task automatic axi_read(logic [11:0] address);
    bit address_taken;
    @(negedge clk_cfg);
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    for (int wait_cycles = 0; wait_cycles < 64 && (s_axi_arvalid || s_axi_rvalid !== 1'b1);
         wait_cycles++) begin
      address_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      @(negedge clk_cfg);
      if (address_taken)
        s_axi_arvalid = 0;
    end
    s_axi_arvalid = 0;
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
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wvalid = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    bm_in_data = '0;
    bm_in_valid = 0;
    reader.fe_sample = '0;
    reader.fe_gate = 0;
    reader.dl_ready = 1;
    reader.dl_replay = 0;
    reader.prm_valid = 0;
    reader.prm_beat = '0;
    reader.prm_data = '0;
    reader.st_clear = 0;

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
          reader.prm_valid = 1;
          reader.prm_beat = beat[1:0];
          reader.prm_data = ENTRY[beat];
        end
        @(negedge clk_core);
        reader.prm_valid = 0;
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
      reader.fe_sample = {$urandom, $urandom};
      reader.fe_gate = (cycle % 160) >= 20 && (cycle % 160) < 120;
      reader.dl_ready = $urandom_range(0, 3) != 0;
      reader.dl_replay = cycle == 210;
      reader.st_clear = cycle == 300;
      bm_in_data = {9{$urandom}};
      bm_in_valid = $urandom_range(0, 1);
    end

    if (errors)
      $fatal(1, "four_state: %0d unknown output values after reset", errors);
    $display("four_state: PASS, no control output unknown in %0d cycles after reset", RUN_CYCLES);
    $finish;
  end

endmodule

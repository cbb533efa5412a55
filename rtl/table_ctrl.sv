// Parameter table of 256 entries and the zone loads to the readers
//
// The table is two banks of two 128x64 macros, one bank per head, and at most one
// access starts per cycle, in the order zone load head 0, zone load head 1, table
// write, table read. A zone load reads its entry once and sends it to both readers
// of the head as four 32-bit beats in consecutive cycles, straight from the macro's
// output, so its bank takes no other access until the last beat is taken. Table
// accesses wait while a zone load is pending, which keeps them behind every zone
// load that arrived first.
module table_ctrl
  import tr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // requests
  input  logic [1:0]            zone_load,
  input  logic [ZONE_W-1:0]     zone_value,
  input  logic                  table_cmd,
  input  logic                  table_write,
  input  logic                  table_read,
  input  logic                  cancel,
  output logic                  work_done,

  // staged entry
  input  logic [7:0]            tbl_index,
  input  logic [ENTRY_BITS-1:0] tbl_wdata,
  output logic [ENTRY_BITS-1:0] tbl_rdata,

  // status
  output logic                  table_busy,

  // parameter ports, one per head
  output logic [1:0]            prm_valid,
  output logic [3:0]            prm_beat,
  output logic [63:0]           prm_data
);

  localparam int HEADS = 2;
  localparam int HALF = ENTRY_BITS / 2;

  // pending work
  logic [HEADS-1:0]   zone_pending_q;
  logic [ZONE_W-1:0]  zone_index_q [HEADS];
  logic [PRM_BEATS:0] load_q [HEADS];
  logic               write_pending_q;
  logic               read_pending_q;
  logic               active_q;
  logic [HEADS-1:0]   zone_owed_q;
  logic               done_q;
  logic               busy_q;

  // accesses in flight
  logic               write_flight_q;
  logic               read_flight_q;
  logic               read_capture_q;
  logic               flight_bank_q;
  logic               capture_bank_q;

  // macro inputs
  logic [HEADS-1:0]   mem_ce_q;
  logic               mem_we_q;
  logic [ZONE_W-1:0]  mem_addr_q;
  logic [ENTRY_BITS-1:0] mem_wdata_q;
  logic [ENTRY_BITS-1:0] mem_rdata [HEADS];

  // outputs
  logic [ENTRY_BITS-1:0] rdata_q;
  logic [HEADS-1:0]   prm_valid_q;
  logic [1:0]         prm_beat_q [HEADS];
  logic [31:0]        prm_data_q [HEADS];

  logic [HEADS-1:0]   bank_busy;
  logic [HEADS-1:0]   load_idle;
  logic [31:0]        load_word [HEADS];
  logic [HEADS-1:0]   start_zone;
  logic               table_bank;
  logic               table_free;
  logic               start_write;
  logic               start_read;
  logic               finishing;
  logic               zone_finishing;

  // arbitration
  for (genvar head = 0; head < HEADS; head++) begin : g_busy
    assign load_idle[head] = (load_q[head] == '0);
    assign bank_busy[head] = |load_q[head][2:0];
  end

  assign start_zone[0] = zone_pending_q[0] & load_idle[0] & ~cancel;
  assign start_zone[1] = zone_pending_q[1] & load_idle[1] & ~cancel & ~start_zone[0];
  assign table_bank = tbl_index[ZONE_W];
  assign table_free = ~|zone_pending_q & ~bank_busy[table_bank] & ~cancel;
  assign start_write = write_pending_q & table_free;
  assign start_read = read_pending_q & ~write_pending_q & table_free;
  assign finishing = active_q & ~write_pending_q & ~read_pending_q & ~write_flight_q & ~read_flight_q & ~read_capture_q;
  assign zone_finishing = (zone_owed_q[0] & load_q[0][PRM_BEATS]) | (zone_owed_q[1] & load_q[1][PRM_BEATS]);

  // Zone loads. load_q is one-hot by cycle: bit 0 while the macro reads, bits 1 to
  // 4 while beats 0 to 3 are taken from its output.
  always_ff @(posedge clk) begin
    for (int head = 0; head < HEADS; head++) begin
      if (!rst_n) begin
        zone_pending_q[head] <= 1'b0;
        load_q[head] <= '0;
      end else begin
        zone_pending_q[head] <= zone_load[head] | (zone_pending_q[head] & ~start_zone[head] & ~cancel);
        load_q[head] <= {load_q[head][PRM_BEATS-1:0], start_zone[head]};
      end
      if (zone_load[head]) begin
        zone_index_q[head] <= zone_value;
      end
    end
  end

  // Commands. Only one is open at a time, because the configuration side waits
  // for its acknowledge. A zone load that started before a cancel still sends its
  // beats but owes no acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      write_pending_q <= 1'b0;
      read_pending_q <= 1'b0;
      active_q <= 1'b0;
      zone_owed_q <= '0;
      done_q <= 1'b0;
    end else if (table_cmd) begin
      write_pending_q <= table_write;
      read_pending_q <= table_read;
      active_q <= 1'b1;
      done_q <= 1'b0;
    end else if (|zone_load) begin
      zone_owed_q <= zone_load;
      done_q <= 1'b0;
    end else begin
      if (start_write) begin
        write_pending_q <= 1'b0;
      end
      if (start_read) begin
        read_pending_q <= 1'b0;
      end
      done_q <= finishing | zone_finishing;
      if (finishing) begin
        active_q <= 1'b0;
      end
      if (zone_finishing) begin
        zone_owed_q <= '0;
      end
    end
  end

  // status level for the configuration side, from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= active_q | (|zone_pending_q) | ~&load_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_flight_q <= 1'b0;
      read_flight_q <= 1'b0;
      read_capture_q <= 1'b0;
    end else begin
      write_flight_q <= start_write;
      read_flight_q <= start_read;
      read_capture_q <= read_flight_q;
    end
  end

  always_ff @(posedge clk) begin
    flight_bank_q <= table_bank;
    capture_bank_q <= flight_bank_q;
  end

  // macro inputs, registered beside the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce_q <= '0;
      mem_we_q <= 1'b0;
    end else begin
      mem_ce_q[0] <= start_zone[0] | ((start_write | start_read) & ~table_bank);
      mem_ce_q[1] <= start_zone[1] | ((start_write | start_read) & table_bank);
      mem_we_q <= start_write;
    end
  end

  // The data register loads while a write is pending, not at its start, which
  // keeps the cancel input off its 128 enables. Only ce and we carry the start.
  always_ff @(posedge clk) begin
    mem_addr_q <= start_zone[0] ? zone_index_q[0] : start_zone[1] ? zone_index_q[1] : tbl_index[ZONE_W-1:0];
    if (write_pending_q) begin
      mem_wdata_q <= tbl_wdata;
    end
  end

  // Each macro's clock runs only in the cycles that access its bank, and never in
  // scan shift, since the macros draw power at every clock edge whether enabled or not.
  logic [3:0] macro_clk;

  for (genvar m = 0; m < 4; m++) begin : g_clock
    clock_gate u_gate (
      .clk         (clk),
      .enable      (mem_ce_q[m / 2] & ~scan_en),
      .test_enable (1'b0),
      .gclk        (macro_clk[m])
    );
  end

  sram_128x64 u_bank0_lo (
    .clk   (macro_clk[0]),
    .ce    (mem_ce_q[0]),
    .we    (mem_we_q),
    .addr  (mem_addr_q),
    .wdata (mem_wdata_q[HALF-1:0]),
    .rdata (mem_rdata[0][HALF-1:0])
  );

  sram_128x64 u_bank0_hi (
    .clk   (macro_clk[1]),
    .ce    (mem_ce_q[0]),
    .we    (mem_we_q),
    .addr  (mem_addr_q),
    .wdata (mem_wdata_q[ENTRY_BITS-1:HALF]),
    .rdata (mem_rdata[0][ENTRY_BITS-1:HALF])
  );

  sram_128x64 u_bank1_lo (
    .clk   (macro_clk[2]),
    .ce    (mem_ce_q[1]),
    .we    (mem_we_q),
    .addr  (mem_addr_q),
    .wdata (mem_wdata_q[HALF-1:0]),
    .rdata (mem_rdata[1][HALF-1:0])
  );

  sram_128x64 u_bank1_hi (
    .clk   (macro_clk[3]),
    .ce    (mem_ce_q[1]),
    .we    (mem_we_q),
    .addr  (mem_addr_q),
    .wdata (mem_wdata_q[ENTRY_BITS-1:HALF]),
    .rdata (mem_rdata[1][ENTRY_BITS-1:HALF])
  );

  // read data for the configuration side
  always_ff @(posedge clk) begin
    if (read_capture_q) begin
      rdata_q <= mem_rdata[capture_bank_q];
    end
  end

  // parameter beats
  always_comb begin
    for (int head = 0; head < HEADS; head++) begin
      load_word[head] = '0;
      for (int beat = 0; beat < PRM_BEATS; beat++) begin
        load_word[head] = load_word[head] | ({32{load_q[head][beat+1]}} & mem_rdata[head][32*beat +: 32]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int head = 0; head < HEADS; head++) begin
      if (!rst_n) begin
        prm_valid_q[head] <= 1'b0;
      end else begin
        prm_valid_q[head] <= |load_q[head][PRM_BEATS:1];
      end
      if (|load_q[head][PRM_BEATS:1]) begin
        prm_beat_q[head] <= {load_q[head][3] | load_q[head][4], load_q[head][2] | load_q[head][4]};
        prm_data_q[head] <= load_word[head];
      end
    end
  end

  assign work_done = done_q;
  assign tbl_rdata = rdata_q;
  assign table_busy = busy_q;

  for (genvar head = 0; head < HEADS; head++) begin : g_ports
    assign prm_valid[head] = prm_valid_q[head];
    assign prm_beat[2*head +: 2] = prm_beat_q[head];
    assign prm_data[32*head +: 32] = prm_data_q[head];
  end

endmodule

// AXI4-Lite slave and configuration registers on clk_cfg
//
// Each channel takes one transaction at a time and raises its ready only while
// idle. Plain registers are written at once, while TBL_CMD, ZONE_H0, ZONE_H1 and
// ST_CLEAR become a request to the core whose write response waits for the
// core's acknowledge (SLVERR if the core is or goes into reset first). Reads
// return the core's status levels as they stand.
module axi_slave
  import tr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Address bits 1 and 0 are ignored: every register is a whole word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            s_axi_awaddr,
  input  logic [11:0]            s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */

  // write channels
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,

  // read channels
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  // requests to the core
  output logic                   cmd_issue,
  output logic [3:0]             cmd_kind,
  output logic [ZONE_W-1:0]      cmd_data,
  input  logic                   core_up,
  input  logic                   cmd_acked,

  // table staging
  output logic [7:0]             tbl_index,
  output logic [ENTRY_BITS-1:0]  tbl_wdata,
  input  logic [ENTRY_BITS-1:0]  tbl_rdata,

  // core status
  input  logic                   table_busy,
  input  logic [STREAMS-1:0]     st_overflow,
  input  logic [STREAMS-1:0]     st_refused,
  input  logic [STREAMS-1:0]     st_replaying,
  input  logic [8*STREAMS-1:0]   st_drops,
  input  logic [F_W*STREAMS-1:0] st_freq,
  input  logic [8*STREAMS-1:0]   st_replays
);

  // register map (byte addresses)
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL_STATUS = 12'h004;
  localparam logic [11:0] ADDR_TBL_INDEX = 12'h010;
  localparam logic [11:0] ADDR_TBL_WDATA = 12'h020;
  localparam logic [11:0] ADDR_TBL_CMD = 12'h030;
  localparam logic [11:0] ADDR_TBL_RDATA = 12'h040;
  localparam logic [11:0] ADDR_ZONE_H0 = 12'h050;
  localparam logic [11:0] ADDR_ZONE_H1 = 12'h054;
  localparam logic [11:0] ADDR_STATUS = 12'h080;
  localparam logic [11:0] ADDR_FREQ = 12'h084;
  localparam logic [11:0] ADDR_ST_CLEAR = 12'h0C0;
  localparam logic [11:0] ADDR_ST_ALL = 12'h0C4;

  // ID: bits [31:16] 'GT', [15:8] the layout revision (1 from release 1.3), [7:0] LANES
  localparam logic [7:0] LAYOUT_REVISION = 8'd1;
  localparam logic [31:0] ID_VALUE = 32'h4754_0000 | {16'd0, LAYOUT_REVISION, 8'd0} | 32'(LANES);
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int WORDS_PER_ENTRY = ENTRY_BITS / 32;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_WAIT,
    WRITE_RESPOND
  } write_state_t;

  // write channel state
  write_state_t write_state_q;
  logic         awready_q;
  logic         wready_q;
  logic         aw_held_q;
  logic         w_held_q;
  logic [11:0]  waddr_q;
  logic [31:0]  wdata_q;
  logic [3:0]   wstrb_q;
  logic         bvalid_q;
  logic [1:0]   bresp_q;

  // read channel state
  logic         arready_q;
  logic         ar_held_q;
  logic [11:0]  raddr_q;
  logic         rvalid_q;
  logic [31:0]  rdata_q;
  logic [1:0]   rresp_q;

  // registers
  logic [7:0]   index_q;
  logic [31:0]  wdata_word_q [WORDS_PER_ENTRY];
  logic [31:0]  rdata_word_q [WORDS_PER_ENTRY];
  logic [ZONE_W-1:0] zone_q [2];
  logic [1:0]   zone_wait_q;

  logic         aw_fire;
  logic         w_fire;
  logic         execute;
  logic         is_local;
  logic         is_command;
  logic [3:0]   command_kind;
  logic         issue;
  logic         complete;
  logic         write_refused;
  logic [31:0]  read_value;
  logic         read_mapped;

  assign aw_fire = s_axi_awvalid & awready_q;
  assign w_fire = s_axi_wvalid & wready_q;

  // Write decode. TBL_CMD and ST_CLEAR with no bit set are plain writes that do
  // nothing, so they need no core.
  always_comb begin
    is_local = 1'b0;
    command_kind = '0;
    if (waddr_q == ADDR_TBL_INDEX) begin
      is_local = 1'b1;
    end
    for (int word = 0; word < WORDS_PER_ENTRY; word++) begin
      if (waddr_q == ADDR_TBL_WDATA + 12'(4 * word)) begin
        is_local = 1'b1;
      end
    end
    command_kind[0] = (waddr_q == ADDR_TBL_CMD) && (wdata_q[1:0] != '0);
    command_kind[1] = (waddr_q == ADDR_ZONE_H0);
    command_kind[2] = (waddr_q == ADDR_ZONE_H1);
    command_kind[3] = (waddr_q == ADDR_ST_CLEAR) && (wdata_q[STREAMS-1:0] != '0);
    if ((waddr_q == ADDR_TBL_CMD) || (waddr_q == ADDR_ST_CLEAR)) begin
      is_local = ~|command_kind;
    end
    is_command = |command_kind;
  end

  assign execute = aw_held_q & w_held_q & (write_state_q == WRITE_IDLE);
  assign issue = execute & is_command & (wstrb_q != '0) & core_up;
  assign complete = (write_state_q == WRITE_WAIT) & core_up & cmd_acked;

  // Unmapped, or a command that finds the core in reset. A write with no strobe
  // to a mapped register does nothing and is OKAY.
  assign write_refused = ~(is_local | is_command) | (is_command & (wstrb_q != '0));

  // address and data capture
  always_ff @(posedge clk) begin
    if (aw_fire) begin
      waddr_q <= {s_axi_awaddr[11:2], 2'b00};
    end
    if (w_fire) begin
      wdata_q <= s_axi_wdata;
      wstrb_q <= s_axi_wstrb;
    end
  end

  // write handshakes and response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state_q <= WRITE_IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      if (aw_fire) begin
        awready_q <= 1'b0;
        aw_held_q <= 1'b1;
      end else if ((write_state_q == WRITE_IDLE) && !aw_held_q) begin
        awready_q <= 1'b1;
      end

      if (w_fire) begin
        wready_q <= 1'b0;
        w_held_q <= 1'b1;
      end else if ((write_state_q == WRITE_IDLE) && !w_held_q) begin
        wready_q <= 1'b1;
      end

      case (write_state_q)
        WRITE_IDLE: begin
          if (issue) begin
            write_state_q <= WRITE_WAIT;
          end else if (execute) begin
            write_state_q <= WRITE_RESPOND;
            bvalid_q <= 1'b1;
            bresp_q <= write_refused ? RESP_SLVERR : RESP_OKAY;
          end
        end
        WRITE_WAIT: begin
          if (!core_up) begin
            write_state_q <= WRITE_RESPOND;
            bvalid_q <= 1'b1;
            bresp_q <= RESP_SLVERR;
          end else if (cmd_acked) begin
            write_state_q <= WRITE_RESPOND;
            bvalid_q <= 1'b1;
            bresp_q <= RESP_OKAY;
          end
        end
        default: begin
          if (s_axi_bready) begin
            write_state_q <= WRITE_IDLE;
            bvalid_q <= 1'b0;
            aw_held_q <= 1'b0;
            w_held_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Plain registers are written when the write executes, zone readback and read
  // data when the core acknowledges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_q <= '0;
      for (int word = 0; word < WORDS_PER_ENTRY; word++) begin
        wdata_word_q[word] <= '0;
        rdata_word_q[word] <= '0;
      end
      zone_q[0] <= '0;
      zone_q[1] <= '0;
    end else begin
      if (execute && is_local && (wstrb_q != '0)) begin
        if (waddr_q == ADDR_TBL_INDEX) begin
          index_q <= wdata_q[7:0];
        end
        for (int word = 0; word < WORDS_PER_ENTRY; word++) begin
          if (waddr_q == ADDR_TBL_WDATA + 12'(4 * word)) begin
            wdata_word_q[word] <= wdata_q;
          end
        end
      end
      if (complete && command_kind[0] && wdata_q[1]) begin
        for (int word = 0; word < WORDS_PER_ENTRY; word++) begin
          rdata_word_q[word] <= tbl_rdata[32*word +: 32];
        end
      end
      if (complete && command_kind[1]) begin
        zone_q[0] <= wdata_q[ZONE_W-1:0];
      end
      if (complete && command_kind[2]) begin
        zone_q[1] <= wdata_q[ZONE_W-1:0];
      end
    end
  end

  // a zone write from its issue to its response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zone_wait_q <= '0;
    end else if (issue) begin
      zone_wait_q <= command_kind[2:1];
    end else if (write_state_q != WRITE_WAIT) begin
      zone_wait_q <= '0;
    end else if (!core_up || cmd_acked) begin
      zone_wait_q <= '0;
    end
  end

  assign s_axi_awready = awready_q;
  assign s_axi_wready = wready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;

  assign cmd_issue = issue;
  assign cmd_kind = command_kind;
  assign cmd_data = wdata_q[ZONE_W-1:0];

  assign tbl_index = index_q;
  always_comb begin
    for (int word = 0; word < WORDS_PER_ENTRY; word++) begin
      tbl_wdata[32*word +: 32] = wdata_word_q[word];
    end
  end

  // read decode
  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (raddr_q)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL_STATUS: read_value = {28'd0, zone_wait_q, table_busy, core_up};
      ADDR_TBL_INDEX: read_value = {24'd0, index_q};
      ADDR_ZONE_H0: read_value = 32'(zone_q[0]);
      ADDR_ZONE_H1: read_value = 32'(zone_q[1]);
      // ST_ALL: each stream's overflow or refused in bits [3:0], replaying in [7:4]
      ADDR_ST_ALL: read_value = {24'd0, st_replaying, st_overflow | st_refused};
      default: read_mapped = 1'b0;
    endcase
    for (int word = 0; word < WORDS_PER_ENTRY; word++) begin
      if (raddr_q == ADDR_TBL_WDATA + 12'(4 * word)) begin
        read_value = wdata_word_q[word];
        read_mapped = 1'b1;
      end
      if (raddr_q == ADDR_TBL_RDATA + 12'(4 * word)) begin
        read_value = rdata_word_q[word];
        read_mapped = 1'b1;
      end
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (raddr_q == ADDR_STATUS + 12'(16 * stream)) begin
        read_value = {8'd0, st_replays[8*stream +: 8], st_drops[8*stream +: 8], 5'd0,
                      st_replaying[stream], st_refused[stream], st_overflow[stream]};
        read_mapped = 1'b1;
      end
      if (raddr_q == ADDR_FREQ + 12'(16 * stream)) begin
        read_value = 32'(st_freq[F_W*stream +: F_W]);
        read_mapped = 1'b1;
      end
    end
  end

  // read handshakes
  always_ff @(posedge clk) begin
    if (s_axi_arvalid && arready_q) begin
      raddr_q <= {s_axi_araddr[11:2], 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      ar_held_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
      rdata_q <= '0;
    end else begin
      ar_held_q <= s_axi_arvalid & arready_q;
      if (s_axi_arvalid && arready_q) begin
        arready_q <= 1'b0;
      end else if (!ar_held_q && !rvalid_q) begin
        arready_q <= 1'b1;
      end

      if (ar_held_q) begin
        rvalid_q <= 1'b1;
        rdata_q <= read_mapped ? read_value : '0;
        rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign s_axi_arready = arready_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = rresp_q;

endmodule

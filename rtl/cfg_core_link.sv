// Command handshake from clk_cfg to clk_core
//
// A request toggles req_q with its kind and data held beside it, and the core
// toggles ack_q back when the work is done. The clocks are related and timed, so
// these levels cross directly. Each side also sends its in-reset level, and while
// either is set both toggles are held at 0 and no request is taken, so a reset of
// one side alone can neither lose a toggle nor invent one.
module cfg_core_link
  import tr_pkg::*;
(
  // configuration side
  input  logic               clk_cfg,
  input  logic               cfg_rst_n,
  input  logic               issue,
  input  logic [3:0]         issue_kind,    // one-hot: table, zone head 0, zone head 1, status clear
  input  logic [ZONE_W-1:0]  issue_data,
  output logic               core_up,
  output logic               acked,

  // core side
  input  logic               clk_core,
  input  logic               core_rst_n,
  output logic               cancel,
  output logic [1:0]         zone_load,
  output logic [ZONE_W-1:0]  zone_value,
  output logic               table_cmd,
  output logic               table_write,
  output logic               table_read,
  input  logic               work_done,
  output logic [STREAMS-1:0] status_clear
);

  // configuration side
  logic        cfg_down_q;
  logic        req_q;
  logic [3:0]  kind_q;
  logic [ZONE_W-1:0] data_q;

  // core side
  logic                core_reset_seen_q;
  logic                core_down_q;
  logic                ack_q;
  logic                busy_q;
  logic                quick_q;
  logic [1:0]          zone_load_q;
  logic [ZONE_W-1:0]   zone_value_q;
  logic                table_cmd_q;
  logic                table_write_q;
  logic                table_read_q;
  logic [STREAMS-1:0]  status_clear_q;

  logic blocked;
  logic accept;
  logic finish;

  // In reset and in the first cycle after it, because that cycle still runs on
  // reset values.
  always_ff @(posedge clk_cfg) begin
    cfg_down_q <= ~cfg_rst_n;
  end

  // request toggle
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      req_q <= 1'b0;
      kind_q <= '0;
    end else if (!core_up) begin
      req_q <= 1'b0;
    end else if (issue) begin
      req_q <= ~req_q;
      kind_q <= issue_kind;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (issue) begin
      data_q <= issue_data;
    end
  end

  assign core_up = ~core_down_q;
  assign acked = (req_q == ack_q);

  // Held one cycle past the core's reset: the configuration side samples every
  // second core edge, and a reset of one core cycle must still reach it.
  always_ff @(posedge clk_core) begin
    core_reset_seen_q <= ~core_rst_n;
    core_down_q <= ~core_rst_n | core_reset_seen_q;
  end

  // accept and acknowledge
  assign blocked = core_down_q | cfg_down_q;
  assign accept = ~blocked & ~busy_q & (req_q != ack_q);
  assign finish = busy_q & (quick_q | work_done);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || blocked) begin
      ack_q <= 1'b0;
      busy_q <= 1'b0;
      quick_q <= 1'b0;
    end else if (accept) begin
      busy_q <= 1'b1;
      quick_q <= kind_q[3];
    end else if (finish) begin
      ack_q <= ~ack_q;
      busy_q <= 1'b0;
    end
  end

  // dispatch, one cycle after the accept
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      zone_load_q <= '0;
      table_cmd_q <= 1'b0;
      status_clear_q <= '0;
    end else begin
      zone_load_q <= {2{accept}} & kind_q[2:1];
      table_cmd_q <= accept & kind_q[0];
      status_clear_q <= {STREAMS{accept & kind_q[3]}} & data_q[STREAMS-1:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept) begin
      zone_value_q <= data_q;
      table_write_q <= data_q[0];
      table_read_q <= data_q[1];
    end
  end

  assign cancel = cfg_down_q;
  assign zone_load = zone_load_q;
  assign zone_value = zone_value_q;
  assign table_cmd = table_cmd_q;
  assign table_write = table_write_q;
  assign table_read = table_read_q;
  assign status_clear = status_clear_q;

  // handshake checks, simulation only
`ifndef SYNTHESIS
  a_request_held: assert property (@(posedge clk_cfg)
                                   (req_q != ack_q) && cfg_rst_n && core_up |=> $stable({req_q, kind_q, data_q}))
    else $error("request to the core changed or withdrawn before its acknowledge");
  a_ack_answers: assert property (@(posedge clk_core)
                                  (req_q == ack_q) && core_rst_n && !blocked |=> $stable(ack_q))
    else $error("core acknowledge toggled with no request waiting");
`endif

endmodule

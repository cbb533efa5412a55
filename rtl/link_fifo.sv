// Link FIFO of sixteen beats with the head register on dl_data
//
// The places hold the beats in order, the oldest in place 0, so the head register
// only ever loads place 0 or place 1, and a pop shifts every held place down by one.
// The head's beat keeps place 0 until it is taken, and a beat pushed while all
// sixteen places are held is dropped whole and counted. dl_ready comes straight from
// the pin and only steers the head register and the shift.
module link_fifo
  import tr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              push,
  input  logic [BEAT_W-1:0] push_beat,
  output logic [BEAT_W-1:0] dl_data,
  output logic              dl_valid,
  input  logic              dl_ready,
  input  logic              st_clear,
  output logic              st_overflow,
  output logic [7:0]        st_drops
);

  logic [BEAT_W-1:0]     store [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] held_q;
  logic [BEAT_W-1:0]     head_data_q;
  logic                  head_valid_q;
  logic                  overflow_q;
  logic [7:0]            drops_q;

  logic                  full;
  logic                  write;
  logic                  drop;
  logic                  pop;
  logic                  waiting;
  logic                  load;
  logic [FIFO_DEPTH-1:0] last;
  logic [FIFO_DEPTH-1:0] next;
  logic [7:0]            drops_base;
  logic [BEAT_W-1:0]     head_next;
  logic                  head_take;
  logic                  head_gclk;

  // Place k is held while held_q[k] is 1, places 0 up, so the decodes of the clock
  // gates' enables take two register bits each and no count.
  assign full = held_q[FIFO_DEPTH-1];
  assign write = push & ~full;
  assign drop = push & full;

  // read side
  assign pop = head_valid_q & dl_ready;
  assign waiting = head_valid_q ? held_q[1] : held_q[0];
  assign load = waiting & (~head_valid_q | dl_ready);

  // the last held place, and the first free one
  assign last = held_q & ~(held_q >> 1);
  assign next = ~held_q & {held_q[FIFO_DEPTH-2:0], 1'b1};

  // places, one clock gate each
  // A pushed beat goes behind the held ones, one place lower when a pop shifts them.
  for (genvar place = 0; place < FIFO_DEPTH; place++) begin : g_place
    logic [BEAT_W-1:0] beat_q;
    logic              take_push;
    logic              enable;
    logic              gclk;

    assign take_push = write & (pop ? last[place] : next[place]);
    assign enable = take_push | (pop & held_q[place]);

    clock_gate u_store_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    if (place == FIFO_DEPTH - 1) begin : g_last
      always_ff @(posedge gclk) begin
        beat_q <= push_beat;
      end
    end else begin : g_inner
      always_ff @(posedge gclk) begin
        beat_q <= take_push ? push_beat : store[place + 1];
      end
    end

    assign store[place] = beat_q;
  end

  // held places
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else if (write & ~pop) begin
      held_q <= {held_q[FIFO_DEPTH-2:0], 1'b1};
    end else if (pop & ~write) begin
      held_q <= held_q >> 1;
    end
  end

  // Head register. Its next value comes from flops alone and dl_ready only opens
  // its clock gate, so the pin does not fan out to all 112 data selects.
  assign head_next = !rst_n ? '0 : !waiting ? head_data_q : head_valid_q ? store[1] : store[0];
  assign head_take = !rst_n | ~head_valid_q | dl_ready;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .gclk        (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head_data_q <= head_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= load | (head_valid_q & ~dl_ready);
    end
  end

  assign dl_data = head_data_q;
  assign dl_valid = head_valid_q;

  // drop status
  // A drop in the cycle of st_clear is counted after the clear.
  assign drops_base = st_clear ? 8'd0 : drops_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
      drops_q <= '0;
    end else begin
      overflow_q <= (overflow_q & ~st_clear) | drop;
      drops_q <= drops_base + 8'(drop & (drops_base != 8'hFF));
    end
  end

  assign st_overflow = overflow_q;
  assign st_drops = drops_q;

endmodule

// Link FIFO of sixteen beats with the head register on dl_data
//
// The places hold the beats in order, the oldest in place 0, so the head register
// only ever loads place 0 or place 1, and a pop shifts every held place down by one.
// The head's beat keeps place 0 until it is taken, and a beat pushed while all
// sixteen places are held is dropped whole and counted. dl_ready comes straight from
// the pin and only steers the clock gates and the count, not the data selects.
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

  localparam int COUNT_W = $clog2(FIFO_DEPTH + 1);
  localparam logic [COUNT_W-1:0] FULL_COUNT = COUNT_W'(FIFO_DEPTH);

  logic [BEAT_W-1:0]  store [FIFO_DEPTH];
  logic [COUNT_W-1:0] count_q;
  logic [BEAT_W-1:0]  head_data_q;
  logic               head_valid_q;
  logic               overflow_q;
  logic [7:0]         drops_q;

  logic               full;
  logic               write;
  logic               drop;
  logic               pop;
  logic               waiting;
  logic               load;
  logic [7:0]         drops_base;
  logic [BEAT_W-1:0]  head_next;
  logic               head_take;
  logic               head_gclk;

  // write side
  assign full = (count_q == FULL_COUNT);
  assign write = push & ~full;
  assign drop = push & full;

  // read side
  assign pop = head_valid_q & dl_ready;
  assign waiting = (count_q != COUNT_W'(head_valid_q));
  assign load = waiting & (~head_valid_q | dl_ready);

  // places, one clock gate each
  for (genvar place = 0; place < FIFO_DEPTH; place++) begin : g_place
    logic [BEAT_W-1:0] beat_q;
    logic              held;
    logic              at_count;
    logic              from_push;
    logic              enable;
    logic              gclk;

    assign held = (COUNT_W'(place) < count_q);
    assign at_count = (COUNT_W'(place) == count_q);
    // A pushed beat goes behind the held ones. With a pop every held place shifts down
    // and the pushed beat goes into the last held place; without one it goes into the
    // first free place. Both enables come from flops and push alone, and dl_ready,
    // which reaches the gates late, only picks one.
    assign enable = (dl_ready & head_valid_q) ? held : (write & at_count);
    // The data select needs no dl_ready: a place at or above the last held one loads
    // the pushed beat, which is the beat due there when it is written and is never
    // read when it is not, and every place below it shifts.
    assign from_push = (COUNT_W'(place + 1) >= count_q);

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
        beat_q <= from_push ? push_beat : store[place + 1];
      end
    end

    assign store[place] = beat_q;
  end

  // count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + COUNT_W'(write) - COUNT_W'(pop);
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

// Replay buffer: 512 words of 16 raw samples and flags in four banks of two macros
//
// The writer stores every live word, the reader runs a replay from the read
// register, and the control unit accepts requests and drives the select. Each
// cycle at most one read (one bank, or two for a start or skip read) and one
// write are given banks here: a reader read takes its bank before a write, and a
// write takes its bank before a start read, which then goes a cycle later.
module replay_buffer
  import tr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [SAMPLE_W*LANES-1:0] live_sample,
  input  logic                      live_gate,
  input  logic                      replay_req,
  output logic [SAMPLE_W*LANES-1:0] sel_sample,
  output logic [LANES-1:0]          sel_gate,
  output logic                      sel_replay,
  output logic                      sel_switch,
  output logic                      sel_activate,
  output logic                      loop_restart,
  output logic                      refused,
  output logic                      replaying
);

  localparam int BANKS = 4;

  // writer
  logic [SAMPLE_IDX_W-1:0] live_index;
  logic                    write_request;
  logic [8:0]              write_word;
  logic                    write_grant;
  logic [127:0]            write_data;
  logic                    last_gap;
  logic                    packed_gap;
  logic                    filled;
  logic                    word_done;

  replay_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .live_sample   (live_sample),
    .live_gate     (live_gate),
    .live_index    (live_index),
    .write_request (write_request),
    .write_word    (write_word),
    .write_grant   (write_grant),
    .write_data    (write_data),
    .last_gap      (last_gap),
    .packed_gap    (packed_gap),
    .filled        (filled),
    .word_done     (word_done)
  );

  // control
  logic                      accept;
  logic                      start_want;
  logic [8:0]                start_word;
  logic                      start_go;
  logic [SAMPLE_IDX_W-1:0]   start_rp;
  logic                      reader_active;
  logic [SAMPLE_W*LANES-1:0] replay_sample;
  logic [LANES-1:0]          replay_gate;
  logic [LANES-1:0]          replay_own;
  logic [SAMPLE_IDX_W-1:0]   replay_index;
  logic                      start_addressed;
  logic                      start_land;

  replay_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .replay_req      (replay_req),
    .live_sample     (live_sample),
    .live_gate       (live_gate),
    .live_index      (live_index),
    .filled          (filled),
    .reader_active   (reader_active),
    .replay_sample   (replay_sample),
    .replay_gate     (replay_gate),
    .replay_own      (replay_own),
    .replay_index    (replay_index),
    .start_addressed (start_addressed),
    .start_land      (start_land),
    .accept          (accept),
    .start_want      (start_want),
    .start_word      (start_word),
    .start_go        (start_go),
    .start_rp        (start_rp),
    .sel_sample      (sel_sample),
    .sel_gate        (sel_gate),
    .sel_replay      (sel_replay),
    .sel_switch      (sel_switch),
    .sel_activate    (sel_activate),
    .loop_restart    (loop_restart),
    .refused         (refused),
    .replaying       (replaying)
  );

  // reader
  logic                 read_go;
  logic                 read_pair;
  logic [8:0]           read_word;
  logic [BANKS*128-1:0] bank_data;

  replay_reader u_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cancel          (accept),
    .start_go        (start_go),
    .start_bank      (start_word[1:0]),
    .start_rp        (start_rp),
    .live_word       (live_index[SAMPLE_IDX_W-1:4]),
    .word_done       (word_done),
    .live_gate       (live_gate),
    .last_gap        (last_gap),
    .packed_gap      (packed_gap),
    .read_go         (read_go),
    .read_pair       (read_pair),
    .read_word       (read_word),
    .bank_data       (bank_data),
    .active          (reader_active),
    .replay_sample   (replay_sample),
    .replay_gate     (replay_gate),
    .replay_own      (replay_own),
    .replay_index    (replay_index),
    .start_addressed (start_addressed),
    .start_land      (start_land)
  );

  // bank arbitration
  logic [8:0] read_second;
  logic [8:0] start_second;
  logic [1:0] write_bank;

  assign read_second = read_word + 9'd1;
  assign start_second = start_word + 9'd1;
  assign write_bank = write_word[1:0];
  assign write_grant = write_request
                     & ~(read_go & ((write_bank == read_word[1:0])
                                    | (read_pair & (write_bank == read_second[1:0]))));

  // A reader read never meets a start read (acceptance cancels the reader), so
  // the write request alone decides whether the start read waits.
  assign start_go = start_want
                  & ~(write_request & ((write_bank == start_word[1:0])
                                       | (write_bank == start_second[1:0])));

  // address and enable registers beside each bank's macros
  logic [BANKS-1:0] bank_enable_q;
  logic [BANKS-1:0] bank_write_q;
  logic [6:0]       bank_row_q [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       read_hit;
    logic       start_hit;
    logic       write_hit;
    logic [6:0] row;

    assign read_hit = read_go & ((read_word[1:0] == 2'(b)) | (read_pair & (read_second[1:0] == 2'(b))));
    assign start_hit = start_go & ((start_word[1:0] == 2'(b)) | (start_second[1:0] == 2'(b)));
    assign write_hit = write_grant & (write_bank == 2'(b));

    always_comb begin
      if (read_hit) begin
        row = (read_word[1:0] == 2'(b)) ? read_word[8:2] : read_second[8:2];
      end else if (start_hit) begin
        row = (start_word[1:0] == 2'(b)) ? start_word[8:2] : start_second[8:2];
      end else begin
        row = write_word[8:2];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable_q[b] <= 1'b0;
        bank_write_q[b] <= 1'b0;
      end else begin
        bank_enable_q[b] <= read_hit | start_hit | write_hit;
        bank_write_q[b] <= write_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (read_hit | start_hit | write_hit) begin
        bank_row_q[b] <= row;
      end
    end
  end

  // Each bank's clock runs only in its access cycles, and never in scan shift, since
  // the macros draw power at every clock edge whether enabled or not.
  logic [BANKS-1:0] bank_clk;

  for (genvar b = 0; b < BANKS; b++) begin : g_clock
    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable_q[b] & ~scan_en),
      .test_enable (1'b0),
      .gclk        (bank_clk[b])
    );
  end

  // macros: lo holds word bits [63:0], hi bits [127:64]
  sram_128x64 u_bank0_lo (
    .clk   (bank_clk[0]),
    .ce    (bank_enable_q[0]),
    .we    (bank_write_q[0]),
    .addr  (bank_row_q[0]),
    .wdata (write_data[63:0]),
    .rdata (bank_data[63:0])
  );

  sram_128x64 u_bank0_hi (
    .clk   (bank_clk[0]),
    .ce    (bank_enable_q[0]),
    .we    (bank_write_q[0]),
    .addr  (bank_row_q[0]),
    .wdata (write_data[127:64]),
    .rdata (bank_data[127:64])
  );

  sram_128x64 u_bank1_lo (
    .clk   (bank_clk[1]),
    .ce    (bank_enable_q[1]),
    .we    (bank_write_q[1]),
    .addr  (bank_row_q[1]),
    .wdata (write_data[63:0]),
    .rdata (bank_data[191:128])
  );

  sram_128x64 u_bank1_hi (
    .clk   (bank_clk[1]),
    .ce    (bank_enable_q[1]),
    .we    (bank_write_q[1]),
    .addr  (bank_row_q[1]),
    .wdata (write_data[127:64]),
    .rdata (bank_data[255:192])
  );

  sram_128x64 u_bank2_lo (
    .clk   (bank_clk[2]),
    .ce    (bank_enable_q[2]),
    .we    (bank_write_q[2]),
    .addr  (bank_row_q[2]),
    .wdata (write_data[63:0]),
    .rdata (bank_data[319:256])
  );

  sram_128x64 u_bank2_hi (
    .clk   (bank_clk[2]),
    .ce    (bank_enable_q[2]),
    .we    (bank_write_q[2]),
    .addr  (bank_row_q[2]),
    .wdata (write_data[127:64]),
    .rdata (bank_data[383:320])
  );

  sram_128x64 u_bank3_lo (
    .clk   (bank_clk[3]),
    .ce    (bank_enable_q[3]),
    .we    (bank_write_q[3]),
    .addr  (bank_row_q[3]),
    .wdata (write_data[63:0]),
    .rdata (bank_data[447:384])
  );

  sram_128x64 u_bank3_hi (
    .clk   (bank_clk[3]),
    .ce    (bank_enable_q[3]),
    .we    (bank_write_q[3]),
    .addr  (bank_row_q[3]),
    .wdata (write_data[127:64]),
    .rdata (bank_data[511:448])
  );

endmodule

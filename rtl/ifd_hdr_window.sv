// Header window. The first beats of a packet are collected slot by slot, and
// the last slot is written together with a copy of the others into the
// window register, which then holds still until the next copy. A packet that
// ends early has its remaining slots written with zeros, one a cycle, so a
// short packet's window takes as long as a full one. A configuration packet
// keeps the window until the handler releases it, and the next packet's
// first beat waits until then. The parsers read the window over a whole
// packet spacing, so a window of fewer slots than that is held one more
// cycle in the same way.
module ifd_hdr_window
  import ifd_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    beat_valid,
  input  logic [BEAT_BYTES*8-1:0] beat_data,
  input  logic [BEAT_BYTES-1:0]   beat_keep,
  input  logic                    beat_last,
  input  logic                    beat_first,
  input  logic                    beat_buffered,
  input  logic                    beat_cfg,
  output logic                    beat_accept,
  output logic                    idle,
  input  logic                    release_hold,

  output logic                    win_valid,
  output logic                    win_cfg,
  output logic [WINDOW_BITS-1:0]  win_data,
  output logic [7:0]              win_bytes,
  output logic                    win_ended
);

  localparam int SLOTS = (HEADER_BYTES + BEAT_BYTES - 1) / BEAT_BYTES;
  localparam int LAST_BYTES = HEADER_BYTES - (SLOTS - 1) * BEAT_BYTES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int BEAT_BITS = BEAT_BYTES * 8;
  localparam bit SHORT_WINDOW = SLOTS < PACKET_SPACING;

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    FILL,
    HOLD
  } state_t;

  state_t                 state;
  logic [SLOT_BITS-1:0]   slot;
  logic                   packet_buffered;
  logic                   packet_cfg;
  logic                   end_seen;
  logic [7:0]             end_bytes;
  logic                   take;
  logic                   write;
  logic                   last_write;
  logic                   beat_end;
  logic [7:0]             keep_count;
  logic [7:0]             beat_bytes;
  logic                   final_end;
  logic [7:0]             final_bytes;
  logic                   in_window;
  logic [BEAT_BITS-1:0]   masked;
  logic [LAST_BYTES*8-1:0] window_last_n;
  logic                   last_clk;

  // A first beat waits for the idle state. Later beats are always accepted,
  // and those past the window of a long packet are not taken.
  assign idle = state == IDLE;
  assign beat_accept = beat_valid && (!beat_first || idle);
  assign take = beat_accept && (beat_first || state == COLLECT);
  assign write = take || state == FILL;
  assign last_write = write && slot == SLOT_BITS'(SLOTS - 1);
  assign beat_end = take && beat_last;

  // Bytes past the end of the packet read as zero
  always_comb begin
    for (int b = 0; b < BEAT_BYTES; b++) begin
      masked[b*8 +: 8] = beat_data[b*8 +: 8] & {8{beat_keep[b] && state != FILL}};
    end
  end

  // Packet length. tkeep is contiguous from byte 0, so its last one gives
  // the count.
  always_comb begin
    keep_count = '0;
    for (int b = 0; b < BEAT_BYTES; b++) begin
      if (beat_keep[b] && (b == BEAT_BYTES - 1 || !beat_keep[(b + 1) % BEAT_BYTES])) begin
        keep_count = keep_count | 8'(b + 1);
      end
    end
  end

  assign beat_bytes = 8'(slot) * 8'(BEAT_BYTES) + keep_count;

  assign final_end = end_seen || beat_end;
  assign final_bytes = beat_end ? beat_bytes : end_bytes;
  assign in_window = final_end && final_bytes <= 8'(HEADER_BYTES);

  always_ff @(posedge clk_core) begin
    if (take && beat_first) begin
      packet_buffered <= beat_buffered;
      packet_cfg <= beat_cfg;
      end_seen <= beat_last;
    end else if (beat_end) begin
      end_seen <= 1'b1;
    end
    if (beat_end) begin
      end_bytes <= beat_bytes;
    end
  end

  // Slot sequence
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= IDLE;
      slot <= '0;
      win_valid <= 1'b0;
      win_cfg <= 1'b0;
    end else begin
      if (last_write) begin
        if (packet_cfg || SHORT_WINDOW) begin
          state <= HOLD;
        end else begin
          state <= IDLE;
        end
        slot <= '0;
      end else if (state == HOLD) begin
        if (release_hold || !packet_cfg) begin
          state <= IDLE;
        end
      end else if (write) begin
        slot <= slot + 1'b1;
        if (beat_end) begin
          state <= FILL;
        end else if (take) begin
          state <= COLLECT;
        end
      end
      win_valid <= last_write && packet_buffered;
      win_cfg <= last_write && packet_cfg;
    end
  end

  // Collection slots and the window copy, one clock gate a slot. We keep the
  // window inverted because the kit's flops have only a QN output. The copy
  // from a slot and the drive to the parsers then need no inverters.
  for (genvar s = 0; s < SLOTS - 1; s++) begin : g_slot
    logic                 collect_clk;
    logic                 window_clk;
    logic [BEAT_BITS-1:0] collected;
    logic [BEAT_BITS-1:0] window_n;

    ifd_clock_gate u_collect_gate (
      .clk      (clk_core),
      .enable   (write && slot == SLOT_BITS'(s)),
      .scan_en  (scan_en),
      .gated_clk(collect_clk)
    );

    always_ff @(posedge collect_clk) begin
      collected <= masked;
    end

    ifd_clock_gate u_window_gate (
      .clk      (clk_core),
      .enable   (last_write),
      .scan_en  (scan_en),
      .gated_clk(window_clk)
    );

    always_ff @(posedge window_clk) begin
      window_n <= ~collected;
    end

    assign win_data[s*BEAT_BITS +: BEAT_BITS] = ~window_n;
  end

  // The last slot goes straight into the window
  ifd_clock_gate u_last_gate (
    .clk      (clk_core),
    .enable   (last_write),
    .scan_en  (scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    window_last_n <= ~masked[LAST_BYTES*8-1:0];
    win_ended <= in_window;
    win_bytes <= in_window ? final_bytes : 8'(HEADER_BYTES);
  end

  assign win_data[WINDOW_BITS-1 -: LAST_BYTES*8] = ~window_last_n;

endmodule

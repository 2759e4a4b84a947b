// Beat store between the receive port and the packet buffer. Each beat taken
// at the port is written once into one of two entries, which are read in turn.
// The entry at the read pointer is the head: it drives pbw_* and is offered to
// the header window at the same time, and it leaves once both have taken it.
module ifd_buf_writer
  import ifd_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    take,
  input  logic [BEAT_BYTES*8-1:0] rx_tdata,
  input  logic [BEAT_BYTES-1:0]   rx_tkeep,
  input  logic                    rx_tlast,
  input  logic                    rx_tuser,
  input  logic                    port_first,
  input  logic                    packet_cfg,
  input  logic                    packet_buffered,
  output logic                    room_next,

  output logic                    beat_valid,
  output logic [BEAT_BYTES*8-1:0] beat_data,
  output logic [BEAT_BYTES-1:0]   beat_keep,
  output logic                    beat_last,
  output logic                    beat_err,
  output logic                    beat_first,
  output logic                    beat_cfg,
  output logic                    beat_buffered,
  input  logic                    beat_accept,

  output logic [BEAT_BYTES*8-1:0] pbw_data,
  output logic [BEAT_BYTES-1:0]   pbw_keep,
  output logic                    pbw_last,
  output logic                    pbw_err,
  output logic                    pbw_valid,
  input  logic                    pbw_ready,

  output logic                    busy
);

  typedef struct packed {
    logic [BEAT_BYTES*8-1:0] data;
    logic [BEAT_BYTES-1:0]   keep;
    logic                    last;
    logic                    err;
    logic                    first;
    logic                    cfg;
    logic                    buffered;
  } entry_t;

  entry_t port_entry;
  entry_t [1:0] entry;
  entry_t head;
  logic   write_pointer;
  logic   full;
  logic   head_valid;
  logic   buffer_pending;
  logic   leave;
  logic   head_load;

  // Copies of the read pointer, each selecting a slice of the head bits. They
  // are kept apart in synthesis so that each drives a short local net.
  localparam int SELECT_COPIES = 8;
  localparam int ENTRY_BITS = $bits(entry_t);
  localparam int COPY_BITS = (ENTRY_BITS + SELECT_COPIES - 1) / SELECT_COPIES;
  (* keep *) logic [SELECT_COPIES-1:0] read_pointer;

  // The class stored with a first beat is the previous packet's and is not
  // used. A first beat takes its class from the receive stage's packet
  // registers, which are loaded as it is taken and hold until the next
  // packet's first beat. That beat cannot be taken while a first beat still
  // waits here, because every packet has two beats at least.
  assign port_entry.data = rx_tdata;
  assign port_entry.keep = rx_tkeep;
  assign port_entry.last = rx_tlast;
  assign port_entry.err = rx_tlast && rx_tuser;
  assign port_entry.first = port_first;
  assign port_entry.cfg = packet_cfg;
  assign port_entry.buffered = packet_buffered;

  // Head selection
  always_comb begin
    for (int bit_index = 0; bit_index < ENTRY_BITS; bit_index++) begin
      head[bit_index] = read_pointer[bit_index / COPY_BITS] ? entry[1][bit_index] : entry[0][bit_index];
    end
  end

  assign beat_cfg = head.first ? packet_cfg : head.cfg;
  assign beat_buffered = head.first ? packet_buffered : head.buffered;
  assign pbw_valid = buffer_pending && beat_buffered;

  // The head is done when the buffer and the window have each taken it
  assign head_valid = buffer_pending || beat_valid;
  assign leave = head_valid && (!pbw_valid || pbw_ready) && (!beat_valid || beat_accept);
  assign head_load = (!head_valid || leave) && (full || take);

  // rx_tready only rises with a free entry, so a beat is never taken while
  // both entries are full
  assign room_next = leave || !(full || (take && head_valid));

  // Entries. The entry at the write pointer loads the port on every cycle in
  // which it is free, and a beat stays there once take moves the pointer on.
  // Its enable thus comes from registers alone, and neither rx_tvalid nor
  // pbw_ready reaches the 293 data bits. While the slice is in reset, entry 0
  // loads too, so pbw_data is known before the first beat.
  for (genvar index = 0; index < 2; index++) begin : g_entry
    always_ff @(posedge clk_core) begin
      if (write_pointer == index && !full) begin
        entry[index] <= port_entry;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= '0;
      full <= 1'b0;
      buffer_pending <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      if (take) begin
        write_pointer <= !write_pointer;
      end
      if (leave) begin
        read_pointer <= ~read_pointer;
      end
      full <= !leave && (full || (take && head_valid));
      if (head_load) begin
        buffer_pending <= 1'b1;
        beat_valid <= 1'b1;
      end else if (leave) begin
        buffer_pending <= 1'b0;
        beat_valid <= 1'b0;
      end else begin
        buffer_pending <= buffer_pending && !(pbw_valid && pbw_ready);
        beat_valid <= beat_valid && !beat_accept;
      end
    end
  end

  assign pbw_data = head.data;
  assign pbw_keep = head.keep;
  assign pbw_last = head.last;
  assign pbw_err = head.err;

  assign beat_data = head.data;
  assign beat_keep = head.keep;
  assign beat_last = head.last;
  assign beat_err = head.err;
  assign beat_first = head.first;

  assign busy = head_valid || full;

  assert property (@(posedge clk_core) disable iff (!rst_n) !take || !full);
  assert property (@(posedge clk_core) disable iff (!rst_n) !full || head_valid);
  assert property (@(posedge clk_core) disable iff (!rst_n) read_pointer == {SELECT_COPIES{read_pointer[0]}});
  assert property (@(posedge clk_core) disable iff (!rst_n) head_valid || read_pointer[0] == write_pointer);
  assert property (@(posedge clk_core) disable iff (!rst_n) !(take && port_first) || !(head_valid && head.first || full && entry[!read_pointer[0]].first));

endmodule

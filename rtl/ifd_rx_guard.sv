// Packet state at the receive and buffer-write ports of one switched slice.
// While draining, no new receive packet is started, and while the slice is in
// reset or isolated it sees no receive transfer. A receive packet cut by the
// slice's reset is taken from the port to its last beat and dropped, and a
// buffer-write packet cut the same way is closed with one error beat. The
// receive side sits at the south edge and the buffer-write side at the north,
// so each side gets its own copies of the resets.
module ifd_rx_guard (
  input  logic         clk_core,
  input  logic         rx_rst_n,
  input  logic         rx_slice_rst_n,
  input  logic         pbw_rst_n,
  input  logic         pbw_slice_rst_n,
  input  logic         drain,
  input  logic         iso,

  input  logic         rx_tvalid,
  input  logic         rx_tlast,
  output logic         rx_tready,
  output logic         slice_rx_tvalid,
  input  logic         slice_rx_tready,

  input  logic [255:0] slice_pbw_data,
  input  logic [31:0]  slice_pbw_keep,
  input  logic         slice_pbw_last,
  input  logic         slice_pbw_err,
  input  logic         slice_pbw_valid,
  output logic         slice_pbw_ready,
  output logic [255:0] pbw_data,
  output logic [31:0]  pbw_keep,
  output logic         pbw_last,
  output logic         pbw_err,
  output logic         pbw_valid,
  input  logic         pbw_ready,

  output logic         rx_open,
  output logic         pbw_open
);

  logic rx_discard;
  logic rx_pass;
  logic rx_transfer;
  logic pbw_close;
  logic pbw_pass;
  logic pbw_transfer;

  // Receive path
  assign rx_pass = rx_slice_rst_n && !iso && !rx_discard && !(drain && !rx_open);
  assign slice_rx_tvalid = rx_tvalid && rx_pass;
  assign rx_tready = rx_discard || (rx_pass && slice_rx_tready);
  assign rx_transfer = rx_tvalid && rx_tready;

  // A packet still open when the slice's reset starts is dropped to its
  // last beat, even if the reset has ended by then.
  always_ff @(posedge clk_core) begin
    if (!rx_rst_n) begin
      rx_open <= 1'b0;
      rx_discard <= 1'b0;
    end else begin
      if (rx_transfer) begin
        rx_open <= !rx_tlast;
      end
      if (rx_transfer && rx_tlast) begin
        rx_discard <= 1'b0;
      end else if (rx_open && !rx_slice_rst_n) begin
        rx_discard <= 1'b1;
      end
    end
  end

  // Buffer-write path
  // The slice sees no ready while isolated, so that a beat held behind a
  // clamp is never counted as sent.
  assign pbw_pass = pbw_slice_rst_n && !pbw_close;
  assign pbw_valid = pbw_close || (pbw_pass && slice_pbw_valid);
  assign pbw_last = pbw_close || slice_pbw_last;
  assign pbw_err = pbw_close || slice_pbw_err;
  assign pbw_keep = pbw_close ? '0 : slice_pbw_keep;
  assign pbw_data = pbw_close ? '0 : slice_pbw_data;
  assign slice_pbw_ready = pbw_ready && !pbw_close && !iso;
  assign pbw_transfer = pbw_valid && pbw_ready;

  // Closing beat
  always_ff @(posedge clk_core) begin
    if (!pbw_rst_n) begin
      pbw_open <= 1'b0;
      pbw_close <= 1'b0;
    end else begin
      if (pbw_transfer) begin
        pbw_open <= !pbw_last;
      end
      if (pbw_close && pbw_ready) begin
        pbw_close <= 1'b0;
      end else if (pbw_open && !pbw_slice_rst_n) begin
        pbw_close <= 1'b1;
      end
    end
  end

endmodule

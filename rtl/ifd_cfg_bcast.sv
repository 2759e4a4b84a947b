// Configuration broadcast. While the holding register is empty, one slice's
// request is chosen by round robin, and in the next cycle that slice gets its
// cfg_req_ready pulse while the request is copied into the holding register.
// The held write goes to all slices in one registered cfg_wr_valid pulse, in
// the cycle after one in which every slice was ready, and at least four cycles
// after the previous write.
module ifd_cfg_bcast
  import ifd_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_n,
  input  logic [SLICES-1:0]                   cfg_req_valid,
  input  logic [SLICES-1:0][CFG_ADDR_BITS-1:0] cfg_req_addr,
  input  logic [SLICES-1:0][CFG_DATA_BITS-1:0] cfg_req_data,
  output logic [SLICES-1:0]                   cfg_req_ready,
  output logic                                cfg_wr_valid,
  output logic [CFG_ADDR_BITS-1:0]            cfg_wr_addr,
  output logic [CFG_DATA_BITS-1:0]            cfg_wr_data,
  input  logic [SLICES-1:0]                   cfg_wr_ready
);

  localparam int WRITE_SPACING = PACKET_SPACING;
  localparam int SPACING_BITS = $clog2(WRITE_SPACING);

  // Bit i is set when any bit below i is set
  function automatic logic [SLICES-1:0] below(input logic [SLICES-1:0] bits);
    logic [SLICES-1:0] result;
    result[0] = 1'b0;
    for (int s = 1; s < SLICES; s++) begin
      result[s] = result[s-1] || bits[s-1];
    end
    return result;
  endfunction

  cfg_write_t              held;
  logic                    held_valid;
  logic [SLICES-1:0]       granted;
  logic [SLICES-1:0]       request;
  logic [SLICES-1:0]       after_last;
  logic [SLICES-1:0]       masked;
  logic [SLICES-1:0]       masked_below;
  logic [SLICES-1:0]       request_below;
  logic                    use_masked;
  logic [SLICES-1:0]       grant;
  cfg_write_t              chosen;
  logic [SPACING_BITS-1:0] spacing;
  logic                    ready_all;
  logic                    offer;

  // Choose a request
  // The lowest request above the last grant wins, else the lowest request.
  assign request = (held_valid || granted != '0) ? '0 : cfg_req_valid;
  assign masked = request & after_last;
  assign masked_below = below(masked);
  assign request_below = below(request);
  assign use_masked = masked != '0;
  assign grant = use_masked ? masked & ~masked_below : request & ~request_below;

  // Copy it in the cycle of the pulse
  // The slice holds its request until that pulse, so the data is still there.
  always_comb begin
    chosen = '0;
    for (int s = 0; s < SLICES; s++) begin
      chosen = chosen | ({cfg_req_addr[s], cfg_req_data[s]} & {$bits(cfg_write_t){granted[s]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (granted != '0) begin
      held <= chosen;
    end
  end

  // The grant is registered twice: cfg_req_ready beside each slice's pins,
  // and granted beside the holding register, which are up to 400 um apart
  (* keep *)
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_req_ready <= '0;
    end else begin
      cfg_req_ready <= grant;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      granted <= '0;
    end else begin
      granted <= grant;
    end
  end

  // Broadcast
  // The ready bits are registered before use, because they come from the whole
  // row of slices. A slice that showed ready keeps its one-entry write buffer
  // empty until a write comes, so the registered value is still true here.
  assign offer = held_valid && !cfg_wr_valid && spacing == '0 && ready_all;
  assign cfg_wr_addr = held.addr;
  assign cfg_wr_data = held.data;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      after_last <= '0;
      held_valid <= 1'b0;
      spacing <= '0;
      ready_all <= 1'b0;
      cfg_wr_valid <= 1'b0;
    end else begin
      ready_all <= &cfg_wr_ready;
      cfg_wr_valid <= offer;
      if (use_masked) begin
        after_last <= masked_below;
      end else if (request != '0) begin
        after_last <= request_below;
      end
      if (granted != '0) begin
        held_valid <= 1'b1;
      end else if (cfg_wr_valid) begin
        held_valid <= 1'b0;
      end
      if (cfg_wr_valid) begin
        spacing <= SPACING_BITS'(WRITE_SPACING - 2);
      end else if (spacing != '0) begin
        spacing <= spacing - 1'b1;
      end
    end
  end

endmodule

// Scan shift through every chain of the slice or (with TOP defined) the top netlist
`timescale 1ns/1ps
module scan_tb;

`ifdef TOP
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD_NS = 4.0;
  localparam int RESET_CYCLES = 4;
  localparam int GAP = 16;
  localparam int PATTERN_MARGIN = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs stay open, because shift takes SI at every flop. The power-control
  // inputs keep slices 4 to 7 powered with their clamps open.
`ifdef TOP
  ifd_top dut (
    .clk_core(clk),
    .rst_n(rst_n),
    .pc_sw_drain(1'b0),
    .pc_sw_iso(1'b0),
    .pc_sw_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  ifd_slice dut (
    .clk_core(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

`ifdef STUCK
  `include "stuck.vh"
`endif

  always #(PERIOD_NS / 2.0) clk = !clk;

  // Stimulus, the same on every chain: zeros that flush the chains, a walking one, a gap,
  // then 0011 repeated until the longest chain has shown it for a while
  int flush;
  int cycles;
  int log;
  logic bit_in;

  initial begin
    if (!$value$plusargs("flush=%d", flush)) $fatal(1, "scan_tb: no +flush=CYCLES");
    cycles = flush + 1 + GAP + flush + PATTERN_MARGIN;
    log = $fopen("scan.log", "w");
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      if (t == RESET_CYCLES) rst_n = 1'b1;
      if (t < flush) bit_in = 1'b0;
      else if (t == flush) bit_in = 1'b1;
      else if (t <= flush + GAP) bit_in = 1'b0;
      else bit_in = (t - flush - GAP - 1) % 4 >= 2;
      // Each line holds the bit shifted in at the next edge and scan_out ahead of that edge
      $fwrite(log, "%b %b\n", {CHAINS{bit_in}}, scan_out);
      scan_in = {CHAINS{bit_in}};
    end
    $fclose(log);
    $display("scan_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule

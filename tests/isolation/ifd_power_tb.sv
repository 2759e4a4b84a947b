// Switched supply of slices 4 to 7 around the top-level testbench, with the isolation checks
`timescale 1ns/1ps
module ifd_power_tb;

  `include "watch.vh"
  `include "power.vh"

  typedef enum int {POWERED, OFF, ISOLATED, RESUMED} state_t;

  localparam int REPORTED = 12;
  localparam int CLAMP_TEST_CYCLES = 40;

  state_t state = POWERED;
  int power_off_step;
  int power_on_step;
  bit clamps_open;
  logic [WATCHED-1:0] known;
  logic [WATCHED-1:0] unknown;
  int judged_outputs;
  int judged_flops;
  bit reported;
  int checked_cycles;
  int off_cycles;
  int leaks;
  int resumed_unknowns;
  int resumed_list;
  longint first_leak;

  initial begin
    if (!$value$plusargs("power_off_step=%d", power_off_step) || !$value$plusargs("power_on_step=%d", power_on_step))
      $fatal(1, "ifd_power_tb: +power_off_step and +power_on_step are needed");
    clamps_open = $test$plusargs("open_clamps");
    leaks = 0;
    first_leak = -1;
  end

  // Bits that were known before the supply went off must stay known while it is off and
  // while the clamps hold. Once they open, the resumed slices' registers that have no reset
  // may pass unknown data, which is listed but not judged.
  task automatic judge();
    unknown = (watched ^ watched) & known;
    checked_cycles++;
    if (unknown === '0) return;
    if (first_leak < 0) first_leak = ifd_top_tb.cycle;
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown[i] !== 1'b0) begin
        leaks++;
        known[i] = 1'b0;
        if (leaks <= REPORTED && i >= WATCHED - WATCHED_OUTPUTS)
          $display("ISOLATION FAIL cycle %0d: output %s is %b", ifd_top_tb.cycle, watched_name[i], watched[i]);
        else if (leaks <= REPORTED)
          $display("ISOLATION FAIL cycle %0d: flop %s holds %b", ifd_top_tb.cycle, watched_name[i], watched[i]);
      end
    end
  endtask

  task automatic list_unknowns();
    unknown = (watched ^ watched) & known;
    if (unknown === '0) return;
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown[i] !== 1'b0) begin
        resumed_unknowns++;
        known[i] = 1'b0;
        $fdisplay(resumed_list, "cycle %0d: %s", ifd_top_tb.cycle, watched_name[i]);
      end
    end
  endtask

  always @(negedge ifd_top_tb.clk_core) begin
    case (state)
      POWERED: begin
        if (ifd_top_tb.step == power_off_step) begin
          judged_outputs = 0;
          judged_flops = 0;
          for (int i = 0; i < WATCHED; i++) begin
            known[i] = watched[i] === 1'b0 || watched[i] === 1'b1;
            if (!known[i]) $display("ifd_power_tb: %s is unknown before the supply goes off, not judged", watched_name[i]);
            else if (i >= WATCHED - WATCHED_OUTPUTS) judged_outputs++;
            else judged_flops++;
          end
          power_off();
          if (clamps_open) begin
            open_clamps();
            $display("ifd_power_tb: supply of slices 4 to 7 off in cycle %0d, clamps forced open", ifd_top_tb.cycle);
          end else begin
            $display("ifd_power_tb: supply of slices 4 to 7 off in cycle %0d", ifd_top_tb.cycle);
          end
          state = OFF;
        end
      end
      OFF: begin
        judge();
        off_cycles++;
        if (clamps_open && off_cycles == CLAMP_TEST_CYCLES) finish_check();
        if (ifd_top_tb.step == power_on_step) begin
          power_on();
          $display("ifd_power_tb: supply back in cycle %0d, after %0d cycles off", ifd_top_tb.cycle, off_cycles);
          state = ISOLATED;
        end
      end
      ISOLATED: begin
        judge();
        if (ifd_top_tb.pc_sw_iso !== 1'b1) begin
          $display("ifd_power_tb: isolation released in cycle %0d", ifd_top_tb.cycle);
          resumed_list = $fopen("resumed_unknowns.txt", "w");
          state = RESUMED;
        end
      end
      RESUMED: list_unknowns();
    endcase
  end

  function automatic void finish_check();
    if (reported) return;
    reported = 1;
    if (state == RESUMED) begin
      int left = 0;
      for (int i = 0; i < WATCHED; i++) begin
        if (watched[i] !== 1'b0 && watched[i] !== 1'b1) begin
          left++;
          $fdisplay(resumed_list, "end: %s", watched_name[i]);
        end
      end
      $display("ifd_power_tb: %0d watched bits went unknown after isolation was released, not judged (resumed_unknowns.txt), %0d unknown at the end",
               resumed_unknowns, left);
    end
    if (leaks)
      $display("ISOLATION FAIL: %0d unknown bits from cycle %0d on", leaks, first_leak);
    else if (checked_cycles == 0 || (state != RESUMED && !clamps_open))
      $display("ISOLATION FAIL: the run ended before the slices resumed");
    else
      $display("ISOLATION PASS: %0d of %0d output bits and %0d of %0d top flops known through %0d cycles",
               judged_outputs, WATCHED_OUTPUTS, judged_flops, WATCHED - WATCHED_OUTPUTS, checked_cycles);
    if (clamps_open) $finish;
  endfunction

  final finish_check();

endmodule

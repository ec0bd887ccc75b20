`timescale 1ns/1ps

module check_four_state;

  parameter int RESET_CYCLES = 20;
  parameter int CYCLES = 320;
  parameter bit RESET = 1'b1;
  parameter string TRACE = "four_state_trace.txt";

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_reset = RESET;
  logic reg_reset = RESET;
  logic known = 1'b0;

  four_state_harness dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_reset (core_reset),
    .reg_reset  (reg_reset),
    .known      (known)
  );

  // 1 GHz and 200 MHz, the register clock offset so that the two never
  // share an edge
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // Resets are held for RESET_CYCLES of reg_clk, the slower clock, with
  // every other input unknown. Both are released at a falling edge of
  // core_clk, and from then on every input is low and the control outputs
  // are sampled at each falling edge of core_clk.
  initial begin
    int trace;
    trace = $fopen(TRACE, "w");
    if (trace == 0) begin
      $display("cannot write %s", TRACE);
      $fatal(1);
    end
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge core_clk);
    core_reset = 1'b0;
    reg_reset = 1'b0;
    known = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      dut.sample(trace, cycle);
    end
    $fwrite(trace, "end\n");
    $fclose(trace);
    $finish;
  end

endmodule

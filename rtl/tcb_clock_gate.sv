module tcb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gclk
);

  logic gate_open;

  // open during reset so that gated registers take the synchronous reset
  assign gate_open = enable | reset;

  // The kit cell is instantiated directly, because Verilator orders a
  // behavioural latch against the gated flops differently from the netlist.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_open),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule

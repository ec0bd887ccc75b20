`timescale 1ns/1ps

module check_scan;

  parameter int CHAINS = 2;
  parameter int CYCLES = 1000;
  parameter int PATTERN = 256;
  parameter string TRACE = "scan_trace.txt";

  // shift at 100 MHz
  localparam realtime PERIOD = 10ns;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [31:0] pattern [CHAINS];

  scan_harness dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  // Every chain gets its own pseudo-random pattern, so that two chains
  // crossed over or merged do not give each other's pattern back. After
  // the pattern the inputs hold still, which keeps the flops that it has
  // not reached or has passed from toggling.
  function automatic logic [31:0] next_state(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Inputs change and outputs are sampled at the falling edge. A line holds
  // the outputs before this cycle's shift and the inputs that it shifts in.
  initial begin
    int trace;
    logic [CHAINS-1:0] observed;
    trace = $fopen(TRACE, "w");
    if (trace == 0) begin
      $display("cannot write %s", TRACE);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1234_5679 + 32'h9e37_79b9 * chain;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      observed = scan_out;
      if (cycle < PATTERN) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern[chain][0];
          pattern[chain] = next_state(pattern[chain]);
        end
      end
      $fwrite(trace, "%b %b\n", observed, scan_in);
    end
    $fwrite(trace, "end\n");
    $fclose(trace);
    $finish;
  end

endmodule

module tcb_bank_arbiter #(
  parameter int PORTS = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             write,
  input  logic [PORTS-1:0] request,
  output logic [PORTS-1:0] grant
);

  logic [PORTS-1:1] priority_mask;
  logic [PORTS-1:0] masked;
  logic [PORTS-1:0] first_masked;
  logic [PORTS-1:0] first_any;
  logic [PORTS-1:1] mask_next;
  logic             winner_below;

  // round robin: ports above the last winner go first
  assign masked = request & {priority_mask, 1'b0};
  assign first_masked = masked & (~masked + 1'b1);
  assign first_any = request & (~request + 1'b1);

  // a write takes the sub-bank for the cycle
  assign grant = write ? '0 : (|masked ? first_masked : first_any);

  // ports above the winner
  always_comb begin
    winner_below = 1'b0;
    for (int port = 1; port < PORTS; port++) begin
      winner_below = winner_below | grant[port - 1];
      mask_next[port] = winner_below;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      priority_mask <= '0;
    else if (|grant)
      priority_mask <= mask_next;
  end

endmodule

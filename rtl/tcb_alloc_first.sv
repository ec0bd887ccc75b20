module tcb_alloc_first #(
  parameter int BITS = 8
) (
  input  logic [(1 << BITS)-1:0] request,
  output logic                   found,
  output logic [BITS-1:0]        index
);

  localparam int HALF = 1 << (BITS - 1);

  // halves are searched in parallel so the depth grows with BITS, not with the width
  if (BITS == 1) begin : g_leaf
    assign found = request[0] | request[1];
    assign index = ~request[0];
  end else begin : g_node
    logic lower_found;
    logic upper_found;
    logic [BITS-2:0] lower_index;
    logic [BITS-2:0] upper_index;

    tcb_alloc_first #(
      .BITS (BITS - 1)
    ) u_lower (
      .request (request[HALF-1:0]),
      .found   (lower_found),
      .index   (lower_index)
    );

    tcb_alloc_first #(
      .BITS (BITS - 1)
    ) u_upper (
      .request (request[2*HALF-1:HALF]),
      .found   (upper_found),
      .index   (upper_index)
    );

    assign found = lower_found | upper_found;
    assign index = lower_found ? {1'b0, lower_index} : {1'b1, upper_index};
  end

endmodule

module tcb_port_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic enable
);

  logic meta;

  // Copies stand beside their ports and must not be merged. There is no test bypass, so that
  // no gate on the test mode port joins them, and scan test releases them with the reset port.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      enable <= 1'b0;
    end else begin
      meta <= 1'b1;
      enable <= meta;
    end
  end

endmodule

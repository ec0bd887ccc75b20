module tcb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic held;

  // the top has several copies on one reset, which synthesis must not merge
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b1;
      held <= 1'b1;
    end else begin
      meta <= 1'b0;
      held <= meta;
    end
  end

  // scan test drives the reset straight from the port
  assign rst = test_mode ? !rst_n : held;

endmodule

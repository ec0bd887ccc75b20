module tcb_tb_ram_check (
  input logic clk,
  input logic ce_in
);
  import tcb_tb_pkg::*;

  int index;

  initial index = ram_join($sformatf("%m"));

  // an unknown enable counts as high
  always @(posedge clk)
    if (ce_in !== 1'b0)
      ram_enabled(index);

endmodule

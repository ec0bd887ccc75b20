module tcb_east_table
  import tcb_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,

  // slot committed at the previous edge
  input  logic                    write,
  input  logic [6:0]              write_slot,
  input  base_entry_t             write_entry,

  output base_entry_t [SLOTS-1:0] entries
);

  // The slot number is decoded in each copy, so that only seven bits cross the top to every copy
  // rather than the 128-bit one-hot.
  logic [7:0]  write_high;
  logic [15:0] write_low;

  assign write_high = {8{write}} & (8'd1 << write_slot[6:4]);
  assign write_low = 16'd1 << write_slot[3:0];

  // Entries have no reset, because a slot's entry is written at its allocation before any use, so
  // the gates need not open during a reset.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        slot_clk;
    base_entry_t entry;

    tcb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_high[i / 16] & write_low[i % 16]),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= write_entry;
    end

    assign entries[i] = entry;
  end

endmodule

module tcb_base
  import tcb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // slot committed at the previous edge
  input  logic                         write,
  input  logic [SLOTS-1:0]             write_slots,
  input  logic [6:0]                   write_slot,
  input  logic [7:0]                   write_base,
  input  logic [2:0]                   write_order,

  // west reads for chunk release, selected by the wave apply stage
  input  logic [6:0]                   launch_slot,
  input  logic [SLOTS-1:0]             launch_select,
  input  logic [SLOTS-1:0]             retire_select,
  output logic [7:0]                   launch_base,
  output logic [2:0]                   launch_order,
  output logic [7:0]                   retire_base,
  output logic [2:0]                   retire_order
);

  logic [SLOTS-1:0][7:0] west_base;
  logic [SLOTS-1:0][2:0] west_order;

  // entries have no reset, because a slot's entry is written at its allocation before any use
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic       west_clk;
    logic [7:0] base;
    logic [2:0] order;

    tcb_clock_gate u_west_gate (
      .clk         (clk),
      .enable      (write_slots[i]),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (west_clk)
    );

    always_ff @(posedge west_clk) begin
      base <= write_base;
      order <= write_order;
    end

    assign west_base[i] = base;
    assign west_order[i] = order;
  end

  logic [10:0] launch_entry;
  logic [10:0] retire_entry;

  always_comb begin
    launch_entry = 11'd0;
    retire_entry = 11'd0;
    for (int i = 0; i < SLOTS; i++) begin
      launch_entry = launch_entry | ({west_order[i], west_base[i]} & {11{launch_select[i]}});
      retire_entry = retire_entry | ({west_order[i], west_base[i]} & {11{retire_select[i]}});
    end
  end

  // A slot closed by a launch at the edge after its commit is read while its entry is still
  // being written. A retire cannot free a slot that early, because its count is still 0.
  logic launch_bypass;

  assign launch_bypass = write & (launch_slot == write_slot);

  assign launch_base = launch_bypass ? write_base : launch_entry[7:0];
  assign launch_order = launch_bypass ? write_order : launch_entry[10:8];
  assign retire_base = retire_entry[7:0];
  assign retire_order = retire_entry[10:8];

endmodule

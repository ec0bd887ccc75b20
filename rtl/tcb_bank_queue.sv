module tcb_bank_queue #(
  parameter int DEPTH = tcb_pkg::QUEUE_DEPTH,
  parameter int WIDTH = 18
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_entry,
  input  logic             grant,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry
);

  // the head register holds the oldest entry, the store the rest
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] POINTER_LAST = POINTER_BITS'(STORE_DEPTH - 1);

  logic                              held_valid;
  logic [WIDTH-1:0]                  held_entry;
  logic [WIDTH-1:0]                  held_next;
  logic                              held_load;
  logic                              held_clk;
  logic [STORE_DEPTH-1:0][WIDTH-1:0] store;
  logic [POINTER_BITS-1:0]           read_pointer;
  logic [POINTER_BITS-1:0]           write_pointer;
  logic [COUNT_BITS-1:0]             count;
  logic                              store_empty;
  logic                              push;
  logic                              pop;

  // an empty queue passes the input register straight to arbitration
  assign head_valid = held_valid | in_valid;
  assign head_entry = held_valid ? held_entry : in_entry;

  // An input behind a valid head is always written to the store, also when
  // the head wins with the store empty. That entry is then popped in the same
  // cycle, so the write enables of the store do not depend on the grant.
  assign store_empty = count == '0;
  assign push = in_valid & held_valid;
  assign pop = grant & held_valid & (in_valid | !store_empty);

  // head register
  assign held_load = held_valid ? grant : in_valid & !grant;
  assign held_next = store_empty ? in_entry : store[read_pointer];

  always_ff @(posedge clk) begin
    if (rst)
      held_valid <= 1'b0;
    else if (held_load)
      held_valid <= held_valid ? pop : 1'b1;
  end

  // gated on any head so that the gate enable does not wait for the grant
  tcb_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (head_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (held_load)
      held_entry <= held_next;
  end

  // store
  for (genvar slot = 0; slot < STORE_DEPTH; slot++) begin : g_store
    logic             write_enable;
    logic             slot_clk;
    logic [WIDTH-1:0] slot_entry;

    assign write_enable = push & (write_pointer == POINTER_BITS'(slot));

    tcb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry <= in_entry;
    end

    assign store[slot] = slot_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer == POINTER_LAST ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer == POINTER_LAST ? '0 : read_pointer + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

endmodule

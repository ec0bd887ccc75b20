module tcb_alloc
  import tcb_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             alloc_req_valid,
  output logic             alloc_req_ready,
  input  logic [4:0]       alloc_req_cps,
  input  logic [4:0]       alloc_req_attrs,
  output logic             alloc_rsp_valid,
  output logic [6:0]       alloc_rsp_slot,

  input  logic [SLOTS-1:0] allocated,
  input  logic [SLOTS-1:0] slot_allowed,
  input  logic [1:0]       swizzle,

  // slots freed at the previous edge, and the west entries of the slots now in the wave apply stage
  input  logic             freed_launch,
  input  logic             freed_retire,
  input  logic [7:0]       launch_base,
  input  logic [2:0]       launch_order,
  input  logic [7:0]       retire_base,
  input  logic [2:0]       retire_order,

  // decision of this cycle
  output logic             commit,

  // patch committed at the previous edge, held until the next request is armed
  output logic             committed,
  output logic [SLOTS-1:0] new_slots,
  output logic [6:0]       slot,
  output descriptor_t      descriptor,

  output logic [7:0]       allocated_count,
  output logic [8:0]       free_chunks,
  output logic             waiting
);

  // port register
  logic       accept;
  logic       port_valid;
  logic [4:0] port_cps;
  logic [4:0] port_attrs;

  assign accept = alloc_req_valid & alloc_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    port_cps <= alloc_req_cps;
    port_attrs <= alloc_req_attrs;
  end

  // request
  logic       sizing;
  logic       armed;
  logic [4:0] request_cps;
  logic [4:0] request_attrs;

  always_ff @(posedge clk) begin
    if (port_valid) begin
      request_cps <= port_cps;
      request_attrs <= port_attrs;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_req_ready <= 1'b0;
      sizing <= 1'b0;
      armed <= 1'b0;
      committed <= 1'b0;
    end else begin
      alloc_req_ready <= ~(accept | port_valid | sizing | armed);
      sizing <= port_valid;
      armed <= sizing | (armed & ~commit);
      committed <= commit;
    end
  end

  // run size
  logic [3:0] stride4;
  logic [8:0] beats;
  logic [2:0] order;
  logic [3:0] stride4_q;
  logic [2:0] order_q;
  logic [MAX_ORDER:0] order_onehot;

  assign stride4 = {1'b0, request_attrs[4:2]} + 4'd1;
  assign beats = ({4'd0, request_cps} + 9'd1) * {5'd0, stride4};

  // smallest order whose run of 2^k chunks, four hull beats each, holds the patch
  always_comb begin
    order = 3'(MAX_ORDER);
    for (int k = MAX_ORDER; k >= 0; k--) begin
      if (beats <= 9'(4 << k))
        order = 3'(k);
    end
  end

  always_ff @(posedge clk) begin
    stride4_q <= stride4;
    order_q <= order;
    order_onehot <= (MAX_ORDER+1)'(1) << order;
  end

  // lowest free slot below the limit
  logic [SLOTS-1:0] free_slots;
  logic [SLOTS-1:0] lower_free;
  logic             slot_found;

  assign free_slots = ~allocated & slot_allowed;
  assign slot_found = |free_slots;

  always_comb begin
    lower_free = free_slots << 1;
    for (int level = 0; level < 7; level++)
      lower_free = lower_free | (lower_free << (1 << level));
  end

  // chunk runs
  logic       chunk_found;
  logic [7:0] first_base;

  tcb_alloc_chunks u_chunks (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .order_onehot (order_onehot),
    .found        (chunk_found),
    .base         (first_base),
    .take         (committed),
    .take_base    (descriptor.base),
    .take_order   (descriptor.order),
    .freed_launch (freed_launch),
    .freed_retire (freed_retire),
    .launch_base  (launch_base),
    .launch_order (launch_order),
    .retire_base  (retire_base),
    .retire_order (retire_order),
    .free_chunks  (free_chunks)
  );

  // commit
  logic [SLOTS-1:0] choice;
  logic [7:0]       base_q;
  logic [1:0]       mode_q;
  logic             choice_clk;

  assign commit = armed & slot_found & chunk_found;

  // The candidates are loaded in every armed cycle, so they hold the committed slot and run
  // from the commit on. The mode is taken in the decision cycle, so a SWIZZLE write at the
  // commit edge applies to later patches.
  tcb_clock_gate u_choice_gate (
    .clk         (clk),
    .enable      (armed),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    choice <= free_slots & ~lower_free;
    base_q <= first_base;
    mode_q <= swizzle;
  end

  assign new_slots = choice & {SLOTS{committed}};

  always_comb begin
    slot = 7'd0;
    for (int i = 0; i < SLOTS; i++)
      slot = slot | (7'(i) & {7{choice[i]}});
  end

  assign descriptor.unused = '0;
  assign descriptor.mode = mode_q;
  assign descriptor.order = order_q;
  assign descriptor.base = base_q;
  assign descriptor.stride4 = stride4_q;
  assign descriptor.attrs_m1 = request_attrs;
  assign descriptor.cps_m1 = request_cps;

  // response
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_rsp_valid <= 1'b0;
    end else begin
      alloc_rsp_valid <= committed;
    end
  end

  always_ff @(posedge clk) begin
    if (committed) begin
      alloc_rsp_slot <= slot;
    end
  end

  // status trails the slot flags by two edges, as the free chunk count does
  logic counted_commit;
  logic counted_launch;
  logic counted_retire;
  logic waiting_early;

  always_ff @(posedge clk) begin
    if (rst) begin
      counted_commit <= 1'b0;
      counted_launch <= 1'b0;
      counted_retire <= 1'b0;
      allocated_count <= 8'd0;
      waiting_early <= 1'b0;
      waiting <= 1'b0;
    end else begin
      counted_commit <= committed;
      counted_launch <= freed_launch;
      counted_retire <= freed_retire;
      allocated_count <= allocated_count + 8'(counted_commit) - 8'(counted_launch) - 8'(counted_retire);
      waiting_early <= port_valid | sizing | armed;
      waiting <= waiting_early;
    end
  end

endmodule

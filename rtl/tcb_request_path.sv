module tcb_request_path
  import tcb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,

  input  logic req_valid,
  output logic req_ready,
  input  logic [LANES-1:0] req_lanes,
  input  logic [6:0] req_slot,
  input  logic [5:0] req_tag,
  input  logic [5*LANES-1:0] req_cp,
  input  logic [5*LANES-1:0] req_attr,

  input  base_entry_t [SLOTS-1:0] east_table,

  output logic [BANKS-1:0] bank_valid,
  output logic [BANKS-1:0][7:0] bank_row,
  output logic [BANKS-1:0][1:0] bank_sub,
  output logic [BANKS-1:0][7:0] bank_tag,
  input  logic [BANKS-1:0] bank_credit,

  output logic err_read_range
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  typedef struct packed {
    logic [LANES-1:0] lanes;
    logic [6:0] slot;
    logic [5:0] tag;
    logic [5*LANES-1:0] cp;
    logic [5*LANES-1:0] attr;
  } request_t;

  logic advance;
  logic accept;
  request_t port_request;

  assign port_request = {req_lanes, req_slot, req_tag, req_cp, req_attr};
  assign accept = req_valid && req_ready;

  // input register and skid
  // req_ready is a register, so a request can still arrive in the cycle in
  // which a stall begins. The skid register holds it until the stages move.
  logic skid_valid;
  logic skid_load;
  logic skid_clk;
  request_t skid;
  logic input_valid;
  logic input_load;
  logic input_clk;
  request_t input_request;

  assign skid_load = accept && !advance;
  assign input_load = advance && (skid_valid || accept);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      req_ready <= 1'b0;
      skid_valid <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      req_ready <= advance || !(skid_valid || accept);
      skid_valid <= !advance && (skid_valid || accept);
      if (advance) begin
        input_valid <= skid_valid || accept;
      end
    end
  end

  tcb_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (skid_load),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= port_request;
  end

  tcb_clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (input_load),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  // The slot is also kept decoded, in two one-hot groups, so that the base
  // table read below is a shallow AND-OR rather than a 128-way multiplexer
  // whose select lines fan out to every entry.
  request_t input_next;
  logic [7:0] input_slot_low;
  logic [15:0] input_slot_high;

  assign input_next = skid_valid ? skid : port_request;

  always_ff @(posedge input_clk) begin
    input_request <= input_next;
    input_slot_low <= 8'(1) << input_next.slot[2:0];
    input_slot_high <= 16'(1) << input_next.slot[6:3];
  end

  // base table read
  logic lookup_valid;
  logic lookup_clk;
  logic [LANES-1:0] lookup_lanes;
  logic [3:0] lookup_slot;
  logic [5:0] lookup_tag;
  logic [5*LANES-1:0] lookup_cp;
  logic [5*LANES-1:0] lookup_attr;
  base_entry_t lookup_entry;

  base_entry_t table_read;

  always_comb begin
    table_read = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (input_slot_high[slot / 8] && input_slot_low[slot % 8]) begin
        table_read = table_read | east_table[slot];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lookup_valid <= 1'b0;
    end else if (advance) begin
      lookup_valid <= input_valid;
    end
  end

  tcb_clock_gate u_lookup_gate (
    .clk         (core_clk),
    .enable      (advance && input_valid),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_lanes <= input_request.lanes;
    lookup_slot <= input_request.slot[3:0];
    lookup_tag <= input_request.tag;
    lookup_cp <= input_request.cp;
    lookup_attr <= input_request.attr;
    lookup_entry <= table_read;
  end

  // word index, row and swizzle
  logic [5:0] span;
  logic [LANES-1:0] outside;
  logic [LANES-1:0][7:0] row;
  logic [LANES-1:0][1:0] bank;
  logic [LANES-1:0][1:0] sub;

  for (genvar b = 0; b < 6; b++) begin : g_span
    assign span[b] = lookup_entry.order > 3'(b);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [4:0] cp;
    logic [4:0] attr;
    logic [7:0] index;

    assign cp = lookup_cp[5*l +: 5];
    assign attr = lookup_attr[5*l +: 5];
    assign index = {3'd0, cp} * {4'd0, lookup_entry.stride4} + {5'd0, attr[4:2]};
    assign row[l] = lookup_entry.base | {2'd0, index[7:2] & span};
    assign outside[l] = |(index[7:2] & ~span);

    tcb_swizzle u_swizzle (
      .mode (lookup_entry.mode),
      .word ({index[1:0], attr[1:0]}),
      .row  (row[l][3:0]),
      .slot (lookup_slot),
      .bank (bank[l]),
      .sub  (sub[l])
    );
  end

  // lanes waiting for their bank
  logic [LANES-1:0] pending;
  logic [LANES-1:0] send;
  logic dispatch_new;
  logic dispatch_clk;
  logic [LANES-1:0] dispatch_outside;
  logic [LANES-1:0][7:0] dispatch_row;
  logic [LANES-1:0][1:0] dispatch_bank;
  logic [LANES-1:0][1:0] dispatch_sub;
  logic [5:0] dispatch_tag;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pending <= '0;
      dispatch_new <= 1'b0;
    end else if (advance) begin
      pending <= lookup_lanes & {LANES{lookup_valid}};
      dispatch_new <= lookup_valid;
    end else begin
      pending <= pending & ~send;
      dispatch_new <= 1'b0;
    end
  end

  tcb_clock_gate u_dispatch_gate (
    .clk         (core_clk),
    .enable      (advance && lookup_valid),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_row <= row;
    dispatch_bank <= bank;
    dispatch_sub <= sub;
    dispatch_tag <= lookup_tag;
    dispatch_outside <= outside;
  end

  // pending still holds every enabled lane in the first cycle of a request
  assign err_read_range = dispatch_new && (|(pending & dispatch_outside));

  // one lane per bank per cycle, lowest lane first
  logic [LANES-1:0] blocked;
  logic [BANKS-1:0] credit_ok;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      blocked[l] = 1'b0;
      for (int m = 0; m < LANES; m++) begin
        if (m < l && pending[m] && dispatch_bank[m] == dispatch_bank[l]) begin
          blocked[l] = 1'b1;
        end
      end
      send[l] = pending[l] && !blocked[l] && credit_ok[dispatch_bank[l]];
    end
  end

  // the input, lookup and dispatch stages hold while a lane is left over
  assign advance = (pending & ~send) == '0;

  // routing register per bank
  logic [BANKS-1:0] route;
  logic [BANKS-1:0][1:0] route_lane;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      route[b] = 1'b0;
      route_lane[b] = 2'd0;
      for (int l = 0; l < LANES; l++) begin
        if (send[l] && dispatch_bank[l] == 2'(b)) begin
          route[b] = 1'b1;
          route_lane[b] = 2'(l);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= route;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_row[b] <= dispatch_row[route_lane[b]];
      bank_sub[b] <= dispatch_sub[route_lane[b]];
      bank_tag[b] <= {dispatch_tag, route_lane[b]};
    end
  end

  // queue credits per bank
  logic [BANKS-1:0][CREDIT_BITS-1:0] credit;

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (core_rst) begin
        credit[b] <= CREDIT_BITS'(QUEUE_DEPTH);
      end else begin
        credit[b] <= credit[b] - CREDIT_BITS'(route[b]) + CREDIT_BITS'(bank_credit[b]);
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    assign credit_ok[b] = credit[b] != '0;
  end

endmodule

module tcb_hull_path
  import tcb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,

  input  logic hs_valid,
  input  logic hs_ready,
  input  logic [6:0] hs_slot,
  input  logic [4:0] hs_cp,
  input  logic [2:0] hs_group,
  input  logic [3:0] hs_mask,
  input  logic [4*WORD_BITS-1:0] hs_data,

  output logic desc_lookup_valid,
  output logic [6:0] desc_lookup_slot,
  // attrs_m1, order and the spare bits are not needed to write a beat
  /* verilator lint_off UNUSEDSIGNAL */
  input  descriptor_t desc_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [BANKS-1:0] wr_valid,
  output logic [7:0] wr_row,
  output logic [1:0] wr_sub,
  output logic [BANKS-1:0][WORD_BITS-1:0] wr_data,

  output logic err_hull_range
);

  typedef struct packed {
    logic [3:0] slot;
    logic [4:0] cp;
    logic [2:0] group;
    logic [3:0] mask;
    logic [4*WORD_BITS-1:0] data;
  } beat_t;

  // input register
  logic input_valid;
  logic input_clk;
  beat_t input_beat;
  logic [2:0] slot_high;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= hs_valid && hs_ready;
    end
  end

  tcb_clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (hs_valid && hs_ready),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_beat <= {hs_slot[3:0], hs_cp, hs_group, hs_mask, hs_data};
    slot_high <= hs_slot[6:4];
  end

  assign desc_lookup_valid = input_valid;
  assign desc_lookup_slot = {slot_high, input_beat.slot};

  // descriptor read
  logic lookup_valid;
  logic lookup_clk;
  beat_t lookup_beat;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= input_valid;
    end
  end

  tcb_clock_gate u_lookup_gate (
    .clk         (core_clk),
    .enable      (input_valid),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_beat <= input_beat;
  end

  // descriptor arrival
  logic entry_valid;
  logic entry_clk;
  beat_t entry_beat;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= lookup_valid;
    end
  end

  tcb_clock_gate u_entry_gate (
    .clk         (core_clk),
    .enable      (lookup_valid),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_beat <= lookup_beat;
  end

  // word index and range check
  logic [7:0] index;
  logic in_range;

  assign index = {3'd0, entry_beat.cp} * {4'd0, desc_entry.stride4} + {5'd0, entry_beat.group};
  assign in_range = entry_beat.cp <= desc_entry.cps_m1 && {1'b0, entry_beat.group} < desc_entry.stride4;

  logic address_valid;
  logic address_clk;
  logic [7:0] address_row;
  logic [1:0] address_quad;
  logic [1:0] address_mode;
  logic [3:0] address_slot;
  logic [3:0] address_mask;
  logic [4*WORD_BITS-1:0] address_data;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      address_valid <= 1'b0;
      err_hull_range <= 1'b0;
    end else begin
      address_valid <= entry_valid && in_range;
      err_hull_range <= entry_valid && !in_range;
    end
  end

  tcb_clock_gate u_address_gate (
    .clk         (core_clk),
    .enable      (entry_valid && in_range),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  // an accepted beat never leaves its chunk run, so the row offset needs no mask
  always_ff @(posedge address_clk) begin
    address_row <= desc_entry.base | {2'd0, index[7:2]};
    address_quad <= index[1:0];
    address_mode <= desc_entry.mode;
    address_slot <= entry_beat.slot;
    address_mask <= entry_beat.mask;
    address_data <= entry_beat.data;
  end

  // swizzle and write routing
  logic [1:0] offset;
  logic [1:0] sub;
  logic [BANKS-1:0][1:0] word;
  logic [BANKS-1:0] route;
  logic [BANKS-1:0] route_clk;

  // every mode maps word bits [1:0] through an xor, so word k of the beat goes
  // to bank k ^ offset, where offset is the bank of word 0
  tcb_swizzle u_swizzle (
    .mode (address_mode),
    .word ({address_quad, 2'b00}),
    .row  (address_row[3:0]),
    .slot (address_slot),
    .bank (offset),
    .sub  (sub)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [WORD_BITS-1:0] data;

    assign word[b] = 2'(b) ^ offset;
    assign route[b] = address_valid && address_mask[word[b]];

    tcb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (route[b]),
      .reset       (core_rst),
      .test_enable (scan_en),
      .gclk        (route_clk[b])
    );

    always_ff @(posedge route_clk[b]) begin
      data <= address_data[WORD_BITS*word[b] +: WORD_BITS];
    end

    assign wr_data[b] = data;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      wr_valid <= '0;
    end else begin
      wr_valid <= route;
    end
  end

  always_ff @(posedge core_clk) begin
    wr_row <= address_row;
    wr_sub <= sub;
  end

endmodule

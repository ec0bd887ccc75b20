module tcb_return_path
  import tcb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,

  input  logic [BANKS-1:0] bank_valid,
  input  logic [BANKS-1:0][WORD_BITS-1:0] bank_data,
  input  logic [BANKS-1:0][7:0] bank_tag,

  output logic [BANKS-1:0] ret_valid,
  output logic [BANKS*WORD_BITS-1:0] ret_data,
  output logic [BANKS*8-1:0] ret_tag
);

  logic [BANKS-1:0] stage_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stage_valid <= '0;
      ret_valid <= '0;
    end else begin
      stage_valid <= bank_valid;
      ret_valid <= stage_valid;
    end
  end

  for (genvar q = 0; q < BANKS; q++) begin : g_lane
    logic stage_clk;
    logic ret_clk;
    logic [WORD_BITS-1:0] stage_data;
    logic [7:0] stage_tag;
    logic [WORD_BITS-1:0] ret_word;
    logic [7:0] ret_lane_tag;

    // return stage
    tcb_clock_gate u_stage_gate (
      .clk         (core_clk),
      .enable      (bank_valid[q]),
      .reset       (core_rst),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_data <= bank_data[q];
      stage_tag <= bank_tag[q];
    end

    // port register
    tcb_clock_gate u_ret_gate (
      .clk         (core_clk),
      .enable      (stage_valid[q]),
      .reset       (core_rst),
      .test_enable (scan_en),
      .gclk        (ret_clk)
    );

    always_ff @(posedge ret_clk) begin
      ret_word <= stage_data;
      ret_lane_tag <= stage_tag;
    end

    assign ret_data[WORD_BITS*q +: WORD_BITS] = ret_word;
    assign ret_tag[8*q +: 8] = ret_lane_tag;
  end

endmodule

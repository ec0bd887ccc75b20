module tcb_bank (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out,

  input  logic         req0_valid,
  input  logic [7:0]   req0_row,
  input  logic [1:0]   req0_sub,
  input  logic [7:0]   req0_tag,
  output logic         req0_credit,

  input  logic         req1_valid,
  input  logic [7:0]   req1_row,
  input  logic [1:0]   req1_sub,
  input  logic [7:0]   req1_tag,
  output logic         req1_credit,

  input  logic         req2_valid,
  input  logic [7:0]   req2_row,
  input  logic [1:0]   req2_sub,
  input  logic [7:0]   req2_tag,
  output logic         req2_credit,

  input  logic         req3_valid,
  input  logic [7:0]   req3_row,
  input  logic [1:0]   req3_sub,
  input  logic [7:0]   req3_tag,
  output logic         req3_credit,

  output logic         ret0_valid,
  output logic [127:0] ret0_data,
  output logic [7:0]   ret0_tag,

  output logic         ret1_valid,
  output logic [127:0] ret1_data,
  output logic [7:0]   ret1_tag,

  output logic         ret2_valid,
  output logic [127:0] ret2_data,
  output logic [7:0]   ret2_tag,

  output logic         ret3_valid,
  output logic [127:0] ret3_data,
  output logic [7:0]   ret3_tag,

  input  logic         wr_valid,
  input  logic [7:0]   wr_row,
  input  logic [1:0]   wr_sub,
  input  logic [127:0] wr_data
);

  localparam int PORTS = tcb_pkg::PORTS;
  localparam int SUBBANKS = tcb_pkg::SUBBANKS;
  localparam int WORD_BITS = tcb_pkg::WORD_BITS;
  localparam int ROW_BITS = 8;
  localparam int SUB_BITS = 2;
  localparam int TAG_BITS = 8;
  localparam int ENTRY_BITS = ROW_BITS + SUB_BITS + TAG_BITS;

  logic                                rst;

  logic [PORTS-1:0]                    req_valid;
  logic [PORTS-1:0][ENTRY_BITS-1:0]    req_entry;
  logic [PORTS-1:0]                    port_valid;
  logic [PORTS-1:0][ENTRY_BITS-1:0]    port_entry;
  logic                                write_valid;
  logic [ROW_BITS-1:0]                 write_row;
  logic [SUB_BITS-1:0]                 write_sub;
  logic [WORD_BITS-1:0]                write_data;

  logic [PORTS-1:0]                    head_valid;
  logic [PORTS-1:0][ENTRY_BITS-1:0]    head_entry;
  logic [PORTS-1:0][ROW_BITS-1:0]      head_row;
  logic [PORTS-1:0][SUB_BITS-1:0]      head_sub;
  logic [PORTS-1:0][TAG_BITS-1:0]      head_tag;
  logic [SUBBANKS-1:0][PORTS-1:0]      subbank_grant;
  logic [PORTS-1:0]                    granted;

  logic                                write_clk;
  logic [WORD_BITS-1:0]                sram_wdata;
  logic [SUBBANKS-1:0][WORD_BITS-1:0]  sram_rdata;

  logic [PORTS-1:0]                    issue_valid;
  logic [PORTS-1:0][SUB_BITS-1:0]      issue_sub;
  logic [PORTS-1:0][TAG_BITS-1:0]      issue_tag;
  logic [PORTS-1:0]                    access_valid;
  logic [PORTS-1:0][SUB_BITS-1:0]      access_sub;
  logic [PORTS-1:0][TAG_BITS-1:0]      access_tag;
  logic [PORTS-1:0]                    return_valid;
  logic [PORTS-1:0][WORD_BITS-1:0]     return_data;
  logic [PORTS-1:0][TAG_BITS-1:0]      return_tag;

  // chains are stitched after placement, so scan_in has no load here
  assign scan_out = '0;

  // reset register at the pin edge
  always_ff @(posedge core_clk) begin
    rst <= core_rst;
  end

  // partition input register
  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_entry[0] = {req0_row, req0_sub, req0_tag};
  assign req_entry[1] = {req1_row, req1_sub, req1_tag};
  assign req_entry[2] = {req2_row, req2_sub, req2_tag};
  assign req_entry[3] = {req3_row, req3_sub, req3_tag};

  always_ff @(posedge core_clk) begin
    if (rst) begin
      port_valid <= '0;
      write_valid <= 1'b0;
    end else begin
      port_valid <= req_valid;
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    port_entry <= req_entry;
    write_row <= wr_row;
    write_sub <= wr_sub;
    write_data <= wr_data;
  end

  // request queues
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    tcb_bank_queue #(
      .WIDTH (ENTRY_BITS)
    ) u_queue (
      .clk        (core_clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .in_valid   (port_valid[port]),
      .in_entry   (port_entry[port]),
      .grant      (granted[port]),
      .head_valid (head_valid[port]),
      .head_entry (head_entry[port])
    );

    assign head_row[port] = head_entry[port][ENTRY_BITS-1 -: ROW_BITS];
    assign head_sub[port] = head_entry[port][TAG_BITS +: SUB_BITS];
    assign head_tag[port] = head_entry[port][TAG_BITS-1:0];
  end

  // write data, shared by the four sub-banks
  tcb_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (write_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sram_wdata <= write_data;
  end

  // sub-bank arbitration and SRAM input register
  for (genvar sub = 0; sub < SUBBANKS; sub++) begin : g_subbank
    logic                write_hit;
    logic [PORTS-1:0]    request;
    logic [PORTS-1:0]    grant;
    logic [ROW_BITS-1:0] address;
    logic                sram_ce;
    logic                sram_we;
    logic [ROW_BITS-1:0] sram_addr;

    assign write_hit = write_valid & (write_sub == SUB_BITS'(sub));

    for (genvar port = 0; port < PORTS; port++) begin : g_request
      assign request[port] = head_valid[port] & (head_sub[port] == SUB_BITS'(sub));
    end

    tcb_bank_arbiter #(
      .PORTS (PORTS)
    ) u_arbiter (
      .clk     (core_clk),
      .rst     (rst),
      .write   (write_hit),
      .request (request),
      .grant   (grant)
    );

    assign subbank_grant[sub] = grant;

    always_comb begin
      address = write_hit ? write_row : '0;
      for (int port = 0; port < PORTS; port++)
        address = address | (grant[port] ? head_row[port] : '0);
    end

    always_ff @(posedge core_clk) begin
      if (rst) begin
        sram_ce <= 1'b0;
        sram_we <= 1'b0;
      end else begin
        sram_ce <= write_hit | (|grant);
        sram_we <= write_hit;
      end
    end

    always_ff @(posedge core_clk) begin
      sram_addr <= address;
    end

    tcb_sram_256x128 u_sram (
      .clk   (core_clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata),
      .rdata (sram_rdata[sub])
    );
  end

  always_comb begin
    granted = '0;
    for (int sub = 0; sub < SUBBANKS; sub++)
      granted = granted | subbank_grant[sub];
  end

  // Select, tag and valid follow the read through the SRAM input register
  // and again through the SRAM itself, so that back-to-back reads of one
  // SRAM by two ports are steered by their own select.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      issue_valid <= '0;
      access_valid <= '0;
      return_valid <= '0;
    end else begin
      issue_valid <= granted;
      access_valid <= issue_valid;
      return_valid <= access_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_sub <= head_sub;
    issue_tag <= head_tag;
    access_sub <= issue_sub;
    access_tag <= issue_tag;
  end

  // read crossbar and partition output register
  for (genvar port = 0; port < PORTS; port++) begin : g_return
    logic                 return_clk;
    logic [WORD_BITS-1:0] data;
    logic [TAG_BITS-1:0]  tag;

    tcb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (access_valid[port]),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (return_clk)
    );

    always_ff @(posedge return_clk) begin
      data <= sram_rdata[access_sub[port]];
      tag <= access_tag[port];
    end

    assign return_data[port] = data;
    assign return_tag[port] = tag;
  end

  // a credit returns at the edge where the request wins its sub-bank
  assign req0_credit = issue_valid[0];
  assign req1_credit = issue_valid[1];
  assign req2_credit = issue_valid[2];
  assign req3_credit = issue_valid[3];

  assign ret0_valid = return_valid[0];
  assign ret0_data = return_data[0];
  assign ret0_tag = return_tag[0];

  assign ret1_valid = return_valid[1];
  assign ret1_data = return_data[1];
  assign ret1_tag = return_tag[1];

  assign ret2_valid = return_valid[2];
  assign ret2_data = return_data[2];
  assign ret2_tag = return_tag[2];

  assign ret3_valid = return_valid[3];
  assign ret3_data = return_data[3];
  assign ret3_tag = return_tag[3];

endmodule

module tcb_pc_store (
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,

  input  logic pc_wr_valid,
  output logic pc_wr_ready,
  input  logic [6:0] pc_wr_slot,
  input  logic pc_wr_half,
  input  logic [255:0] pc_wr_data,

  input  logic pc_rd_valid,
  output logic pc_rd_ready,
  input  logic [6:0] pc_rd_slot,
  input  logic pc_rd_half,

  output logic pc_rsp_valid,
  output logic [255:0] pc_rsp_data
);

  // channel turn
  logic give_write;

  always_comb begin
    give_write = pc_wr_ready;
    if (!pc_wr_ready && !pc_rd_ready) begin
      give_write = 1'b1;
    end else if (pc_wr_valid && pc_rd_valid) begin
      give_write = pc_rd_ready;
    end else if (pc_wr_valid || pc_rd_valid) begin
      give_write = pc_wr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pc_wr_ready <= 1'b0;
      pc_rd_ready <= 1'b0;
    end else begin
      pc_wr_ready <= give_write;
      pc_rd_ready <= !give_write;
    end
  end

  // port input register
  logic write_accept;
  logic read_accept;
  logic access_valid;
  logic access_write;
  logic [7:0] access_address;
  logic access_clk;
  logic [255:0] access_data;

  assign write_accept = pc_wr_valid && pc_wr_ready;
  assign read_accept = pc_rd_valid && pc_rd_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= write_accept || read_accept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_accept || read_accept) begin
      access_write <= write_accept;
      access_address <= pc_wr_ready ? {pc_wr_slot, pc_wr_half} : {pc_rd_slot, pc_rd_half};
    end
  end

  tcb_clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (write_accept),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_data <= pc_wr_data;
  end

  // sram input register
  logic sram_ce;
  logic sram_we;
  logic [7:0] sram_address;
  logic sram_clk;
  logic [255:0] sram_wdata;
  logic [255:0] sram_rdata;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sram_ce <= 1'b0;
    end else begin
      sram_ce <= access_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      sram_we <= access_write;
      sram_address <= access_address;
    end
  end

  tcb_clock_gate u_sram_gate (
    .clk         (core_clk),
    .enable      (access_valid && access_write),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (sram_clk)
  );

  always_ff @(posedge sram_clk) begin
    sram_wdata <= access_data;
  end

  tcb_sram_256x128 u_sram_low (
    .clk   (core_clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_address),
    .wdata (sram_wdata[127:0]),
    .rdata (sram_rdata[127:0])
  );

  tcb_sram_256x128 u_sram_high (
    .clk   (core_clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_address),
    .wdata (sram_wdata[255:128]),
    .rdata (sram_rdata[255:128])
  );

  // response register
  logic read_done;
  logic response_clk;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_done <= 1'b0;
      pc_rsp_valid <= 1'b0;
    end else begin
      read_done <= sram_ce && !sram_we;
      pc_rsp_valid <= read_done;
    end
  end

  tcb_clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (read_done),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    pc_rsp_data <= sram_rdata;
  end

endmodule

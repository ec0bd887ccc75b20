module tcb_reg_file
  import tcb_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_async,
  input  logic             scan_en,

  // crossing from the register side
  input  logic             request,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [7:0]       write_data,
  output logic             acknowledge,
  output logic [31:0]      read_data,

  output logic [SLOTS-1:0] slot_allowed,
  output logic [1:0]       swizzle,
  output logic [6:0]       slot_select,

  input  logic [7:0]       allocated_count,
  input  logic [8:0]       free_chunks,
  input  logic             waiting,
  input  logic [4:0]       errors,

  input  logic [9:0]       wave_state,

  output logic             desc_request,
  input  logic             desc_granted,
  input  logic             desc_valid,
  input  logic [63:0]      desc_data
);

  localparam logic [7:0] SLOT_LIMIT = 8'h00;
  localparam logic [7:0] SWIZZLE = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] ERROR = 8'h03;
  localparam logic [7:0] SLOT_SELECT = 8'h04;
  localparam logic [7:0] WAVE_STATE = 8'h05;
  localparam logic [7:0] DESC_LO = 8'h06;
  localparam logic [7:0] DESC_HI = 8'h07;

  logic request_sync;

  tcb_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_sync)
  );

  // access sequence
  logic       execute;
  logic       desc_wait;
  logic       start;
  logic       access_write;
  logic [7:0] access_address;
  logic [7:0] access_data;
  logic       desc_read;

  // No data loads in reset, so a reset never changes what the register side samples. rst
  // trails the reset's assertion by an edge, so rst_async holds off the start as well.
  assign start = ~rst & ~rst_async & request_sync & ~execute & ~desc_wait & ~acknowledge;

  // the register side holds these from its request until the acknowledge returns
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= write;
      access_address <= address;
      access_data <= write_data;
    end
  end

  assign desc_read = ~access_write & ((access_address == DESC_LO) | (access_address == DESC_HI));
  assign desc_request = execute & desc_read;

  // a core reset clears the sequence, and a request still up is carried out again
  always_ff @(posedge clk) begin
    if (rst) begin
      execute <= 1'b0;
      desc_wait <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      execute <= start | (desc_request & ~desc_granted);
      desc_wait <= (desc_request & desc_granted) | (desc_wait & ~desc_valid);
      acknowledge <= (execute & ~desc_read) | (desc_wait & desc_valid) | (acknowledge & request_sync);
    end
  end

  // registers
  logic       write_strobe;
  logic [7:0] slot_limit;
  logic [4:0] error;

  assign write_strobe = execute & access_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_limit <= 8'd128;
      swizzle <= 2'd0;
      slot_select <= 7'd0;
    end else if (write_strobe) begin
      if (access_address == SLOT_LIMIT) begin
        slot_limit <= access_data;
      end
      if (access_address == SWIZZLE) begin
        swizzle <= access_data[1:0];
      end
      if (access_address == SLOT_SELECT) begin
        slot_select <= access_data[6:0];
      end
    end
  end

  // the limit is also kept as one flag per slot, so the allocator needs no comparators
  logic allowed_clk;

  tcb_clock_gate u_allowed_gate (
    .clk         (clk),
    .enable      (write_strobe & (access_address == SLOT_LIMIT)),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (allowed_clk)
  );

  always_ff @(posedge allowed_clk) begin
    if (rst) begin
      slot_allowed <= '1;
    end else begin
      for (int i = 0; i < SLOTS; i++)
        slot_allowed[i] <= access_data > 8'(i);
    end
  end

  // a new error at the edge of a clearing write stays set
  logic [4:0] error_clear;

  assign error_clear = (write_strobe & (access_address == ERROR)) ? access_data[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error <= 5'd0;
    end else begin
      error <= (error & ~error_clear) | errors;
    end
  end

  // read data
  logic        register_read;
  logic        desc_return;
  logic [31:0] register_value;

  assign register_read = ~rst & execute & ~access_write & ~desc_read;
  assign desc_return = ~rst & desc_wait & desc_valid;

  always_comb begin
    case (access_address)
      SLOT_LIMIT: register_value = {24'd0, slot_limit};
      SWIZZLE: register_value = {30'd0, swizzle};
      STATUS: register_value = {7'd0, waiting, 7'd0, free_chunks, allocated_count};
      ERROR: register_value = {27'd0, error};
      SLOT_SELECT: register_value = {25'd0, slot_select};
      WAVE_STATE: register_value = {22'd0, wave_state};
      default: register_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (register_read) begin
      read_data <= register_value;
    end else if (desc_return) begin
      read_data <= access_address[0] ? desc_data[63:32] : desc_data[31:0];
    end
  end

endmodule

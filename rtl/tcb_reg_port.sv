module tcb_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  // core reset, synchronized to reg_clk
  input  logic        core_rst,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  // no register takes write data above bit 7
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  // crossing to the core side
  output logic        request,
  output logic        write,
  output logic [7:0]  address,
  output logic [7:0]  write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic       acknowledge_sync;
  logic       answered;
  logic       released;
  logic [1:0] held;
  logic       take;
  logic       complete;
  logic       finish;
  logic       abandon;

  tcb_sync u_acknowledge_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // A new request waits until the core has dropped the acknowledge of the previous one. Both
  // loads are held off in reset, because request and reg_ack are cleared then and reg_req alone
  // would reload the crossing data while the core may still be sampling it.
  assign take = ~reg_rst & reg_req & ~request & ~reg_ack & ~acknowledge_sync;

  // An acknowledge seen during a core reset may be one that the reset has undone, so nothing
  // completes until the core reset has ended here, which is after it has ended in the core.
  assign complete = ~reg_rst & ~core_rst & request & acknowledge_sync & ~answered;

  // After reg_req falls, the request and reg_ack are held until the core acknowledge has been
  // seen on four more edges.
  assign finish = released & acknowledge_sync & (held == 2'd3);

  // An answered request whose reg_req is low during a core reset is dropped at once, so that the
  // core does not carry it out again. One whose reg_req stays high is carried out again.
  assign abandon = core_rst & answered & ~reg_req;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
      answered <= 1'b0;
      released <= 1'b0;
      held <= 2'd0;
      reg_ack <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (finish | abandon) begin
        request <= 1'b0;
      end
      if (take) begin
        answered <= 1'b0;
      end else if (complete) begin
        answered <= 1'b1;
      end
      if (take) begin
        released <= 1'b0;
      end else if (answered & ~reg_req) begin
        released <= 1'b1;
      end
      held <= (released & acknowledge_sync) ? held + 2'd1 : 2'd0;
      if (complete) begin
        reg_ack <= 1'b1;
      end else if (finish | abandon) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // no reset on the crossing data, so a reset of either side never changes what the other samples
  always_ff @(posedge reg_clk) begin
    if (take) begin
      write <= reg_write;
      address <= reg_addr;
      write_data <= reg_wdata[7:0];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (complete) begin
      reg_rdata <= read_data;
    end
  end

endmodule

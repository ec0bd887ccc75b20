module tcb_desc
  import tcb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // allocation write, two edges after the commit
  input  logic        commit,
  input  logic        committed,
  input  logic [6:0]  write_slot,
  input  descriptor_t write_entry,

  // register read
  input  logic        read_request,
  output logic        read_granted,
  input  logic [6:0]  read_slot,
  output logic        read_valid,
  output logic [63:0] read_data,

  // hull lookup
  output logic        hs_ready,
  input  logic        desc_lookup_valid,
  input  logic [6:0]  desc_lookup_slot,
  output descriptor_t desc_entry
);

  logic       write;
  logic       read_wait;
  logic       read_go;
  logic       lookup_done;
  logic [6:0] read_address;

  // a commit wins the port, and commits are at least four edges apart, so a refused read is granted next cycle
  assign read_granted = read_request & ~commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      hs_ready <= 1'b0;
      write <= 1'b0;
      read_wait <= 1'b0;
      read_go <= 1'b0;
      read_valid <= 1'b0;
      lookup_done <= 1'b0;
    end else begin
      hs_ready <= ~(commit | read_request);
      write <= committed;
      read_wait <= read_granted;
      read_go <= read_wait;
      read_valid <= read_go;
      lookup_done <= desc_lookup_valid;
    end
  end

  // a copy of the selected slot keeps the register fanout off the SRAM address
  always_ff @(posedge clk) begin
    if (read_granted) begin
      read_address <= read_slot;
    end
  end

  // one access per cycle: allocation write, then register read, then hull lookup
  logic [6:0] address;

  assign address = write ? write_slot : read_go ? read_address : desc_lookup_slot;

  tcb_sram_128x64 u_sram (
    .clk   (clk),
    .ce    (write | read_go | desc_lookup_valid),
    .we    (write),
    .addr  (address),
    .wdata (write_entry),
    .rdata (read_data)
  );

  logic entry_clk;

  tcb_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (lookup_done),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    desc_entry <= read_data;
  end

endmodule

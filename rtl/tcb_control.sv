module tcb_control
  import tcb_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst,
  input  logic                    core_rst_async,
  input  logic                    core_rst_reg,
  input  logic                    reg_clk,
  input  logic                    reg_rst,
  input  logic                    scan_en,

  input  logic                    alloc_req_valid,
  output logic                    alloc_req_ready,
  input  logic [4:0]              alloc_req_cps,
  input  logic [4:0]              alloc_req_attrs,
  output logic                    alloc_rsp_valid,
  output logic [6:0]              alloc_rsp_slot,

  input  logic                    wave_launch_valid,
  output logic                    wave_launch_ready,
  input  logic [6:0]              wave_launch_slot,
  input  logic                    wave_launch_last,
  input  logic                    wave_launch_empty,
  input  logic                    wave_retire_valid,
  output logic                    wave_retire_ready,
  input  logic [6:0]              wave_retire_slot,

  input  logic                    reg_req,
  output logic                    reg_ack,
  input  logic                    reg_write,
  input  logic [7:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic [31:0]             reg_rdata,

  // east base table write
  output logic                    east_write,
  output logic [6:0]              east_write_slot,
  output base_entry_t             east_write_entry,

  output logic                    hs_ready,
  input  logic                    desc_lookup_valid,
  input  logic [6:0]              desc_lookup_slot,
  output descriptor_t             desc_entry,

  input  logic                    err_hull_range,
  input  logic                    err_read_range
);

  // wave counters
  logic [SLOTS-1:0] new_slots;
  logic [SLOTS-1:0] allocated;
  logic [6:0]       launch_slot;
  logic [SLOTS-1:0] launch_select;
  logic [SLOTS-1:0] retire_select;
  logic             freed_launch;
  logic             freed_retire;
  logic [2:0]       wave_errors;
  logic [6:0]       slot_select;
  logic [9:0]       wave_state;

  tcb_wave u_wave (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .wave_launch_valid (wave_launch_valid),
    .wave_launch_ready (wave_launch_ready),
    .wave_launch_slot  (wave_launch_slot),
    .wave_launch_last  (wave_launch_last),
    .wave_launch_empty (wave_launch_empty),
    .wave_retire_valid (wave_retire_valid),
    .wave_retire_ready (wave_retire_ready),
    .wave_retire_slot  (wave_retire_slot),
    .new_slots         (new_slots),
    .allocated         (allocated),
    .launch_slot       (launch_slot),
    .launch_select     (launch_select),
    .retire_select     (retire_select),
    .freed_launch      (freed_launch),
    .freed_retire      (freed_retire),
    .errors            (wave_errors),
    .read_slot         (slot_select),
    .read_state        (wave_state)
  );

  // allocator
  logic             commit;
  logic             committed;
  logic [6:0]       slot;
  descriptor_t      descriptor;
  logic [SLOTS-1:0] slot_allowed;
  logic [1:0]       swizzle;
  logic [7:0]       launch_base;
  logic [2:0]       launch_order;
  logic [7:0]       retire_base;
  logic [2:0]       retire_order;
  logic [7:0]       allocated_count;
  logic [8:0]       free_chunks;
  logic             waiting;

  tcb_alloc u_alloc (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .alloc_req_valid (alloc_req_valid),
    .alloc_req_ready (alloc_req_ready),
    .alloc_req_cps   (alloc_req_cps),
    .alloc_req_attrs (alloc_req_attrs),
    .alloc_rsp_valid (alloc_rsp_valid),
    .alloc_rsp_slot  (alloc_rsp_slot),
    .allocated       (allocated),
    .slot_allowed    (slot_allowed),
    .swizzle         (swizzle),
    .freed_launch    (freed_launch),
    .freed_retire    (freed_retire),
    .launch_base     (launch_base),
    .launch_order    (launch_order),
    .retire_base     (retire_base),
    .retire_order    (retire_order),
    .commit          (commit),
    .committed       (committed),
    .new_slots       (new_slots),
    .slot            (slot),
    .descriptor      (descriptor),
    .allocated_count (allocated_count),
    .free_chunks     (free_chunks),
    .waiting         (waiting)
  );

  // east base table write
  assign east_write = committed;
  assign east_write_slot = slot;
  assign east_write_entry.mode = descriptor.mode;
  assign east_write_entry.stride4 = descriptor.stride4;
  assign east_write_entry.order = descriptor.order;
  assign east_write_entry.base = descriptor.base;

  // west base table
  tcb_base u_base (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .write         (committed),
    .write_slots   (new_slots),
    .write_slot    (slot),
    .write_base    (descriptor.base),
    .write_order   (descriptor.order),
    .launch_slot   (launch_slot),
    .launch_select (launch_select),
    .retire_select (retire_select),
    .launch_base   (launch_base),
    .launch_order  (launch_order),
    .retire_base   (retire_base),
    .retire_order  (retire_order)
  );

  // descriptor table
  logic        desc_request;
  logic        desc_granted;
  logic        desc_valid;
  logic [63:0] desc_data;

  tcb_desc u_desc (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .commit            (commit),
    .committed         (committed),
    .write_slot        (slot),
    .write_entry       (descriptor),
    .read_request      (desc_request),
    .read_granted      (desc_granted),
    .read_slot         (slot_select),
    .read_valid        (desc_valid),
    .read_data         (desc_data),
    .hs_ready          (hs_ready),
    .desc_lookup_valid (desc_lookup_valid),
    .desc_lookup_slot  (desc_lookup_slot),
    .desc_entry        (desc_entry)
  );

  // register block
  logic        request;
  logic        write;
  logic [7:0]  address;
  logic [7:0]  write_data;
  logic        acknowledge;
  logic [31:0] read_data;

  tcb_reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .reg_rst     (reg_rst),
    .core_rst    (core_rst_reg),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .request     (request),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .acknowledge (acknowledge),
    .read_data   (read_data)
  );

  tcb_reg_file u_reg_file (
    .clk             (core_clk),
    .rst             (core_rst),
    .rst_async       (core_rst_async),
    .scan_en         (scan_en),
    .request         (request),
    .write           (write),
    .address         (address),
    .write_data      (write_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .slot_allowed    (slot_allowed),
    .swizzle         (swizzle),
    .slot_select     (slot_select),
    .allocated_count (allocated_count),
    .free_chunks     (free_chunks),
    .waiting         (waiting),
    .errors          ({wave_errors, err_read_range, err_hull_range}),
    .wave_state      (wave_state),
    .desc_request    (desc_request),
    .desc_granted    (desc_granted),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data)
  );

endmodule

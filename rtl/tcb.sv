module tcb
  import tcb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  // the top's own chains (bits 3 to 0) are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic hs_valid,
  output logic hs_ready,
  input  logic [6:0] hs_slot,
  input  logic [4:0] hs_cp,
  input  logic [2:0] hs_group,
  input  logic [3:0] hs_mask,
  input  logic [511:0] hs_data,

  input  logic dom0_req_valid,
  output logic dom0_req_ready,
  input  logic [3:0] dom0_req_lanes,
  input  logic [6:0] dom0_req_slot,
  input  logic [5:0] dom0_req_tag,
  input  logic [19:0] dom0_req_cp,
  input  logic [19:0] dom0_req_attr,
  output logic [3:0] dom0_ret_valid,
  output logic [511:0] dom0_ret_data,
  output logic [31:0] dom0_ret_tag,

  input  logic dom1_req_valid,
  output logic dom1_req_ready,
  input  logic [3:0] dom1_req_lanes,
  input  logic [6:0] dom1_req_slot,
  input  logic [5:0] dom1_req_tag,
  input  logic [19:0] dom1_req_cp,
  input  logic [19:0] dom1_req_attr,
  output logic [3:0] dom1_ret_valid,
  output logic [511:0] dom1_ret_data,
  output logic [31:0] dom1_ret_tag,

  input  logic dom2_req_valid,
  output logic dom2_req_ready,
  input  logic [3:0] dom2_req_lanes,
  input  logic [6:0] dom2_req_slot,
  input  logic [5:0] dom2_req_tag,
  input  logic [19:0] dom2_req_cp,
  input  logic [19:0] dom2_req_attr,
  output logic [3:0] dom2_ret_valid,
  output logic [511:0] dom2_ret_data,
  output logic [31:0] dom2_ret_tag,

  input  logic dom3_req_valid,
  output logic dom3_req_ready,
  input  logic [3:0] dom3_req_lanes,
  input  logic [6:0] dom3_req_slot,
  input  logic [5:0] dom3_req_tag,
  input  logic [19:0] dom3_req_cp,
  input  logic [19:0] dom3_req_attr,
  output logic [3:0] dom3_ret_valid,
  output logic [511:0] dom3_ret_data,
  output logic [31:0] dom3_ret_tag,

  input  logic alloc_req_valid,
  output logic alloc_req_ready,
  input  logic [4:0] alloc_req_cps,
  input  logic [4:0] alloc_req_attrs,
  output logic alloc_rsp_valid,
  output logic [6:0] alloc_rsp_slot,

  input  logic wave_launch_valid,
  output logic wave_launch_ready,
  input  logic [6:0] wave_launch_slot,
  input  logic wave_launch_last,
  input  logic wave_launch_empty,
  input  logic wave_retire_valid,
  output logic wave_retire_ready,
  input  logic [6:0] wave_retire_slot,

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
  output logic [255:0] pc_rsp_data,

  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata
);

  // resets
  logic core_rst;
  logic reg_rst;
  logic [BANKS-1:0] bank_rst;

  tcb_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  tcb_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  // the register port learns of a core reset from its own synchronizer
  logic core_rst_reg;

  tcb_reset_sync u_core_reset_reg_sync (
    .clk       (reg_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_reg)
  );

  // Every unit and every bank gets its own registered copy of the reset, so
  // that no single reset net spans the die. keep stops synthesis from merging
  // the equal registers back into one.
  logic control_rst;
  logic hull_rst;
  logic pc_rst;
  logic [PORTS-1:0] request_rst;
  logic [PORTS-1:0] return_rst;

  (* keep *) always_ff @(posedge core_clk) control_rst <= core_rst;
  (* keep *) always_ff @(posedge core_clk) hull_rst <= core_rst;
  (* keep *) always_ff @(posedge core_clk) pc_rst <= core_rst;

  for (genvar port = 0; port < PORTS; port++) begin : g_port_rst
    (* keep *) always_ff @(posedge core_clk) request_rst[port] <= core_rst;
    (* keep *) always_ff @(posedge core_clk) return_rst[port] <= core_rst;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_rst
    (* keep *) always_ff @(posedge core_clk) bank_rst[bank] <= core_rst;
  end

  // The units clear their readies and response valids two edges after core_rst rises, so the
  // ports are also gated by a reset synchronizer copy beside each group of pins, which falls with
  // core_rst_n. One gating net from the clock corner could not reach every port within its
  // budget. A copy may release an edge before or after core_rst, while the units' own resets
  // still hold their readies and valids low.
  logic hull_port_enable;
  logic domain_port_enable;
  logic control_port_enable;
  logic pc_port_enable;

  tcb_port_reset_sync u_hull_port_reset_sync (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .enable (hull_port_enable)
  );

  tcb_port_reset_sync u_domain_port_reset_sync (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .enable (domain_port_enable)
  );

  tcb_port_reset_sync u_control_port_reset_sync (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .enable (control_port_enable)
  );

  tcb_port_reset_sync u_pc_port_reset_sync (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .enable (pc_port_enable)
  );

  logic hs_ready_unit;
  logic [PORTS-1:0] req_ready_unit;
  logic [PORTS-1:0][3:0] ret_valid_unit;
  logic alloc_req_ready_unit;
  logic alloc_rsp_valid_unit;
  logic wave_launch_ready_unit;
  logic wave_retire_ready_unit;
  logic pc_wr_ready_unit;
  logic pc_rd_ready_unit;
  logic pc_rsp_valid_unit;

  assign hs_ready = hs_ready_unit & hull_port_enable;
  assign dom0_req_ready = req_ready_unit[0] & domain_port_enable;
  assign dom1_req_ready = req_ready_unit[1] & domain_port_enable;
  assign dom2_req_ready = req_ready_unit[2] & domain_port_enable;
  assign dom3_req_ready = req_ready_unit[3] & domain_port_enable;
  assign dom0_ret_valid = ret_valid_unit[0] & {4{domain_port_enable}};
  assign dom1_ret_valid = ret_valid_unit[1] & {4{domain_port_enable}};
  assign dom2_ret_valid = ret_valid_unit[2] & {4{domain_port_enable}};
  assign dom3_ret_valid = ret_valid_unit[3] & {4{domain_port_enable}};
  assign alloc_req_ready = alloc_req_ready_unit & control_port_enable;
  assign alloc_rsp_valid = alloc_rsp_valid_unit & control_port_enable;
  assign wave_launch_ready = wave_launch_ready_unit & control_port_enable;
  assign wave_retire_ready = wave_retire_ready_unit & control_port_enable;
  assign pc_wr_ready = pc_wr_ready_unit & pc_port_enable;
  assign pc_rd_ready = pc_rd_ready_unit & pc_port_enable;
  assign pc_rsp_valid = pc_rsp_valid_unit & pc_port_enable;

  // control
  logic east_write;
  logic [6:0] east_write_slot;
  base_entry_t east_write_entry;
  descriptor_t desc_entry;
  logic desc_lookup_valid;
  logic [6:0] desc_lookup_slot;
  logic err_hull_range;
  logic [PORTS-1:0] err_read_range;

  tcb_control u_control (
    .core_clk          (core_clk),
    .core_rst          (control_rst),
    .core_rst_async    (core_rst),
    .core_rst_reg      (core_rst_reg),
    .reg_clk           (reg_clk),
    .reg_rst           (reg_rst),
    .scan_en           (scan_en),
    .alloc_req_valid   (alloc_req_valid & control_port_enable),
    .alloc_req_ready   (alloc_req_ready_unit),
    .alloc_req_cps     (alloc_req_cps),
    .alloc_req_attrs   (alloc_req_attrs),
    .alloc_rsp_valid   (alloc_rsp_valid_unit),
    .alloc_rsp_slot    (alloc_rsp_slot),
    .wave_launch_valid (wave_launch_valid & control_port_enable),
    .wave_launch_ready (wave_launch_ready_unit),
    .wave_launch_slot  (wave_launch_slot),
    .wave_launch_last  (wave_launch_last),
    .wave_launch_empty (wave_launch_empty),
    .wave_retire_valid (wave_retire_valid & control_port_enable),
    .wave_retire_ready (wave_retire_ready_unit),
    .wave_retire_slot  (wave_retire_slot),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .east_write        (east_write),
    .east_write_slot   (east_write_slot),
    .east_write_entry  (east_write_entry),
    .hs_ready          (hs_ready_unit),
    .desc_lookup_valid (desc_lookup_valid),
    .desc_lookup_slot  (desc_lookup_slot),
    .desc_entry        (desc_entry),
    .err_hull_range    (err_hull_range),
    .err_read_range    (|err_read_range)
  );

  // hull writes
  logic [BANKS-1:0] wr_valid;
  logic [7:0] wr_row;
  logic [1:0] wr_sub;
  logic [BANKS-1:0][WORD_BITS-1:0] wr_data;

  tcb_hull_path u_hull (
    .core_clk          (core_clk),
    .core_rst          (hull_rst),
    .scan_en           (scan_en),
    .hs_valid          (hs_valid & hull_port_enable),
    .hs_ready          (hs_ready_unit),
    .hs_slot           (hs_slot),
    .hs_cp             (hs_cp),
    .hs_group          (hs_group),
    .hs_mask           (hs_mask),
    .hs_data           (hs_data),
    .desc_lookup_valid (desc_lookup_valid),
    .desc_lookup_slot  (desc_lookup_slot),
    .desc_entry        (desc_entry),
    .wr_valid          (wr_valid),
    .wr_row            (wr_row),
    .wr_sub            (wr_sub),
    .wr_data           (wr_data),
    .err_hull_range    (err_hull_range)
  );

  // Every copy of the east base table takes the same writes. Each pair of request paths reads its
  // own copy, so that no table bit drives the read trees of all four ports. One, two or four
  // copies serve.
  localparam int EAST_TABLE_COPIES = 2;
  localparam int PORTS_PER_COPY = PORTS / EAST_TABLE_COPIES;

  base_entry_t [EAST_TABLE_COPIES-1:0][SLOTS-1:0] east_tables;

  for (genvar copy = 0; copy < EAST_TABLE_COPIES; copy++) begin : g_east
    tcb_east_table u_east (
      .clk         (core_clk),
      .scan_en     (scan_en),
      .write       (east_write),
      .write_slot  (east_write_slot),
      .write_entry (east_write_entry),
      .entries     (east_tables[copy])
    );
  end

  // domain requests, indexed [port][bank]
  logic [PORTS-1:0][BANKS-1:0] req_valid;
  logic [PORTS-1:0][BANKS-1:0][7:0] req_row;
  logic [PORTS-1:0][BANKS-1:0][1:0] req_sub;
  logic [PORTS-1:0][BANKS-1:0][7:0] req_tag;
  logic [PORTS-1:0][BANKS-1:0] req_credit;
  logic [PORTS-1:0][BANKS-1:0] ret_valid;
  logic [PORTS-1:0][BANKS-1:0][WORD_BITS-1:0] ret_data;
  logic [PORTS-1:0][BANKS-1:0][7:0] ret_tag;

  tcb_request_path u_request0 (
    .core_clk       (core_clk),
    .core_rst       (request_rst[0]),
    .scan_en        (scan_en),
    .req_valid      (dom0_req_valid & domain_port_enable),
    .req_ready      (req_ready_unit[0]),
    .req_lanes      (dom0_req_lanes),
    .req_slot       (dom0_req_slot),
    .req_tag        (dom0_req_tag),
    .req_cp         (dom0_req_cp),
    .req_attr       (dom0_req_attr),
    .east_table     (east_tables[0 / PORTS_PER_COPY]),
    .bank_valid     (req_valid[0]),
    .bank_row       (req_row[0]),
    .bank_sub       (req_sub[0]),
    .bank_tag       (req_tag[0]),
    .bank_credit    (req_credit[0]),
    .err_read_range (err_read_range[0])
  );

  tcb_request_path u_request1 (
    .core_clk       (core_clk),
    .core_rst       (request_rst[1]),
    .scan_en        (scan_en),
    .req_valid      (dom1_req_valid & domain_port_enable),
    .req_ready      (req_ready_unit[1]),
    .req_lanes      (dom1_req_lanes),
    .req_slot       (dom1_req_slot),
    .req_tag        (dom1_req_tag),
    .req_cp         (dom1_req_cp),
    .req_attr       (dom1_req_attr),
    .east_table     (east_tables[1 / PORTS_PER_COPY]),
    .bank_valid     (req_valid[1]),
    .bank_row       (req_row[1]),
    .bank_sub       (req_sub[1]),
    .bank_tag       (req_tag[1]),
    .bank_credit    (req_credit[1]),
    .err_read_range (err_read_range[1])
  );

  tcb_request_path u_request2 (
    .core_clk       (core_clk),
    .core_rst       (request_rst[2]),
    .scan_en        (scan_en),
    .req_valid      (dom2_req_valid & domain_port_enable),
    .req_ready      (req_ready_unit[2]),
    .req_lanes      (dom2_req_lanes),
    .req_slot       (dom2_req_slot),
    .req_tag        (dom2_req_tag),
    .req_cp         (dom2_req_cp),
    .req_attr       (dom2_req_attr),
    .east_table     (east_tables[2 / PORTS_PER_COPY]),
    .bank_valid     (req_valid[2]),
    .bank_row       (req_row[2]),
    .bank_sub       (req_sub[2]),
    .bank_tag       (req_tag[2]),
    .bank_credit    (req_credit[2]),
    .err_read_range (err_read_range[2])
  );

  tcb_request_path u_request3 (
    .core_clk       (core_clk),
    .core_rst       (request_rst[3]),
    .scan_en        (scan_en),
    .req_valid      (dom3_req_valid & domain_port_enable),
    .req_ready      (req_ready_unit[3]),
    .req_lanes      (dom3_req_lanes),
    .req_slot       (dom3_req_slot),
    .req_tag        (dom3_req_tag),
    .req_cp         (dom3_req_cp),
    .req_attr       (dom3_req_attr),
    .east_table     (east_tables[3 / PORTS_PER_COPY]),
    .bank_valid     (req_valid[3]),
    .bank_row       (req_row[3]),
    .bank_sub       (req_sub[3]),
    .bank_tag       (req_tag[3]),
    .bank_credit    (req_credit[3]),
    .err_read_range (err_read_range[3])
  );

  // top chains
  assign scan_out[3:0] = '0;

  // banks, bank q feeds return lane q of every port

  tcb_bank u_bank0 (
    .core_clk    (core_clk),
    .core_rst    (bank_rst[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .req0_valid  (req_valid[0][0]),
    .req0_row    (req_row[0][0]),
    .req0_sub    (req_sub[0][0]),
    .req0_tag    (req_tag[0][0]),
    .req0_credit (req_credit[0][0]),
    .ret0_valid  (ret_valid[0][0]),
    .ret0_data   (ret_data[0][0]),
    .ret0_tag    (ret_tag[0][0]),
    .req1_valid  (req_valid[1][0]),
    .req1_row    (req_row[1][0]),
    .req1_sub    (req_sub[1][0]),
    .req1_tag    (req_tag[1][0]),
    .req1_credit (req_credit[1][0]),
    .ret1_valid  (ret_valid[1][0]),
    .ret1_data   (ret_data[1][0]),
    .ret1_tag    (ret_tag[1][0]),
    .req2_valid  (req_valid[2][0]),
    .req2_row    (req_row[2][0]),
    .req2_sub    (req_sub[2][0]),
    .req2_tag    (req_tag[2][0]),
    .req2_credit (req_credit[2][0]),
    .ret2_valid  (ret_valid[2][0]),
    .ret2_data   (ret_data[2][0]),
    .ret2_tag    (ret_tag[2][0]),
    .req3_valid  (req_valid[3][0]),
    .req3_row    (req_row[3][0]),
    .req3_sub    (req_sub[3][0]),
    .req3_tag    (req_tag[3][0]),
    .req3_credit (req_credit[3][0]),
    .ret3_valid  (ret_valid[3][0]),
    .ret3_data   (ret_data[3][0]),
    .ret3_tag    (ret_tag[3][0]),
    .wr_valid    (wr_valid[0]),
    .wr_row      (wr_row),
    .wr_sub      (wr_sub),
    .wr_data     (wr_data[0])
  );

  tcb_bank u_bank1 (
    .core_clk    (core_clk),
    .core_rst    (bank_rst[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .req0_valid  (req_valid[0][1]),
    .req0_row    (req_row[0][1]),
    .req0_sub    (req_sub[0][1]),
    .req0_tag    (req_tag[0][1]),
    .req0_credit (req_credit[0][1]),
    .ret0_valid  (ret_valid[0][1]),
    .ret0_data   (ret_data[0][1]),
    .ret0_tag    (ret_tag[0][1]),
    .req1_valid  (req_valid[1][1]),
    .req1_row    (req_row[1][1]),
    .req1_sub    (req_sub[1][1]),
    .req1_tag    (req_tag[1][1]),
    .req1_credit (req_credit[1][1]),
    .ret1_valid  (ret_valid[1][1]),
    .ret1_data   (ret_data[1][1]),
    .ret1_tag    (ret_tag[1][1]),
    .req2_valid  (req_valid[2][1]),
    .req2_row    (req_row[2][1]),
    .req2_sub    (req_sub[2][1]),
    .req2_tag    (req_tag[2][1]),
    .req2_credit (req_credit[2][1]),
    .ret2_valid  (ret_valid[2][1]),
    .ret2_data   (ret_data[2][1]),
    .ret2_tag    (ret_tag[2][1]),
    .req3_valid  (req_valid[3][1]),
    .req3_row    (req_row[3][1]),
    .req3_sub    (req_sub[3][1]),
    .req3_tag    (req_tag[3][1]),
    .req3_credit (req_credit[3][1]),
    .ret3_valid  (ret_valid[3][1]),
    .ret3_data   (ret_data[3][1]),
    .ret3_tag    (ret_tag[3][1]),
    .wr_valid    (wr_valid[1]),
    .wr_row      (wr_row),
    .wr_sub      (wr_sub),
    .wr_data     (wr_data[1])
  );

  tcb_bank u_bank2 (
    .core_clk    (core_clk),
    .core_rst    (bank_rst[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8]),
    .req0_valid  (req_valid[0][2]),
    .req0_row    (req_row[0][2]),
    .req0_sub    (req_sub[0][2]),
    .req0_tag    (req_tag[0][2]),
    .req0_credit (req_credit[0][2]),
    .ret0_valid  (ret_valid[0][2]),
    .ret0_data   (ret_data[0][2]),
    .ret0_tag    (ret_tag[0][2]),
    .req1_valid  (req_valid[1][2]),
    .req1_row    (req_row[1][2]),
    .req1_sub    (req_sub[1][2]),
    .req1_tag    (req_tag[1][2]),
    .req1_credit (req_credit[1][2]),
    .ret1_valid  (ret_valid[1][2]),
    .ret1_data   (ret_data[1][2]),
    .ret1_tag    (ret_tag[1][2]),
    .req2_valid  (req_valid[2][2]),
    .req2_row    (req_row[2][2]),
    .req2_sub    (req_sub[2][2]),
    .req2_tag    (req_tag[2][2]),
    .req2_credit (req_credit[2][2]),
    .ret2_valid  (ret_valid[2][2]),
    .ret2_data   (ret_data[2][2]),
    .ret2_tag    (ret_tag[2][2]),
    .req3_valid  (req_valid[3][2]),
    .req3_row    (req_row[3][2]),
    .req3_sub    (req_sub[3][2]),
    .req3_tag    (req_tag[3][2]),
    .req3_credit (req_credit[3][2]),
    .ret3_valid  (ret_valid[3][2]),
    .ret3_data   (ret_data[3][2]),
    .ret3_tag    (ret_tag[3][2]),
    .wr_valid    (wr_valid[2]),
    .wr_row      (wr_row),
    .wr_sub      (wr_sub),
    .wr_data     (wr_data[2])
  );

  tcb_bank u_bank3 (
    .core_clk    (core_clk),
    .core_rst    (bank_rst[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10]),
    .req0_valid  (req_valid[0][3]),
    .req0_row    (req_row[0][3]),
    .req0_sub    (req_sub[0][3]),
    .req0_tag    (req_tag[0][3]),
    .req0_credit (req_credit[0][3]),
    .ret0_valid  (ret_valid[0][3]),
    .ret0_data   (ret_data[0][3]),
    .ret0_tag    (ret_tag[0][3]),
    .req1_valid  (req_valid[1][3]),
    .req1_row    (req_row[1][3]),
    .req1_sub    (req_sub[1][3]),
    .req1_tag    (req_tag[1][3]),
    .req1_credit (req_credit[1][3]),
    .ret1_valid  (ret_valid[1][3]),
    .ret1_data   (ret_data[1][3]),
    .ret1_tag    (ret_tag[1][3]),
    .req2_valid  (req_valid[2][3]),
    .req2_row    (req_row[2][3]),
    .req2_sub    (req_sub[2][3]),
    .req2_tag    (req_tag[2][3]),
    .req2_credit (req_credit[2][3]),
    .ret2_valid  (ret_valid[2][3]),
    .ret2_data   (ret_data[2][3]),
    .ret2_tag    (ret_tag[2][3]),
    .req3_valid  (req_valid[3][3]),
    .req3_row    (req_row[3][3]),
    .req3_sub    (req_sub[3][3]),
    .req3_tag    (req_tag[3][3]),
    .req3_credit (req_credit[3][3]),
    .ret3_valid  (ret_valid[3][3]),
    .ret3_data   (ret_data[3][3]),
    .ret3_tag    (ret_tag[3][3]),
    .wr_valid    (wr_valid[3]),
    .wr_row      (wr_row),
    .wr_sub      (wr_sub),
    .wr_data     (wr_data[3])
  );

  // returns
  tcb_return_path u_return0 (
    .core_clk   (core_clk),
    .core_rst   (return_rst[0]),
    .scan_en    (scan_en),
    .bank_valid (ret_valid[0]),
    .bank_data  (ret_data[0]),
    .bank_tag   (ret_tag[0]),
    .ret_valid  (ret_valid_unit[0]),
    .ret_data   (dom0_ret_data),
    .ret_tag    (dom0_ret_tag)
  );

  tcb_return_path u_return1 (
    .core_clk   (core_clk),
    .core_rst   (return_rst[1]),
    .scan_en    (scan_en),
    .bank_valid (ret_valid[1]),
    .bank_data  (ret_data[1]),
    .bank_tag   (ret_tag[1]),
    .ret_valid  (ret_valid_unit[1]),
    .ret_data   (dom1_ret_data),
    .ret_tag    (dom1_ret_tag)
  );

  tcb_return_path u_return2 (
    .core_clk   (core_clk),
    .core_rst   (return_rst[2]),
    .scan_en    (scan_en),
    .bank_valid (ret_valid[2]),
    .bank_data  (ret_data[2]),
    .bank_tag   (ret_tag[2]),
    .ret_valid  (ret_valid_unit[2]),
    .ret_data   (dom2_ret_data),
    .ret_tag    (dom2_ret_tag)
  );

  tcb_return_path u_return3 (
    .core_clk   (core_clk),
    .core_rst   (return_rst[3]),
    .scan_en    (scan_en),
    .bank_valid (ret_valid[3]),
    .bank_data  (ret_data[3]),
    .bank_tag   (ret_tag[3]),
    .ret_valid  (ret_valid_unit[3]),
    .ret_data   (dom3_ret_data),
    .ret_tag    (dom3_ret_tag)
  );

  // patch constants
  tcb_pc_store u_pc (
    .core_clk     (core_clk),
    .core_rst     (pc_rst),
    .scan_en      (scan_en),
    .pc_wr_valid  (pc_wr_valid & pc_port_enable),
    .pc_wr_ready  (pc_wr_ready_unit),
    .pc_wr_slot   (pc_wr_slot),
    .pc_wr_half   (pc_wr_half),
    .pc_wr_data   (pc_wr_data),
    .pc_rd_valid  (pc_rd_valid & pc_port_enable),
    .pc_rd_ready  (pc_rd_ready_unit),
    .pc_rd_slot   (pc_rd_slot),
    .pc_rd_half   (pc_rd_half),
    .pc_rsp_valid (pc_rsp_valid_unit),
    .pc_rsp_data  (pc_rsp_data)
  );

endmodule

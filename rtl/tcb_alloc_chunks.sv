module tcb_alloc_chunks
  import tcb_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // search for the armed request
  input  logic [MAX_ORDER:0] order_onehot,
  output logic               found,
  output logic [7:0]         base,

  // run of the commit at the previous edge
  input  logic               take,
  input  logic [7:0]         take_base,
  input  logic [2:0]         take_order,

  // slots freed at the previous edge, and the west entries of the slots now in the wave apply stage
  input  logic               freed_launch,
  input  logic               freed_retire,
  input  logic [7:0]         launch_base,
  input  logic [2:0]         launch_order,
  input  logic [7:0]         retire_base,
  input  logic [2:0]         retire_order,

  output logic [8:0]         free_chunks
);

  // free flag of every aligned run, order k and run j at node(k, j)
  localparam int NODES = 2 * CHUNKS - ((2 * CHUNKS) >> (MAX_ORDER + 1));

  function automatic int node(int order, int run);
    return 2 * CHUNKS - ((2 * CHUNKS) >> order) + run;
  endfunction

  function automatic logic [CHUNKS-1:0] run_mask(logic [7:0] run_base, logic [2:0] run_order);
    logic [7:0] high;
    high = 8'hff << run_order;
    for (int c = 0; c < CHUNKS; c++)
      run_mask[c] = ((8'(c) ^ run_base) & high) == 8'd0;
  endfunction

  function automatic logic signed [9:0] run_size(logic valid, logic [2:0] run_order);
    return valid ? 10'sd1 <<< run_order : 10'sd0;
  endfunction

  logic [NODES-1:0] free_tree;
  logic [NODES-1:0] tree_next;

  // runs of the slots in the wave apply stage, used at the edge after a free
  logic [7:0] release_launch_base;
  logic [2:0] release_launch_order;
  logic [7:0] release_retire_base;
  logic [2:0] release_retire_order;

  always_ff @(posedge clk) begin
    release_launch_base <= launch_base;
    release_launch_order <= launch_order;
    release_retire_base <= retire_base;
    release_retire_order <= retire_order;
  end

  // map update
  logic [CHUNKS-1:0] kept;
  logic [CHUNKS-1:0] taken;

  assign kept = free_tree[CHUNKS-1:0]
              | (run_mask(release_launch_base, release_launch_order) & {CHUNKS{freed_launch}})
              | (run_mask(release_retire_base, release_retire_order) & {CHUNKS{freed_retire}});
  assign taken = run_mask(take_base, take_order) & {CHUNKS{take}};

  for (genvar k = 0; k <= MAX_ORDER; k++) begin : g_level
    for (genvar j = 0; j < (CHUNKS >> k); j++) begin : g_run
      assign tree_next[node(k, j)] = (&kept[j*(1<<k) +: (1<<k)]) & ~(|taken[j*(1<<k) +: (1<<k)]);
    end
  end

  logic map_clk;

  tcb_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (freed_launch | freed_retire | take),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (rst) begin
      free_tree <= '1;
    end else begin
      free_tree <= tree_next;
    end
  end

  // the count trails the map by one edge
  logic signed [9:0] change;

  always_ff @(posedge clk) begin
    if (rst) begin
      change <= 10'sd0;
      free_chunks <= 9'(CHUNKS);
    end else begin
      change <= run_size(freed_launch, release_launch_order)
              + run_size(freed_retire, release_retire_order)
              - run_size(take, take_order);
      free_chunks <= 9'(10'(free_chunks) + change);
    end
  end

  // search: a free run of the wanted order is flagged at its first chunk
  logic [CHUNKS-1:0] candidates;

  for (genvar c = 0; c < CHUNKS; c++) begin : g_candidate
    logic [MAX_ORDER:0] terms;
    for (genvar k = 0; k <= MAX_ORDER; k++) begin : g_order
      if (c % (1 << k) == 0) begin : g_aligned
        assign terms[k] = order_onehot[k] & free_tree[node(k, c >> k)];
      end else begin : g_unaligned
        assign terms[k] = 1'b0;
      end
    end
    assign candidates[c] = |terms;
  end

  tcb_alloc_first #(
    .BITS (8)
  ) u_first_run (
    .request (candidates),
    .found   (found),
    .index   (base)
  );

endmodule

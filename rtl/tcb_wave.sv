module tcb_wave
  import tcb_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             wave_launch_valid,
  output logic             wave_launch_ready,
  input  logic [6:0]       wave_launch_slot,
  input  logic             wave_launch_last,
  input  logic             wave_launch_empty,
  input  logic             wave_retire_valid,
  output logic             wave_retire_ready,
  input  logic [6:0]       wave_retire_slot,

  // slot committed at the previous edge
  input  logic [SLOTS-1:0] new_slots,

  output logic [SLOTS-1:0] allocated,

  // slots in the apply stage, for the west table reads
  output logic [6:0]       launch_slot,
  output logic [SLOTS-1:0] launch_select,
  output logic [SLOTS-1:0] retire_select,

  // slots freed at the previous edge
  output logic             freed_launch,
  output logic             freed_retire,

  // error bits 2 to 4, one edge after the ignored operation
  output logic [2:0]       errors,

  // state of the selected slot, one edge old
  input  logic [6:0]       read_slot,
  output logic [9:0]       read_state
);

  localparam int GROUPS = 4;
  localparam int GROUP_SLOTS = SLOTS / GROUPS;

  typedef struct packed {
    logic [6:0] slot;
    logic       last;
    logic       empty;
    logic       retired;
  } launch_t;

  logic launch_ready;
  logic retire_ready;
  logic blocked;

  assign wave_launch_ready = launch_ready;
  assign wave_retire_ready = retire_ready;

  // port registers
  logic       port_launch;
  launch_t    port_entry;
  logic       port_retire;
  logic [6:0] port_retire_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_launch <= 1'b0;
      port_retire <= 1'b0;
    end else begin
      port_launch <= wave_launch_valid & launch_ready;
      port_retire <= wave_retire_valid & retire_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_entry.slot <= wave_launch_slot;
    port_entry.last <= wave_launch_last;
    port_entry.empty <= wave_launch_empty;
    port_entry.retired <= 1'b0;
    port_retire_slot <= wave_retire_slot;
  end

  // holding queue
  // The ready falls two edges after a blocked launch was accepted, so the launches accepted at
  // those two edges wait here, the older in entry 0. The queue drains ahead of the port
  // register, which keeps the launches in order.
  logic [1:0]    held_valid;
  launch_t [1:0] held;
  launch_t [1:0] held_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 2'b00;
    end else if (blocked) begin
      held_valid[0] <= held_valid[0] | port_launch;
      held_valid[1] <= held_valid[1] | (held_valid[0] & port_launch);
    end else begin
      held_valid[0] <= held_valid[0] & (held_valid[1] | port_launch);
      held_valid[1] <= held_valid[1] & port_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (blocked) begin
      held[0] <= held_valid[0] ? held_next[0] : port_entry;
      held[1] <= held_valid[1] ? held_next[1] : port_entry;
    end else begin
      held[0] <= held_valid[1] ? held_next[1] : port_entry;
      held[1] <= port_entry;
    end
  end

  // next launch, the queue first
  logic    next_launch;
  launch_t next;

  assign next_launch = held_valid[0] | port_launch;
  assign next = held_valid[0] ? held_next[0] : port_entry;

  // apply stage, with the slot numbers predecoded in two fields
  logic        launch;
  logic        retire;
  logic        launch_last;
  logic        launch_empty;
  logic        launch_retired;
  logic [7:0]  launch_high;
  logic [7:0]  adding_high;
  logic [15:0] launch_low;
  logic [7:0]  retire_high;
  logic [15:0] retire_low;

  // A blocked launch stays in the apply stage and is tried again at every edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      launch_ready <= 1'b0;
      retire_ready <= 1'b0;
      launch <= 1'b0;
      retire <= 1'b0;
      launch_high <= 8'd0;
      adding_high <= 8'd0;
      retire_high <= 8'd0;
    end else begin
      launch_ready <= ~blocked;
      retire_ready <= 1'b1;
      if (!blocked) begin
        launch <= next_launch;
        launch_high <= {8{next_launch}} & (8'd1 << next.slot[6:4]);
        adding_high <= {8{next_launch & ~next.empty & ~next.retired}} & (8'd1 << next.slot[6:4]);
      end
      retire <= port_retire;
      retire_high <= {8{port_retire}} & (8'd1 << port_retire_slot[6:4]);
    end
  end

  always_ff @(posedge clk) begin
    if (!blocked) begin
      launch_slot <= next.slot;
      launch_last <= next.last;
      launch_empty <= next.empty;
      launch_retired <= next.retired;
      launch_low <= 16'd1 << next.slot[3:0];
    end
    retire_low <= 16'd1 << port_retire_slot[3:0];
  end

  // each slot updates itself, so no slot multiplexer lies on the count path
  logic [SLOTS-1:0] launch_hits;
  logic [SLOTS-1:0] retire_hits;
  logic [SLOTS-1:0] frees;
  logic [SLOTS-1:0] retire_idles;
  logic [SLOTS-1:0] launch_waits;
  logic [SLOTS-1:0][9:0] states;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic       slot_clk;
    logic [7:0] count;
    logic       closed;
    logic       slot_allocated;
    logic       live;
    logic       live_closed;
    logic       zero;
    logic       one;
    logic       full;
    logic       launch_applied;
    logic       adding;
    logic       adds;
    logic       retire_applied;
    logic       next_closed;
    logic       next_zero;

    // A slot committed at the previous edge is written one edge late and counts as allocated
    // and open meanwhile. Its count is already 0, as every free slot's is.
    assign live = slot_allocated | new_slots[i];
    assign live_closed = closed & ~new_slots[i];

    // adding_high holds only launches that add a wave, which keeps launch_empty off the count path
    assign launch_select[i] = launch_high[i / 16] & launch_low[i % 16];
    assign adding = adding_high[i / 16] & launch_low[i % 16];
    assign retire_select[i] = retire_high[i / 16] & retire_low[i % 16];

    assign zero = count == 8'd0;
    assign one = count == 8'd1;
    assign full = count == 8'd255;

    // A retire in the cycle of a launch of the same slot counts against the launched wave, so a
    // launch at count 255 is applied beside a retire of its slot and the count stays 255.
    assign adds = adding & live & (~full | retire_select[i]);
    assign launch_applied = (launch_select[i] & live & (launch_empty | launch_retired)) | adds;
    assign retire_applied = retire_select[i] & live & (~zero | adds);

    assign next_closed = live_closed | (launch_applied & (launch_last | launch_empty));
    assign next_zero = (zero & (~adds | retire_applied)) | (one & ~adds & retire_applied);

    tcb_clock_gate u_gate (
      .clk         (clk),
      .enable      (new_slots[i] | launch_select[i] | retire_select[i]),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        count <= 8'd0;
        closed <= 1'b0;
        slot_allocated <= 1'b0;
      end else begin
        count <= count + (8'(adds) - 8'(retire_applied));
        closed <= next_closed;
        slot_allocated <= live & ~frees[i];
      end
    end

    assign allocated[i] = slot_allocated;
    assign launch_hits[i] = launch_select[i] & live;
    assign retire_hits[i] = retire_select[i] & live;
    assign frees[i] = live & next_closed & next_zero;
    assign retire_idles[i] = retire_hits[i] & zero & ~adds;
    assign launch_waits[i] = adding & live & full & ~retire_select[i];
    assign states[i] = {live, live_closed, count};
  end

  // frees, reduced in groups at the edge and across groups after it
  logic [SLOTS-1:0]  launch_frees;
  logic [SLOTS-1:0]  retire_frees;
  logic [GROUPS-1:0] launch_freed_groups;
  logic [GROUPS-1:0] retire_freed_groups;

  assign launch_frees = frees & launch_hits;
  assign retire_frees = frees & retire_hits & ~launch_hits;

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_freed_groups <= '0;
      retire_freed_groups <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        launch_freed_groups[g] <= |launch_frees[g*GROUP_SLOTS +: GROUP_SLOTS];
        retire_freed_groups[g] <= |retire_frees[g*GROUP_SLOTS +: GROUP_SLOTS];
      end
    end
  end

  assign freed_launch = |launch_freed_groups;
  assign freed_retire = |retire_freed_groups;

  // block, reduced in groups like the frees but within the cycle
  logic [GROUPS-1:0] blocked_groups;

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      blocked_groups[g] = |launch_waits[g*GROUP_SLOTS +: GROUP_SLOTS];
  end

  assign blocked = |blocked_groups;

  // retire taken by a held launch
  // A retire that finds its slot at count 0 while a launch of the slot is held belongs to that
  // launch's wave, which finished before the launch reached the counters. The older such entry
  // takes it and later adds no wave.
  logic       retire_idle;
  logic [1:0] held_match;
  logic [1:0] folds;

  assign retire_idle = |retire_idles;

  for (genvar k = 0; k < 2; k++) begin : g_held
    assign held_match[k] = held_valid[k] & ~held[k].empty & ~held[k].retired
                         & retire_high[held[k].slot[6:4]] & retire_low[held[k].slot[3:0]];

    always_comb begin
      held_next[k] = held[k];
      held_next[k].retired = held[k].retired | folds[k];
    end
  end

  assign folds[0] = retire_idle & held_match[0];
  assign folds[1] = retire_idle & held_match[1] & ~held_match[0];

  // errors
  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= 3'd0;
    end else begin
      errors[0] <= retire_idle & ~(|held_match);
      errors[1] <= retire & ~(|retire_hits);
      errors[2] <= launch & ~(|launch_hits);
    end
  end

  // register read
  always_ff @(posedge clk) begin
    read_state <= states[read_slot];
  end

endmodule

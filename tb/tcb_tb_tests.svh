logic [31:0] random_state = 32'h1234_5678;

function automatic logic [31:0] random_word();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state;
endfunction

function automatic int random_below(int limit);
  return int'(random_word() % 32'(limit));
endfunction

logic [255:0] pc_written [128];

// background traffic on written patches: conflicting reads, waves and patch constants
bit traffic_stop = 1'b0;
bit traffic_running = 1'b0;
int traffic_slots [$];

task automatic traffic();
  int slot;
  int cps [4];
  int attrs [4];
  int constant_slot;
  int constant_wait;
  logic [3:0] lanes;
  traffic_running = 1'b1;
  constant_slot = 0;
  constant_wait = 0;
  while (!traffic_stop) begin
    @(negedge core_clk);
    for (int port = 0; port < 4; port++) begin
      if (port_queue[port].size() < 3 && random_below(100) < 45) begin
        slot = traffic_slots[random_below(traffic_slots.size())];
        lanes = 4'(random_below(15) + 1);
        for (int lane = 0; lane < 4; lane++) begin
          cps[lane] = random_below(patch[slot].cps);
          attrs[lane] = random_below(stride_of(patch[slot].attrs));
        end
        push_read(port, slot, lanes, cps, attrs, 1'b0);
      end
    end
    slot = traffic_slots[random_below(traffic_slots.size())];
    if (random_below(100) < 10)
      launch(slot);
    else if (random_below(100) < 10 && launched[slot] > 1)
      retire(slot);

    // a write to an open patch, then a read of the same half once the write is taken
    if (constant_wait == 0 && write_queue.size() == 0 && read_queue.size() == 0) begin
      constant_slot = traffic_slots[random_below(traffic_slots.size())];
      pc_written[constant_slot] = constant_value(constant_slot + edge_count);
      pc_write(constant_slot, constant_slot[0], pc_written[constant_slot]);
      constant_wait = 1;
    end else if (constant_wait == 1 && write_queue.size() == 0) begin
      pc_read(constant_slot, constant_slot[0], pc_written[constant_slot]);
      constant_wait = 2;
    end else if (constant_wait >= 2) begin
      constant_wait = constant_wait == 40 ? 0 : constant_wait + 1;
    end
  end
  traffic_running = 1'b0;
endtask

// four patches of 32 control points by 16 attributes, one per port
task automatic set_up_read_patches(output int slots [4]);
  for (int port = 0; port < 4; port++)
    allocate(32, 16, slots[port]);
  for (int port = 0; port < 4; port++) begin
    write_patch(slots[port]);
    for (int wave = 0; wave < 8; wave++)
      launch(slots[port]);
  end
  drain(1'b1, "set-up");
endtask

// every port reads one word of every bank in every cycle, each on its own sub-bank
task automatic peak_reads(int slots [4], int steps);
  for (int step = 0; step < steps; step++)
    for (int port = 0; port < 4; port++)
      push_group_read(port, slots[port], (5 * step + port) % 32, (port + step) % 4, 1'b1);
endtask

// every port reads sub-bank 0 of every bank, so the queues fill
task automatic conflicting_reads(int slots [4], int steps);
  for (int step = 0; step < steps; step++)
    for (int port = 0; port < 4; port++)
      push_group_read(port, slots[(port + step) % 4], (3 * step + port) % 32, 0, 1'b0);
endtask

task automatic test_workload();
  int slots [4];
  int culled;
  int steps;
  int from;
  int to;
  int returned;
  real rate;

  set_up_read_patches(slots);
  steps = 1500;
  accepted_exact_first = 0;
  peak_reads(slots, steps);

  // allocations, culls, waves and patch constants beside the reads
  for (int round = 0; round < 14; round++) begin
    allocate(1 + round % 3, 4, culled);
    pc_write(culled, round[0], constant_value(round));
    pc_written[culled] = constant_value(round);
    cycles(8);
    launch(culled, 1'b0, 1'b1);
    pc_read(culled, round[0], constant_value(round));
    launch(slots[round % 4]);
    retire(slots[(round + 1) % 4]);
    cycles(12);
    release_slot(culled);
    cycles(60);
  end
  drain(1'b1, "workload");

  // steady state, clear of the pipeline filling and emptying
  from = accepted_exact_first + READ_LATENCY + 20;
  to = accepted_exact_last + READ_LATENCY - 20;
  returned = 0;
  for (int at = from; at < to; at++)
    if (returned_at.exists(at))
      returned += returned_at[at];
  rate = real'(returned) / real'(to - from);
  $display("FIGURE read_rate %.3f", rate);
  $display("FIGURE read_latency_cycles %0d", longest_exact);
  $display("FIGURE steady_start_ns %.1f", real'(from) * core_period);
  $display("FIGURE steady_end_ns %.1f", real'(to) * core_period);
  if (rate < 16.0)
    fail($sformatf("read rate %.3f per cycle, the peak is 16", rate));
  if (shortest_exact != READ_LATENCY || longest_exact != READ_LATENCY)
    fail($sformatf("conflict-free latency from %0d to %0d cycles", shortest_exact, longest_exact));

  // the patches retire and free
  for (int port = 0; port < 4; port++)
    close_patch(slots[port]);
  drain(1'b1, "workload end");
  reg_check(STATUS, status_word());
  reg_check(ERROR, 32'h0);
endtask

// Transfers held through a core reset, taken in the first cycle after it. Every slot is free
// then, so the hull and patch-constant write ports can't legally be used in that cycle.
task automatic first_cycle_transfers();
  read_t request;
  for (int port = 0; port < 4; port++) begin
    request.slot = 7'd9;
    request.tag = 6'(port + 40);
    request.lanes = port == 3 ? 4'h2 : 4'h0;
    request.cps = '0;
    request.attrs = '0;
    request.known = '0;
    request.exact = 1'b0;
    request.first = 0;
    for (int lane = 0; lane < 4; lane++) begin
      request.bank[lane] = 3'd4;
      request.subbank[lane] = 3'd4;
      request.value[lane] = '0;
    end
    port_queue[port].push_back(request);
  end

  void'(predict_alloc(1, 1));
  alloc_queue.push_back('{cps_m1: 5'd0, attrs_m1: 5'd0, start: 0, accept: -1, slot: 0, response: COMMIT_DELAY + 1});
  launch_queue.push_back('{slot: 7'd5, last: 1'b0, empty: 1'b0});
  retire_queue.push_back('{slot: 7'd6, last: 1'b0, empty: 1'b0});
  pc_read(3, 1'b1, '0, 1'b0);
endtask

task automatic check_first_cycle(string which);
  int waited;
  waited = 0;
  while (waited < RELEASE_SETTLE + 1 && !(alloc_queue.size() == 0 && read_queue.size() == 0 && !launch_held && !retire_held
         && port_queue[0].size() == 0 && port_queue[1].size() == 0 && port_queue[2].size() == 0 && port_queue[3].size() == 0)) begin
    @(negedge core_clk);
    waited++;
  end
  if (alloc_queue.size() != 0 || read_queue.size() != 0 || launch_held || retire_held)
    fail($sformatf("%s: transfers held through the core reset were not taken when it ended", which));
  for (int port = 0; port < 4; port++)
    if (port_queue[port].size() != 0)
      fail($sformatf("%s: dom%0d request held through the core reset was not taken when it ended", which, port));
endtask

// core reset alone in mid-traffic, then the queues, credits and wave counts in later traffic
task automatic core_reset_in_traffic();
  int slots [4];
  int extra;

  reg_write_word(SLOT_LIMIT, 32'd40);
  slot_limit = 40;
  reg_write_word(SWIZZLE, 32'd2);
  swizzle_mode = 2;
  reg_write_word(SLOT_SELECT, 32'd2);
  set_up_read_patches(slots);
  allocate(8, 8, extra);
  traffic_slots = '{slots[0], slots[1], slots[2]};
  traffic_stop = 1'b0;
  fork
    traffic();
  join_none
  cycles(30);
  write_patch(extra);
  conflicting_reads(slots, 20);
  cycles(57);

  // beats outside the patch and an allocation in flight when the reset comes, none of which may leave a trace
  for (int beat = 0; beat < 40; beat++)
    push_beat(extra, 8 + beat % 24, beat % 2, 4'hF);
  cycles(12);
  alloc_queue.push_back('{cps_m1: 5'd3, attrs_m1: 5'd3, start: 0, accept: -1, slot: -1, response: 0});
  cycles(1);
  traffic_stop = 1'b1;
  core_reset_assert();
  wait (!traffic_running);
  flush();
  mirror_reset();
  first_cycle_transfers();
  #(20 * reg_period);
  core_reset_release();
  check_first_cycle("core reset in traffic");
  drain(1'b1, "first cycle after the core reset");

  // state after the reset
  reg_check(STATUS, status_word());
  reg_check(ERROR, 32'h18, 32'h3B);
  reg_write_word(ERROR, 32'h3F);
  reg_check(ERROR, 32'h0);
  reg_check(SLOT_LIMIT, 32'd128);
  reg_check(SWIZZLE, 32'd0);
  reg_check(SLOT_SELECT, 32'd0);
  for (int slot = 1; slot < 5; slot++) begin
    reg_write_word(SLOT_SELECT, 32'(slot));
    reg_check(WAVE_STATE, 32'h0);
  end

  // later traffic at peak, then with the queues full, then at peak again
  set_up_read_patches(slots);
  accepted_exact_first = 0;
  peak_reads(slots, 300);
  drain(1'b1, "peak after the core reset");
  conflicting_reads(slots, 200);
  drain(1'b1, "conflicts after the core reset");
  peak_reads(slots, 300);
  drain(1'b1, "peak after the conflicts");
  for (int port = 0; port < 4; port++) begin
    launch(slots[port]);
    launch(slots[port]);
    retire(slots[port]);
  end
  drain(1'b1, "waves after the core reset");
  for (int port = 0; port < 4; port++) begin
    reg_write_word(SLOT_SELECT, 32'(slots[port]));
    reg_check(WAVE_STATE, 32'h200 | 32'(launched[slots[port]]));
  end
  for (int port = 0; port < 4; port++)
    close_patch(slots[port]);
  close_patch(0);
  drain(1'b1, "close after the core reset");
  reg_check(STATUS, status_word());
  reg_check(ERROR, 32'h0);
endtask

// core reset alone at each phase of a register access
task automatic core_reset_at_phase(int phase, bit write, int gap, int delay);
  logic [31:0] old_limit;
  logic [31:0] new_limit;
  logic [31:0] result;
  bit ok;
  string which;
  which = $sformatf("core reset in phase %0d of a register %0s, %0d cycles after the last access", phase,
                    write ? "write" : "read", gap);
  old_limit = 32'h21;
  new_limit = 32'h37;
  reg_write_word(SLOT_LIMIT, old_limit);
  repeat (gap) @(negedge reg_clk);

  reg_start(write, SLOT_LIMIT, new_limit);
  case (phase)
    0, 1: cycles(delay);
    2: begin
      reg_wait(1'b1, ok);
      result = reg_rdata;
    end
    default: begin
      reg_wait(1'b1, ok);
      result = reg_rdata;
      reg_req = 1'b0;
      cycles(1);
    end
  endcase
  core_reset_assert();
  flush();
  mirror_reset();
  #(20 * reg_period);
  core_reset_release();

  if (phase < 2) begin
    reg_wait(1'b1, ok);
    result = reg_rdata;
    if (!ok)
      fail($sformatf("%s: no reg_ack", which));
  end

  // the request stays up long enough for the core to see it again after its reset
  if (phase == 2)
    repeat (10) @(negedge reg_clk);
  reg_req = 1'b0;
  reg_wait(1'b0, ok);
  if (!ok)
    fail($sformatf("%s: reg_ack stays high", which));

  if (!write) begin
    if (phase == 0 && result !== 32'd128)
      fail($sformatf("%s: read %08h, expected the reset value 00000080", which, result));
    if (phase == 1 && result !== 32'd128 && result !== old_limit)
      fail($sformatf("%s: read %08h, expected 00000080 or %08h", which, result, old_limit));
    if (phase >= 2 && result !== old_limit)
      fail($sformatf("%s: read %08h, expected %08h", which, result, old_limit));
    reg_check(SLOT_LIMIT, 32'd128);
  end else begin
    reg_access(1'b0, SLOT_LIMIT, 32'h0, result);
    if (phase <= 2 && result !== new_limit)
      fail($sformatf("%s: SLOT_LIMIT %08h afterwards, expected %08h", which, result, new_limit));
    if (phase > 2 && result !== new_limit && result !== 32'd128)
      fail($sformatf("%s: SLOT_LIMIT %08h afterwards, expected %08h or 00000080", which, result, new_limit));
  end
  reg_write_word(SLOT_LIMIT, 32'd128);
endtask

task automatic test_core_reset();
  core_reset_in_traffic();

  // the request before the core sees it, the acknowledge on its way, high, and after the request fell
  for (int write = 0; write < 2; write++) begin
    core_reset_at_phase(0, write[0], 10, 1);
    core_reset_at_phase(0, write[0], 0, 1);
    core_reset_at_phase(0, write[0], 0, 2);
    core_reset_at_phase(1, write[0], 0, 7);
    core_reset_at_phase(2, write[0], 0, 0);
    core_reset_at_phase(3, write[0], 0, 0);
  end
endtask

// register reset alone at each phase of an access, with core traffic running throughout
task automatic reg_reset_at_phase(int phase, bit write);
  logic [31:0] old_select;
  logic [31:0] new_select;
  logic [31:0] result;
  bit ok;
  string which;
  which = $sformatf("register reset in phase %0d of a register %0s", phase, write ? "write" : "read");
  old_select = 32'(phase + 8 * write);
  new_select = 32'h55 + 32'(phase);
  reg_write_word(SLOT_SELECT, old_select);

  reg_start(write, SLOT_SELECT, new_select);
  case (phase)
    0: @(negedge reg_clk);
    1: repeat (3) @(negedge reg_clk);
    2: reg_wait(1'b1, ok);
    default: begin
      reg_wait(1'b1, ok);
      reg_req = 1'b0;
    end
  endcase
  reg_reset_assert();
  @(negedge reg_clk);
  reg_req = 1'b0;
  repeat (20) @(negedge reg_clk);
  reg_rst_n = 1'b1;
  reg_reset_edge = reg_cycles;

  // an access in the first cycle after the reset ends
  reg_access(1'b0, SLOT_SELECT, 32'h0, result);
  if (write && phase < 2 && result !== old_select && result !== new_select)
    fail($sformatf("%s: SLOT_SELECT %08h, expected %08h or %08h", which, result, old_select, new_select));
  if (write && phase >= 2 && result !== new_select)
    fail($sformatf("%s: SLOT_SELECT %08h, expected %08h", which, result, new_select));
  if (!write && result !== old_select)
    fail($sformatf("%s: SLOT_SELECT %08h, expected %08h", which, result, old_select));
  reg_check(SLOT_LIMIT, 32'd50);
  reg_check(SWIZZLE, 32'd1);
endtask

// Register reset while a request is up, which stays up for half the reset with the address and
// data changing. Only the access in flight may change a register, and only as it was asked.
task automatic reg_reset_during_request(int delay, bit write);
  logic [31:0] old_select;
  logic [31:0] new_select;
  logic [31:0] result;
  string which;
  which = $sformatf("register reset %0d cycles into a register %0s held through it", delay, write ? "write" : "read");
  old_select = 32'h60 + 32'(delay);
  new_select = 32'h70 + 32'(delay);
  reg_write_word(SLOT_SELECT, old_select);

  reg_start(write, SLOT_SELECT, new_select);
  repeat (delay) @(negedge reg_clk);
  reg_reset_assert();
  for (int cycle = 0; cycle < 10; cycle++) begin
    reg_write = 1'b1;
    case (cycle % 4)
      0: begin
        reg_addr = SLOT_LIMIT;
        reg_wdata = 32'd7;
      end
      1: begin
        reg_addr = SWIZZLE;
        reg_wdata = 32'd2;
      end
      2: begin
        reg_addr = ERROR;
        reg_wdata = 32'h3F;
      end
      default: begin
        reg_addr = SLOT_SELECT;
        reg_wdata = 32'h11 + 32'(cycle);
      end
    endcase
    @(negedge reg_clk);
  end
  reg_req = 1'b0;
  repeat (10) @(negedge reg_clk);
  reg_rst_n = 1'b1;
  reg_reset_edge = reg_cycles;

  // every register, the first access in the first cycle after the reset ends
  reg_access(1'b0, SLOT_SELECT, 32'h0, result);
  if (write && result !== old_select && result !== new_select)
    fail($sformatf("%s: SLOT_SELECT %08h, expected %08h or %08h", which, result, old_select, new_select));
  if (!write && result !== old_select)
    fail($sformatf("%s: SLOT_SELECT %08h, expected %08h", which, result, old_select));
  reg_check(SLOT_LIMIT, 32'd50);
  reg_check(SWIZZLE, 32'd1);
  reg_check(ERROR, 32'h18);
  reg_check(STATUS, status_word());
  reg_check(WAVE_STATE, 32'h0);
endtask

task automatic test_reg_reset();
  int slots [4];
  int extra;

  reg_write_word(SLOT_LIMIT, 32'd50);
  slot_limit = 50;
  reg_write_word(SWIZZLE, 32'd1);
  swizzle_mode = 1;
  set_up_read_patches(slots);
  allocate(16, 32, extra);
  traffic_slots = '{slots[0], slots[1], slots[2], slots[3]};
  traffic_stop = 1'b0;
  fork
    traffic();
  join_none
  write_patch(extra);

  for (int phase = 0; phase < 4; phase++) begin
    reg_reset_at_phase(phase, 1'b0);
    reg_reset_at_phase(phase, 1'b1);
  end

  // error bits 3 and 4 set, so that a stray write to ERROR shows
  launch(120);
  retire(121);
  cycles(20);
  for (int delay = 0; delay < 8; delay++) begin
    reg_reset_during_request(delay, 1'b0);
    reg_reset_during_request(delay, 1'b1);
  end
  reg_write_word(ERROR, 32'h18);

  traffic_stop = 1'b1;
  wait (!traffic_running);
  drain(1'b1, "traffic through the register resets");

  // the core kept its state
  traffic_slots = '{extra};
  for (int step = 0; step < 64; step++)
    push_group_read(step % 4, extra, step % 16, step % 8, 1'b0);
  drain(1'b1, "patch written during the register resets");
  reg_check(STATUS, status_word());
  reg_check(ERROR, 32'h0);
  for (int port = 0; port < 4; port++) begin
    reg_write_word(SLOT_SELECT, 32'(slots[port]));
    reg_check(WAVE_STATE, 32'h200 | 32'(launched[slots[port]]));
  end
endtask

// queues filled after this are driven for edge edge_count + 1
task automatic align();
  @(posedge core_clk);
  #(core_period / 8.0);
endtask

task automatic waves_taken();
  while (launch_queue.size() > 0 || retire_queue.size() > 0 || launch_held || retire_held)
    @(negedge core_clk);
endtask

task automatic writes_taken();
  while (write_queue.size() > 0)
    @(negedge core_clk);
  cycles(1);
endtask

task automatic response_seen(string where);
  int waited;
  waited = 0;
  while ((alloc_queue.size() > 0 || alloc_any.size() > 0) && waited < 2000) begin
    @(negedge core_clk);
    waited++;
  end
  if (waited >= 2000)
    fail($sformatf("%s: no allocation response", where));
endtask

task automatic check_wave(int slot, logic [31:0] value);
  reg_write_word(SLOT_SELECT, 32'(slot));
  reg_check(WAVE_STATE, value);
  if (wave_word(slot) !== value)
    fail($sformatf("bench: slot %0d counted as %08h, the test expects %08h", slot, wave_word(slot), value));
endtask

task automatic check_descriptor(int slot);
  logic [63:0] word;
  word = 64'(patch[slot].cps - 1)
       | (64'(patch[slot].attrs - 1) << 5)
       | (64'(stride_of(patch[slot].attrs) / 4) << 10)
       | (64'(patch[slot].base) << 14)
       | (64'(patch[slot].order) << 22)
       | (64'(patch[slot].mode) << 25);
  reg_write_word(SLOT_SELECT, 32'(slot));
  reg_check(DESC_LO, word[31:0]);
  reg_check(DESC_HI, word[63:32]);
endtask

// A slot freed at edge F goes to a waiting allocation at F + 1, while its chunks return to the
// map one edge later, so the new patch can't have them.
function automatic int predict_reuse(int freed, int cps, int attrs);
  patch_t old;
  int slot;
  old = patch[freed];
  slot_used[freed] = 1'b0;
  slot = predict_alloc(cps, attrs);
  for (int chunk = old.base; chunk < old.base + (1 << old.order); chunk++)
    chunk_used[chunk] = 1'b0;
  return slot;
endfunction

function automatic void read_back(int slot);
  for (int cp = 0; cp < patch[slot].cps; cp++)
    for (int group = 0; group < stride_of(patch[slot].attrs) / 4; group++)
      push_group_read((cp + group) % 4, slot, cp, group, 1'b0);
endfunction

// a slot at 255 outstanding waves, its launches waiting for retires, then closed, freed and reused
task automatic test_wave_full();
  int full;
  int other;
  int culled;
  int reused;
  int fresh;
  int later;
  int ready_low;
  int first;
  logic [31:0] waiting_status;

  allocate(2, 4, full);
  allocate(1, 4, other);
  allocate(1, 4, culled);
  launch(other);
  launch(other);
  for (int wave = 0; wave < 255; wave++)
    launch(full);
  drain(1'b1, "filling the slot");
  check_wave(full, 32'h2FF);
  check_wave(other, 32'h202);

  // The launch at 255 taken at T waits, and wave_launch_ready falls at T + 2. The launches taken
  // at T + 1 and T + 2 are held behind it, and a fourth is refused.
  launch_accepted_at.delete();
  ready_low = launch_ready_low;
  align();
  first = edge_count + 1;
  launch(full);
  launch(other);
  launch(culled, 1'b0, 1'b1);
  launch(other);
  cycles(40);
  if (launch_accepted_at.size() != 3)
    fail($sformatf("%0d launches taken while the slot was full, expected 3", launch_accepted_at.size()));
  else if (launch_accepted_at[0] != first || launch_accepted_at[1] != first + 1 || launch_accepted_at[2] != first + 2)
    fail($sformatf("launches taken at edges %0d, %0d and %0d, expected %0d to %0d",
                   launch_accepted_at[0], launch_accepted_at[1], launch_accepted_at[2], first, first + 2));
  if (launch_ready_fell_at != first + WAVE_DELAY)
    fail($sformatf("wave_launch_ready fell at edge %0d for a launch at count 255 taken at %0d, expected %0d",
                   launch_ready_fell_at, first, first + WAVE_DELAY));
  if (!launch_held || launch_ready_low - ready_low < 36)
    fail($sformatf("wave_launch_ready was low in %0d of 40 cycles behind a full slot", launch_ready_low - ready_low));
  check_wave(full, 32'h2FF);
  check_wave(other, 32'h202);
  check_wave(culled, 32'h200);
  reg_check(ERROR, 32'h0);

  // a retire of another slot leaves it waiting
  retire(other);
  cycles(20);
  if (!launch_held)
    fail("a retire of another slot released the launch at count 255");
  check_wave(other, 32'h201);

  // an allocation waits for the slot of the held empty close
  reg_write_word(SLOT_LIMIT, 32'd3);
  slot_limit = 3;
  waiting_status = status_word() | 32'h0100_0000;
  reused = predict_reuse(culled, 1, 4);
  if (reused != culled)
    fail($sformatf("bench: the waiting allocation predicted at slot %0d, not %0d", reused, culled));
  alloc_queue.push_back('{cps_m1: 5'd0, attrs_m1: 5'd3, start: 0, accept: -1, slot: reused, response: 0});
  cycles(10);
  reg_check(STATUS, waiting_status);

  // A retire of the full slot at R releases its launch at R + 2. The held launch of the other
  // slot follows at R + 3 and the empty close at R + 4, so the allocation commits at R + 5. The
  // refused launch is taken at R + 3.
  launch_accepted_at.delete();
  align();
  first = edge_count + 1;
  retire(full);
  response_seen("slot closed behind a launch at count 255");
  waves_taken();
  cycles(4);
  if (retire_accepted_at != first)
    fail($sformatf("retire taken at edge %0d, expected %0d", retire_accepted_at, first));
  if (launch_ready_rose_at != first + WAVE_DELAY)
    fail($sformatf("wave_launch_ready rose at edge %0d for a retire at %0d, expected %0d",
                   launch_ready_rose_at, first, first + WAVE_DELAY));
  if (alloc_response_at != first + WAVE_DELAY + 4)
    fail($sformatf("allocation response at edge %0d behind a retire at %0d, expected %0d",
                   alloc_response_at, first, first + WAVE_DELAY + 4));
  if (launch_accepted_at.size() != 1 || launch_accepted_at[0] != first + WAVE_DELAY + 1)
    fail($sformatf("the refused launch was not taken at edge %0d", first + WAVE_DELAY + 1));
  check_wave(full, 32'h2FF);
  check_wave(other, 32'h203);
  check_wave(reused, 32'h200);
  check_descriptor(reused);
  reg_check(ERROR, 32'h0);

  // the launch behind a released one waits again: ready is up at R + 2 and down at R + 3
  launch(full);
  launch(full);
  cycles(10);
  align();
  first = edge_count + 1;
  retire(full);
  cycles(10);
  if (launch_ready_rose_at != first + WAVE_DELAY || launch_ready_fell_at != first + WAVE_DELAY + 1)
    fail($sformatf("wave_launch_ready rose at edge %0d and fell at %0d for a retire at %0d, expected %0d and %0d",
                   launch_ready_rose_at, launch_ready_fell_at, first, first + WAVE_DELAY, first + WAVE_DELAY + 1));
  if (wave_launch_ready)
    fail("the second launch at count 255 did not wait");
  check_wave(full, 32'h2FF);
  retire(full);
  waves_taken();
  cycles(4);
  check_wave(full, 32'h2FF);

  // a launch and a retire of the full slot in one cycle
  ready_low = launch_ready_low;
  launch(full);
  retire(full);
  waves_taken();
  cycles(4);
  if (launch_ready_low != ready_low)
    fail("a launch beside a retire of its full slot waited");
  check_wave(full, 32'h2FF);

  // a retire one cycle after the launch releases it at once: ready is down at T + 2 and up at T + 3
  align();
  first = edge_count + 1;
  launch(full);
  retire_plan[first + 1] = '{slot: 7'(full), last: 1'b0, empty: 1'b0};
  launched[full]--;
  cycles(10);
  if (launch_ready_fell_at != first + WAVE_DELAY || launch_ready_rose_at != first + WAVE_DELAY + 1)
    fail($sformatf("wave_launch_ready fell at edge %0d and rose at %0d for a launch at %0d and a retire at %0d, expected %0d and %0d",
                   launch_ready_fell_at, launch_ready_rose_at, first, first + 1, first + WAVE_DELAY, first + WAVE_DELAY + 1));
  check_wave(full, 32'h2FF);

  // a last launch waits and closes when applied, an empty close never waits
  launch(full, 1'b1, 1'b0);
  cycles(10);
  check_wave(full, 32'h2FF);
  retire(full);
  waves_taken();
  cycles(4);
  check_wave(full, 32'h3FF);
  ready_low = launch_ready_low;
  launch(full, 1'b0, 1'b1);
  waves_taken();
  cycles(4);
  if (launch_ready_low != ready_low)
    fail("an empty close at count 255 waited");
  check_wave(full, 32'h3FF);
  reg_check(ERROR, 32'h0);

  // retired down to one, with an allocation waiting for the slot
  for (int wave = 0; wave < 254; wave++)
    retire(full);
  waves_taken();
  cycles(4);
  check_wave(full, 32'h301);
  reg_write_word(SLOT_LIMIT, 32'd2);
  slot_limit = 2;
  alloc_queue.push_back('{cps_m1: 5'd0, attrs_m1: 5'd3, start: 0, accept: -1, slot: full, response: 0});
  cycles(10);
  reg_check(STATUS, status_word() | 32'h0100_0000);

  // the last retire at R frees it at R + 2, and the waiting allocation takes it at the next edge
  retire(full);
  fresh = predict_reuse(full, 1, 4);
  if (fresh != full)
    fail($sformatf("bench: the waiting allocation predicted at slot %0d, not %0d", fresh, full));
  waves_taken();
  response_seen("slot freed by its last retire");
  if (alloc_response_at != retire_accepted_at + WAVE_DELAY + 2)
    fail($sformatf("allocation response at edge %0d for a retire at %0d, expected %0d",
                   alloc_response_at, retire_accepted_at, retire_accepted_at + WAVE_DELAY + 2));
  check_wave(fresh, 32'h200);
  check_descriptor(fresh);

  // its chunks came back once: another patch takes them and the map counts right
  reg_write_word(SLOT_LIMIT, 32'd128);
  slot_limit = 128;
  allocate(1, 4, later);
  check_descriptor(later);
  cycles(50);
  reg_check(STATUS, status_word());
  check_wave(fresh, 32'h200);
  check_wave(later, 32'h200);
  launch(fresh);
  drain(1'b1, "the reused slot");
  check_wave(fresh, 32'h201);

  close_patch(fresh);
  close_patch(later);
  close_patch(other);
  close_patch(reused);
  drain(1'b1, "wave_full end");
  reg_check(STATUS, status_word());
  reg_check(ERROR, 32'h0);
endtask

// patches closed at the same edge as their last beat and patch-constant write, then reused at once
task automatic test_close_order();
  int left;
  int culled;
  int right;
  int fresh;
  int filler;
  int used;
  int first;
  int again;

  // a culled patch between two live ones, with an allocation waiting for its slot
  allocate(4, 8, left);
  allocate(4, 4, culled);
  allocate(4, 4, right);
  write_patch(left);
  write_patch(right);
  pc_write(left, 1'b0, constant_value(1));
  pc_write(right, 1'b1, constant_value(2));
  drain(1'b1, "neighbours written");
  reg_write_word(SLOT_LIMIT, 32'd3);
  slot_limit = 3;
  alloc_queue.push_back('{cps_m1: 5'd1, attrs_m1: 5'd7, start: 0, accept: -1, slot: culled, response: 0});
  cycles(10);
  reg_check(STATUS, status_word() | 32'h0100_0000);

  // closed by an empty launch taken with its last beat
  align();
  first = edge_count + 1;
  write_patch(culled);
  pc_write(culled, 1'b0, constant_value(3));
  launch(culled, 1'b0, 1'b1);
  fresh = predict_reuse(culled, 2, 8);
  if (fresh != culled)
    fail($sformatf("bench: the waiting allocation predicted at slot %0d, not %0d", fresh, culled));
  waves_taken();
  response_seen("culled patch");
  if (beat_accepted_at[culled] != first + 3 || close_accepted_at[culled] != first + 3)
    fail($sformatf("last beat at edge %0d and close at %0d, expected both at %0d",
                   beat_accepted_at[culled], close_accepted_at[culled], first + 3));
  if (alloc_response_at != close_accepted_at[culled] + WAVE_DELAY + 2)
    fail($sformatf("allocation response at edge %0d for a close at %0d, expected %0d",
                   alloc_response_at, close_accepted_at[culled], close_accepted_at[culled] + WAVE_DELAY + 2));

  // the new patch written and read back beside the live ones
  write_patch(fresh);
  pc_write(fresh, 1'b1, constant_value(4));
  drain(1'b0, "new patch written");
  writes_taken();
  pc_read(fresh, 1'b0, constant_value(3));
  pc_read(fresh, 1'b1, constant_value(4));
  pc_read(left, 1'b0, constant_value(1));
  pc_read(right, 1'b1, constant_value(2));
  read_back(fresh);
  read_back(left);
  read_back(right);
  drain(1'b1, "new patch read back");
  check_descriptor(fresh);
  check_wave(fresh, 32'h200);
  reg_check(STATUS, status_word());
  reg_check(ERROR, 32'h0);

  // a patch closed by its last wave, taken with its last beat and patch-constant write, in a full
  // chunk map, so that the waiting allocation needs its chunk
  reg_write_word(SLOT_LIMIT, 32'd128);
  slot_limit = 128;
  allocate(4, 4, culled);
  allocate(1, 4, filler);
  allocate(2, 16, filler);
  allocate(8, 16, filler);
  allocate(16, 16, filler);
  allocate(16, 32, filler);
  for (int index = 0; index < 3; index++)
    allocate(32, 32, filler);
  used = 0;
  foreach (slot_used[slot])
    used += slot_used[slot];
  reg_check(STATUS, 32'(used));
  reg_write_word(SLOT_LIMIT, 32'(used));
  slot_limit = used;
  pc_write(culled, 1'b0, constant_value(6));
  launch(culled);
  launch(culled);
  waves_taken();
  writes_taken();
  alloc_queue.push_back('{cps_m1: 5'd3, attrs_m1: 5'd3, start: 0, accept: -1, slot: culled, response: 0});
  cycles(10);

  align();
  first = edge_count + 1;
  write_patch(culled);
  pc_write(culled, 1'b1, constant_value(5), first + 3);
  launch(culled, 1'b1, 1'b0);
  waves_taken();
  writes_taken();
  if (beat_accepted_at[culled] != first + 3 || pc_write_accepted_at[culled] != first + 3 || close_accepted_at[culled] != first + 3)
    fail($sformatf("last beat at edge %0d, patch-constant write at %0d and close at %0d, expected all at %0d",
                   beat_accepted_at[culled], pc_write_accepted_at[culled], close_accepted_at[culled], first + 3));
  retire(culled);
  retire(culled);
  waves_taken();
  cycles(4);
  check_wave(culled, 32'h301);

  // the last retire frees it, and the chunk comes back one edge later
  retire(culled);
  release_slot(culled);
  fresh = predict_alloc(4, 4);
  if (fresh != culled || patch[fresh].base != 2)
    fail($sformatf("bench: the waiting allocation predicted at slot %0d base %0d", fresh, patch[fresh].base));
  waves_taken();
  response_seen("patch closed by its last wave");
  if (alloc_response_at != retire_accepted_at + WAVE_DELAY + 3)
    fail($sformatf("allocation response at edge %0d for a retire at %0d, expected %0d",
                   alloc_response_at, retire_accepted_at, retire_accepted_at + WAVE_DELAY + 3));

  write_patch(fresh);
  drain(1'b0, "second new patch written");
  pc_read(fresh, 1'b1, constant_value(5));
  read_back(fresh);
  read_back(left);
  read_back(right);
  drain(1'b1, "second new patch read back");
  check_descriptor(fresh);
  reg_check(STATUS, status_word());
  reg_check(ERROR, 32'h0);

  // A close taken one edge before a request frees the slot at A + 1 and its chunk, the only free
  // one, at A + 2. The request still commits no earlier than A + 3.
  align();
  first = edge_count + 1;
  launch(fresh, 1'b0, 1'b1);
  release_slot(fresh);
  again = predict_alloc(4, 4);
  if (again != fresh || patch[again].base != 2)
    fail($sformatf("bench: the request beside the close predicted at slot %0d base %0d", again, patch[again].base));
  alloc_queue.push_back('{cps_m1: 5'd3, attrs_m1: 5'd3, start: first + 1, accept: first + 1, slot: again, response: COMMIT_DELAY + 1});
  drain(1'b1, "request beside a close");
  if (close_accepted_at[fresh] != first)
    fail($sformatf("close taken at edge %0d, expected %0d", close_accepted_at[fresh], first));
  check_descriptor(again);
  check_wave(again, 32'h200);
  reg_check(STATUS, status_word());
  reg_check(ERROR, 32'h0);

  foreach (slot_used[slot])
    if (slot_used[slot])
      close_patch(slot);
  drain(1'b1, "close_order end");
  reg_check(STATUS, status_word());
  reg_check(ERROR, 32'h0);
endtask

// four words of a patch, lane l in bank l and sub-bank l + shift, the choice-th such word of each bank
function automatic void push_subbank_read(int port, int slot, int shift, int choice);
  int words [4][$];
  int cps [4];
  int attrs [4];
  int row;
  int position;
  bit in_run;
  int bank;
  int word;
  for (int cp = 0; cp < patch[slot].cps; cp++)
    for (int attr = 0; attr < stride_of(patch[slot].attrs); attr++) begin
      locate(patch[slot], cp, attr, row, position, in_run);
      bank = bank_of(position, row, slot, patch[slot].mode);
      if (subbank_of(position, row, slot, patch[slot].mode) == 2'(bank + shift))
        words[bank].push_back(32 * cp + attr);
    end
  for (int lane = 0; lane < 4; lane++) begin
    if (words[lane].size() == 0) begin
      fail($sformatf("bench: slot %0d has no word in bank %0d sub-bank %0d", slot, lane, (lane + shift) % 4));
      return;
    end
    word = words[lane][choice % words[lane].size()];
    cps[lane] = word / 32;
    attrs[lane] = word % 32;
  end
  push_read(port, slot, 4'hF, cps, attrs, 1'b0);
endfunction

// one sub-bank of every bank kept busy by several ports at once
task automatic contend(int ports [$], int shift, int slot, int requests);
  int judged;
  string which;
  which = $sformatf("%0d ports, bank q on sub-bank q + %0d", ports.size(), shift);
  judged = turns_judged;
  for (int bank = 0; bank < 4; bank++)
    for (int subbank = 0; subbank < 4; subbank++)
      last_served[bank][subbank] = -1;
  turns_armed = 1'b1;
  for (int step = 0; step < requests; step++)
    foreach (ports[index])
      push_subbank_read(ports[index], slot, shift, step + 3 * index);
  drain(1'b1, which);
  turns_armed = 1'b0;

  // the last words of each port return after it stops counting as waiting
  judged = turns_judged - judged;
  $display("%s: %0d of %0d returns judged", which, judged, 4 * requests * ports.size());
  if (judged < 2 * requests * ports.size())
    fail($sformatf("%s: only %0d returns judged", which, judged));
endtask

// sub-bank turns on a patch placed by swizzle mode 3, at a slot with both slot fields nonzero
task automatic test_subbank_turns();
  int slot;
  int ports [$];
  reg_write_word(SWIZZLE, 32'd3);
  swizzle_mode = 3;
  for (int filler = 0; filler < 6; filler++)
    allocate(1, 4, slot);
  allocate(8, 16, slot);
  if (slot != 6)
    fail($sformatf("bench: the contended patch predicted at slot %0d, not 6", slot));
  write_patch(slot);
  drain(1'b1, "contended patch written");

  // bank q is read on sub-bank q + shift alone, so every sub-bank of every bank is contended once
  ports = '{0, 1, 2, 3};
  for (int shift = 0; shift < 4; shift++)
    contend(ports, shift, slot, 32);
  ports = '{0, 2, 3};
  contend(ports, 1, slot, 24);
  reg_check(ERROR, 32'h0);
endtask

// Core reset asserted at some point of a cycle, with every port busy and its valid held high. The
// readies and response valids fall with core_rst_n, not at the next edge.
task automatic core_reset_entry_at(real offset, bit constants_written);
  int slots [4];
  int extra;
  int busy;
  int step;
  int allocated;
  realtime fall_edge_time;
  string high;
  string which;
  which = $sformatf("core reset %.2f of a cycle after an edge", offset);

  // four patches read at peak, one written, waves and patch constants
  for (int port = 0; port < 4; port++)
    allocate(8, 16, slots[port]);
  allocate(8, 8, extra);
  for (int port = 0; port < 4; port++) begin
    write_patch(slots[port]);
    for (int wave = 0; wave < 4; wave++)
      launch(slots[port]);
  end
  drain(1'b1, $sformatf("%s: set-up", which));

  align();
  busy = edge_count + 20;

  // one allocation responds in the cycle of the fall, the next is presented from E1 on
  allocated = predict_alloc(1, 4);
  alloc_queue.push_back('{cps_m1: 5'd0, attrs_m1: 5'd3, start: busy - 4, accept: busy - 4, slot: allocated,
                          response: COMMIT_DELAY + 1});
  alloc_queue.push_back('{cps_m1: 5'd1, attrs_m1: 5'd3, start: busy + 1, accept: -1, slot: -1, response: 0});

  // queues filled deep enough to last through the fourth edge after the fall
  step = 0;
  while (edge_count < busy - 1) begin
    while (port_queue[0].size() < 8) begin
      for (int port = 0; port < 4; port++)
        push_group_read(port, slots[port], (5 * step + port) % 8, (port + step) % 4, 1'b0);
      push_beat(extra, step % 8, step % 2, 4'hF);
      step++;
    end
    while (launch_queue.size() < 4 || retire_queue.size() < 4) begin
      launch(slots[step % 4]);
      retire(slots[(step + 2) % 4]);
      step++;
    end
    while (read_queue.size() < 4) begin
      if (constants_written)
        pc_write(extra, step[0], constant_value(step));
      pc_read(slots[step % 4], step[0], '0, 1'b0);
      step++;
    end
    @(negedge core_clk);
  end

  wait (edge_count == busy);
  fall_edge_time = $realtime;
  #(offset * core_period);
  high = core_outputs_high();
  if (!(ret_valid[0] || ret_valid[1] || ret_valid[2] || ret_valid[3]) || !(req_ready[0] && req_ready[1] && req_ready[2] && req_ready[3])
      || !alloc_req_ready || !alloc_rsp_valid || !wave_launch_ready || !wave_retire_ready || !(pc_rsp_valid || constants_written))
    fail($sformatf("bench: %s: a port is idle before the reset, high:%s", which, high));
  if (!wave_launch_valid || !wave_retire_valid || !pc_rd_valid || !hs_valid)
    fail($sformatf("bench: %s: a valid is low before the reset", which));
  core_reset_now();

  // just after the fall, then at the next four edges with the valids still high
  #(core_period / 40.0);
  high = core_outputs_high();
  if (high != "")
    fail($sformatf("%s: high after core_rst_n fell:%s", which, high));
  for (int edges = 1; edges <= 4; edges++) begin
    #(fall_edge_time + edges * core_period - core_period / 40.0 - $realtime);
    high = core_outputs_high();
    if (high != "")
      fail($sformatf("%s: high at the edge %0d after the fall:%s", which, edges, high));
  end

  // the response in the cycle of the fall counts against the hull's stall around it
  if (alloc_response_at != busy)
    allocations++;

  // nothing presented at those edges may respond after the reset
  flush();
  mirror_reset();
  #(20 * reg_period);
  core_reset_release();
  cycles(RELEASE_SETTLE + 2);
  drain(1'b1, $sformatf("%s: after the reset", which));
  reg_check(STATUS, status_word());
  reg_check(ERROR, 32'h0);
  for (int slot = 0; slot < 6; slot++) begin
    reg_write_word(SLOT_SELECT, 32'(slot));
    reg_check(WAVE_STATE, 32'h0);
  end
endtask

task automatic test_core_reset_entry();
  real offsets [$] = {0.1, 0.3, 0.45, 0.6, 0.8, 0.9};
  foreach (offsets[index])
    core_reset_entry_at(offsets[index], index[0]);
endtask

// A launch of the full slot taken at T waits, and the launch of another slot taken at T + held
// waits behind it. The retire of that wave is taken at T + 5, before the hold clears at R + 2.
// It is not lost, and the slot is freed once it is closed.
task automatic retire_before_held_launch(int held, bit last);
  int full;
  int overtaken;
  int between;
  int reused;
  int first;
  int release_edge;
  string which;
  which = $sformatf("retire of a launch held at T + %0d%s", held, last ? " with wave_launch_last" : "");

  allocate(1, 4, full);
  allocate(1, 4, overtaken);
  between = -1;
  if (held == 2)
    allocate(1, 4, between);
  for (int wave = 0; wave < 255; wave++)
    launch(full);
  waves_taken();
  cycles(4);
  check_wave(full, 32'h2FF);
  check_wave(overtaken, 32'h200);

  launch_accepted_at.delete();
  align();
  first = edge_count + 1;
  release_edge = first + 25;
  launch_plan[first] = '{slot: 7'(full), last: 1'b0, empty: 1'b0};
  if (held == 2)
    launch_plan[first + 1] = '{slot: 7'(between), last: 1'b0, empty: 1'b0};
  launch_plan[first + held] = '{slot: 7'(overtaken), last: last, empty: 1'b0};
  retire_plan[first + 5] = '{slot: 7'(overtaken), last: 1'b0, empty: 1'b0};
  retire_plan[release_edge] = '{slot: 7'(full), last: 1'b0, empty: 1'b0};
  if (held == 2)
    launched[between]++;
  while (edge_count < release_edge + 8)
    @(negedge core_clk);
  if (launch_accepted_at.size() != held + 1 || launch_accepted_at[held] != first + held)
    fail($sformatf("%s: the held launch was not taken at edge %0d", which, first + held));
  if (launch_ready_fell_at != first + WAVE_DELAY || launch_ready_rose_at != release_edge + WAVE_DELAY)
    fail($sformatf("%s: wave_launch_ready fell at edge %0d and rose at %0d, expected %0d and %0d", which,
                   launch_ready_fell_at, launch_ready_rose_at, first + WAVE_DELAY, release_edge + WAVE_DELAY));
  reg_check(ERROR, 32'h0);
  check_wave(full, 32'h2FF);

  // closed after its only wave retired, so freed at once
  if (!last) begin
    launch(overtaken, 1'b0, 1'b1);
    waves_taken();
    cycles(4);
  end
  check_wave(overtaken, 32'h100);
  release_slot(overtaken);
  reg_check(STATUS, status_word());
  reg_check(ERROR, 32'h0);

  // its slot and chunks go to the next patch
  allocate(1, 4, reused);
  if (reused != overtaken)
    fail($sformatf("bench: the next patch predicted at slot %0d, not %0d", reused, overtaken));
  check_wave(reused, 32'h200);
  check_descriptor(reused);
  reg_check(STATUS, status_word());

  if (held == 2)
    close_patch(between);
  close_patch(full);
  close_patch(reused);
  drain(1'b1, which);
  reg_check(STATUS, status_word());
  reg_check(ERROR, 32'h0);
endtask

task automatic test_retire_before_held_launch();
  for (int held = 1; held <= 2; held++)
    for (int last = 0; last < 2; last++)
      retire_before_held_launch(held, last[0]);
endtask

// a register request in flight, dropped at the first falling edge of reg_clk that shows reg_ack
bit request_done = 1'b0;
bit request_acknowledged = 1'b0;

task automatic finish_request();
  reg_wait(1'b1, request_acknowledged);
  reg_req = 1'b0;
  request_done = 1'b1;
endtask

// the core reset held for 100 cycles with no rise of reg_ack, then released
task automatic hold_core_reset(string which);
  bit ack_was;
  ack_was = reg_ack;
  flush();
  mirror_reset();
  for (int cycle = 0; cycle < 100; cycle++) begin
    @(negedge core_clk);
    if (reg_ack && !ack_was)
      fail($sformatf("%s: reg_ack rose during the core reset", which));
    ack_was = reg_ack;
  end
  core_reset_release();
endtask

// A read of SLOT_LIMIT at 9, with the core reset before reg_ack rises. The read is carried out
// after the reset and returns 128.
task automatic read_across_core_reset(real delay, inout int covered);
  logic [31:0] result;
  bit acknowledged_before;
  bit ok;
  string which;
  which = $sformatf("SLOT_LIMIT read, core reset %.2f cycles after reg_req rose", delay);
  reg_write_word(SLOT_LIMIT, 32'd9);

  reg_start(1'b0, SLOT_LIMIT, 32'h0);
  #(delay * core_period);
  acknowledged_before = reg_ack;
  core_reset_now();
  hold_core_reset(which);
  reg_wait(1'b1, ok);
  result = reg_rdata;
  if (!ok)
    fail($sformatf("%s: no reg_ack", which));
  reg_req = 1'b0;
  reg_wait(1'b0, ok);
  if (!ok)
    fail($sformatf("%s: reg_ack stays high", which));

  if (!acknowledged_before) begin
    covered++;
    if (result !== 32'd128)
      fail($sformatf("%s: read %08h, expected the reset value 00000080", which, result));
  end else if (result !== 32'd9) begin
    fail($sformatf("%s: read %08h, acknowledged before the reset, expected 00000009", which, result));
  end
  reg_check(SLOT_LIMIT, 32'd128);
endtask

// A write of SLOT_LIMIT whose requester drops reg_req at the first reg_clk edge that shows reg_ack.
// A reset after reg_ack rose undoes it, and a reset before that is followed by the write.
task automatic write_across_core_reset(real delay, inout int covered);
  logic [31:0] value;
  logic [31:0] result;
  bit acknowledged_before;
  bit ok;
  string which;
  which = $sformatf("SLOT_LIMIT write, core reset %.2f cycles after reg_req rose", delay);
  value = 32'(10 + $rtoi(delay));

  request_done = 1'b0;
  reg_start(1'b1, SLOT_LIMIT, value);
  fork
    finish_request();
  join_none
  #(delay * core_period);
  acknowledged_before = reg_ack || request_done;
  if (reg_ack)
    covered++;
  core_reset_now();
  hold_core_reset(which);
  wait (request_done);
  if (!request_acknowledged)
    fail($sformatf("%s: no reg_ack", which));
  reg_wait(1'b0, ok);
  if (!ok)
    fail($sformatf("%s: reg_ack stays high", which));

  reg_access(1'b0, SLOT_LIMIT, 32'h0, result);
  if (acknowledged_before && result !== 32'd128)
    fail($sformatf("%s: SLOT_LIMIT %08h after the reset, expected 00000080 since reg_ack rose before it", which, result));
  if (!acknowledged_before && result !== value)
    fail($sformatf("%s: SLOT_LIMIT %08h after the reset, expected %08h", which, result, value));
endtask

// A write that starts just after core_rst_n fell is acknowledged after the reset, and has then
// taken effect.
task automatic write_after_core_reset_fell(real delay);
  logic [31:0] value;
  logic [31:0] result;
  realtime start;
  bit ok;
  string which;
  which = $sformatf("SLOT_LIMIT write from %.2f cycles after core_rst_n fell", delay);
  value = 32'(60 + $rtoi(10.0 * delay));

  // the request rises at a falling edge of reg_clk, as the bench drives it
  @(negedge reg_clk);
  start = $realtime + 2 * reg_period;
  #(start - delay * core_period - $realtime);
  core_reset_now();
  #(start - $realtime);
  reg_write = 1'b1;
  reg_addr = SLOT_LIMIT;
  reg_wdata = value;
  reg_req = 1'b1;
  request_done = 1'b0;
  fork
    finish_request();
  join_none
  hold_core_reset(which);
  wait (request_done);
  if (!request_acknowledged)
    fail($sformatf("%s: no reg_ack", which));
  reg_wait(1'b0, ok);
  if (!ok)
    fail($sformatf("%s: reg_ack stays high", which));
  reg_access(1'b0, SLOT_LIMIT, 32'h0, result);
  if (result !== value)
    fail($sformatf("%s: SLOT_LIMIT %08h after reg_ack, expected %08h", which, result, value));
endtask

task automatic test_register_across_core_reset();
  int covered;

  covered = 0;
  for (int delay = 8; delay <= 23; delay += 3)
    read_across_core_reset(real'(delay) + 0.1 * real'(delay % 4), covered);
  if (covered == 0)
    fail("bench: reg_ack rose before every core reset of the read");

  covered = 0;
  for (int delay = 25; delay <= 37; delay += 3)
    write_across_core_reset(real'(delay) + 0.1 * real'(delay % 4), covered);
  if (covered == 0)
    fail("bench: reg_ack was not high at any core reset of the acknowledged write");

  for (int step = 0; step <= 33; step++)
    write_after_core_reset_fell(0.1 * real'(step));
  reg_write_word(SLOT_LIMIT, 32'd128);
endtask

`timescale 1ns/1ps

module tcb_tb;
  import tcb_tb_pkg::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // hull write port
  logic hs_valid = 1'b0;
  logic hs_ready;
  logic [6:0] hs_slot = '0;
  logic [4:0] hs_cp = '0;
  logic [2:0] hs_group = '0;
  logic [3:0] hs_mask = '0;
  logic [511:0] hs_data = '0;

  // domain ports
  logic dom0_req_valid;
  logic dom0_req_ready;
  logic [3:0] dom0_req_lanes;
  logic [6:0] dom0_req_slot;
  logic [5:0] dom0_req_tag;
  logic [19:0] dom0_req_cp;
  logic [19:0] dom0_req_attr;
  logic [3:0] dom0_ret_valid;
  logic [511:0] dom0_ret_data;
  logic [31:0] dom0_ret_tag;
  logic dom1_req_valid;
  logic dom1_req_ready;
  logic [3:0] dom1_req_lanes;
  logic [6:0] dom1_req_slot;
  logic [5:0] dom1_req_tag;
  logic [19:0] dom1_req_cp;
  logic [19:0] dom1_req_attr;
  logic [3:0] dom1_ret_valid;
  logic [511:0] dom1_ret_data;
  logic [31:0] dom1_ret_tag;
  logic dom2_req_valid;
  logic dom2_req_ready;
  logic [3:0] dom2_req_lanes;
  logic [6:0] dom2_req_slot;
  logic [5:0] dom2_req_tag;
  logic [19:0] dom2_req_cp;
  logic [19:0] dom2_req_attr;
  logic [3:0] dom2_ret_valid;
  logic [511:0] dom2_ret_data;
  logic [31:0] dom2_ret_tag;
  logic dom3_req_valid;
  logic dom3_req_ready;
  logic [3:0] dom3_req_lanes;
  logic [6:0] dom3_req_slot;
  logic [5:0] dom3_req_tag;
  logic [19:0] dom3_req_cp;
  logic [19:0] dom3_req_attr;
  logic [3:0] dom3_ret_valid;
  logic [511:0] dom3_ret_data;
  logic [31:0] dom3_ret_tag;

  // allocation and waves
  logic alloc_req_valid = 1'b0;
  logic alloc_req_ready;
  logic [4:0] alloc_req_cps = '0;
  logic [4:0] alloc_req_attrs = '0;
  logic alloc_rsp_valid;
  logic [6:0] alloc_rsp_slot;
  logic wave_launch_valid = 1'b0;
  logic wave_launch_ready;
  logic [6:0] wave_launch_slot = '0;
  logic wave_launch_last = 1'b0;
  logic wave_launch_empty = 1'b0;
  logic wave_retire_valid = 1'b0;
  logic wave_retire_ready;
  logic [6:0] wave_retire_slot = '0;

  // patch constants
  logic pc_wr_valid = 1'b0;
  logic pc_wr_ready;
  logic [6:0] pc_wr_slot = '0;
  logic pc_wr_half = 1'b0;
  logic [255:0] pc_wr_data = '0;
  logic pc_rd_valid = 1'b0;
  logic pc_rd_ready;
  logic [6:0] pc_rd_slot = '0;
  logic pc_rd_half = 1'b0;
  logic pc_rsp_valid;
  logic [255:0] pc_rsp_data;

  // register port
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  tcb dut (.*);

  // domain ports as arrays
  logic req_valid [4];
  logic [3:0] req_lanes [4];
  logic [6:0] req_slot [4];
  logic [5:0] req_tag [4];
  logic [19:0] req_cp [4];
  logic [19:0] req_attr [4];
  logic req_ready [4];
  logic [3:0] ret_valid [4];
  logic [511:0] ret_data [4];
  logic [31:0] ret_tag [4];

  initial begin
    for (int port = 0; port < 4; port++) begin
      req_valid[port] = 1'b0;
      req_lanes[port] = '0;
      req_slot[port] = '0;
      req_tag[port] = '0;
      req_cp[port] = '0;
      req_attr[port] = '0;
    end
  end

  assign dom0_req_valid = req_valid[0];
  assign dom0_req_lanes = req_lanes[0];
  assign dom0_req_slot = req_slot[0];
  assign dom0_req_tag = req_tag[0];
  assign dom0_req_cp = req_cp[0];
  assign dom0_req_attr = req_attr[0];
  assign dom1_req_valid = req_valid[1];
  assign dom1_req_lanes = req_lanes[1];
  assign dom1_req_slot = req_slot[1];
  assign dom1_req_tag = req_tag[1];
  assign dom1_req_cp = req_cp[1];
  assign dom1_req_attr = req_attr[1];
  assign dom2_req_valid = req_valid[2];
  assign dom2_req_lanes = req_lanes[2];
  assign dom2_req_slot = req_slot[2];
  assign dom2_req_tag = req_tag[2];
  assign dom2_req_cp = req_cp[2];
  assign dom2_req_attr = req_attr[2];
  assign dom3_req_valid = req_valid[3];
  assign dom3_req_lanes = req_lanes[3];
  assign dom3_req_slot = req_slot[3];
  assign dom3_req_tag = req_tag[3];
  assign dom3_req_cp = req_cp[3];
  assign dom3_req_attr = req_attr[3];

  assign req_ready[0] = dom0_req_ready;
  assign req_ready[1] = dom1_req_ready;
  assign req_ready[2] = dom2_req_ready;
  assign req_ready[3] = dom3_req_ready;
  assign ret_valid[0] = dom0_ret_valid;
  assign ret_valid[1] = dom1_ret_valid;
  assign ret_valid[2] = dom2_ret_valid;
  assign ret_valid[3] = dom3_ret_valid;
  assign ret_data[0] = dom0_ret_data;
  assign ret_data[1] = dom1_ret_data;
  assign ret_data[2] = dom2_ret_data;
  assign ret_data[3] = dom3_ret_data;
  assign ret_tag[0] = dom0_ret_tag;
  assign ret_tag[1] = dom1_ret_tag;
  assign ret_tag[2] = dom2_ret_tag;
  assign ret_tag[3] = dom3_ret_tag;

  real core_period = 1.0;
  real reg_period = 5.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial forever #(reg_period / 2.0) reg_clk = ~reg_clk;

  // errors and verdict
  int errors = 0;
  int edge_count = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR edge %0d: %s", edge_count, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // driver queues
  beat_t hull_queue[$];
  read_t port_queue[4][$];
  alloc_t alloc_queue[$];
  constant_t write_queue[$];
  constant_t read_queue[$];
  wave_t launch_queue[$];
  wave_t retire_queue[$];
  wave_t launch_current = '{slot: 7'd0, last: 1'b0, empty: 1'b0};
  wave_t retire_current = '{slot: 7'd0, last: 1'b0, empty: 1'b0};
  bit launch_held = 1'b0;
  bit retire_held = 1'b0;

  // stimulus and expectations by edge
  beat_t beat_plan[int][$];
  read_t read_plan[int][$];
  int read_plan_port[int][$];
  wave_t launch_plan[int];
  wave_t retire_plan[int];
  int alloc_expect[int];
  int alloc_any[$];
  constant_result_t pc_expect[int];

  // expected returns by port and return lane
  return_t expected[4][4][$];
  return_t expected_any[4][$];
  int requests = 0;

  // statistics
  int beats_accepted = 0;
  int reads_accepted = 0;
  int lanes_returned = 0;
  int allocations = 0;
  int descriptor_reads = 0;
  int hull_stalls = 0;
  int longest_exact = 0;
  int shortest_exact = 1000;
  int returned_at[int];
  int accepted_exact_first = 0;
  int accepted_exact_last = 0;

  // sub-bank turns under sustained contention
  localparam int TURN_MARGIN = 8;
  bit turns_armed = 1'b0;
  int turns_judged = 0;
  int words_waiting [4][4][4];
  int last_served [4][4];

  // return ports hold their last value while not valid
  logic [127:0] held_data [4][4];
  logic [7:0] held_tag [4][4];
  bit held_known [4][4];
  logic [255:0] held_constant;
  bit held_constant_known = 1'b0;
  bit awaiting_rise = 1'b0;

  // core reset state as the bench drives it
  bit core_assert_request = 1'b0;
  bit core_release_request = 1'b0;
  int core_assert_edge = -100;
  int core_release_edge = -100;
  bit pc_grant_known = 1'b0;
  bit pc_grant_write = 1'b1;
  bit flushed = 1'b0;
  bit reset_outputs_failed = 1'b0;

  // the last edges after a release during which readies may still change
  localparam int RELEASE_SETTLE = 5;

  // wave counters as the ports show them, to predict wave_launch_ready and WAVE_STATE
  int wave_count [128];
  bit wave_closed [128];
  bit wave_live [128];
  wave_t launch_pending [$];
  wave_t launch_captured [$];
  wave_t launch_taken [$];
  int retire_pending = -1;
  int retire_captured = -1;
  int retire_taken = -1;
  bit launch_waiting = 1'b0;

  // retires applied while the launch of their wave was still held behind a launch at count 255
  int retire_owed [128];

  // a patch is open from its allocation response until its closing launch is accepted
  bit slot_open [128];

  // accepting edges, for the tests that check order
  int beat_accepted_at [128];
  int pc_write_accepted_at [128];
  int close_accepted_at [128];
  int launch_accepted_at [$];
  int retire_accepted_at = -1;
  int alloc_accepted_at = -1;
  int alloc_response_at = -1;
  int launch_ready_low = 0;
  int launch_ready_fell_at = -1;
  int launch_ready_rose_at = -1;
  bit launch_ready_was = 1'b0;

  function automatic void waves_reset();
    for (int slot = 0; slot < 128; slot++) begin
      wave_count[slot] = 0;
      wave_closed[slot] = 1'b0;
      wave_live[slot] = 1'b0;
      slot_open[slot] = 1'b0;
      retire_owed[slot] = 0;
    end
    launch_pending.delete();
    launch_captured.delete();
    launch_taken.delete();
    retire_pending = -1;
    retire_captured = -1;
    retire_taken = -1;
    launch_waiting = 1'b0;
  endfunction

  function automatic void free_when_done(int slot);
    if (wave_live[slot] && wave_closed[slot] && wave_count[slot] == 0 && retire_owed[slot] == 0)
      wave_live[slot] = 1'b0;
  endfunction

  function automatic int launches_held(int slot);
    int count;
    count = 0;
    foreach (launch_pending[index])
      if (launch_pending[index].slot == slot && !launch_pending[index].empty)
        count++;
    return count;
  endfunction

  // The edge just taken, with the waves accepted two or more edges before it, which have passed the
  // port register. A commit at the edge before shows now as alloc_rsp_valid, and waves at this
  // edge already see it. Only the oldest launch is tried, and at count 255 it waits. A retire
  // whose wave's launch is still held counts against that launch when it is applied.
  function automatic void waves_edge();
    wave_t launch;
    int slot;
    int retire;
    if (alloc_rsp_valid) begin
      wave_live[alloc_rsp_slot] = 1'b1;
      wave_count[alloc_rsp_slot] = 0;
      wave_closed[alloc_rsp_slot] = 1'b0;
    end
    retire = retire_pending;
    retire_pending = -1;
    launch_waiting = 1'b0;
    slot = -1;
    if (launch_pending.size() > 0) begin
      launch = launch_pending[0];
      if (!wave_live[launch.slot]) begin
        void'(launch_pending.pop_front());
      end else if (!launch.empty && wave_count[launch.slot] == 255 && retire_owed[launch.slot] == 0
                   && retire != int'(launch.slot)) begin
        launch_waiting = 1'b1;
      end else begin
        void'(launch_pending.pop_front());
        slot = launch.slot;
        if (!launch.empty && retire_owed[slot] > 0)
          retire_owed[slot]--;
        else if (!launch.empty)
          wave_count[slot]++;
        if (launch.last || launch.empty)
          wave_closed[slot] = 1'b1;
      end
    end
    if (retire >= 0 && wave_live[retire] && wave_count[retire] > 0)
      wave_count[retire]--;
    else if (retire >= 0 && wave_live[retire] && launches_held(retire) > retire_owed[retire])
      retire_owed[retire]++;
    if (slot >= 0)
      free_when_done(slot);
    if (retire >= 0)
      free_when_done(retire);

    // port register: taken at the edge before, applied from the next
    foreach (launch_captured[index])
      launch_pending.push_back(launch_captured[index]);
    launch_captured = launch_taken;
    launch_taken.delete();
    retire_pending = retire_captured;
    retire_captured = retire_taken;
    retire_taken = -1;
  endfunction

  function automatic logic [31:0] wave_word(int slot);
    return 32'(wave_count[slot]) | (32'(wave_closed[slot]) << 8) | (32'(wave_live[slot]) << 9);
  endfunction

  function automatic bit core_in_reset(int at);
    return core_rst_n == 1'b0 && at >= core_assert_edge;
  endfunction

  function automatic bit core_running(int at);
    return core_rst_n == 1'b1 && at >= core_release_edge + RELEASE_SETTLE;
  endfunction

  function automatic void flush();
    hull_queue.delete();
    alloc_queue.delete();
    write_queue.delete();
    read_queue.delete();
    launch_queue.delete();
    retire_queue.delete();
    launch_held = 1'b0;
    retire_held = 1'b0;
    beat_plan.delete();
    read_plan.delete();
    read_plan_port.delete();
    launch_plan.delete();
    retire_plan.delete();
    alloc_expect.delete();
    alloc_any.delete();
    alloc_accepted_at = -1;
    pc_expect.delete();
    for (int port = 0; port < 4; port++) begin
      port_queue[port].delete();
      expected_any[port].delete();
      for (int bank = 0; bank < 4; bank++) begin
        expected[port][bank].delete();
        held_known[port][bank] = 1'b0;
        for (int subbank = 0; subbank < 4; subbank++)
          words_waiting[port][bank][subbank] = 0;
      end
    end
    for (int bank = 0; bank < 4; bank++)
      for (int subbank = 0; subbank < 4; subbank++)
        last_served[bank][subbank] = -1;
    held_constant_known = 1'b0;
  endfunction

  // every ready rises at one edge, two to four cycles after the release
  function automatic void check_rise();
    bit any;
    bit every;
    any = hs_ready || alloc_req_ready || wave_launch_ready || wave_retire_ready || pc_wr_ready || pc_rd_ready;
    every = hs_ready && alloc_req_ready && wave_launch_ready && wave_retire_ready && pc_wr_ready && !pc_rd_ready;
    for (int port = 0; port < 4; port++) begin
      any |= req_ready[port];
      every &= req_ready[port];
    end
    if (any) begin
      if (!every)
        fail("the readies do not rise together after the core reset");
      if (edge_count < core_release_edge + 1 || edge_count > core_release_edge + 4)
        fail($sformatf("the readies rose after edge %0d, the release was seen at edge %0d", edge_count, core_release_edge));
      awaiting_rise = 1'b0;
    end else if (edge_count > core_release_edge + 4) begin
      fail("the readies did not rise after the core reset");
      awaiting_rise = 1'b0;
    end
  endfunction

  // A closing launch waits for the beats and patch-constant writes of its slot queued before it.
  // It may go with the last one when that one is taken at the same edge.
  function automatic bit close_waits(wave_t wave);
    if (!(wave.last || wave.empty))
      return 1'b0;
    foreach (hull_queue[index])
      if (hull_queue[index].slot == wave.slot && !(index == 0 && hs_valid && hs_ready))
        return 1'b1;
    foreach (write_queue[index])
      if (write_queue[index].slot == wave.slot && !(index == 0 && pc_wr_valid && pc_wr_ready))
        return 1'b1;
    return 1'b0;
  endfunction

  // interface rule: beats and patch-constant writes only for an open patch
  function automatic void check_protocol(int next);
    if (alloc_rsp_valid)
      slot_open[alloc_rsp_slot] = 1'b1;
    if (hs_valid)
      assert (slot_open[hs_slot])
      else $fatal(1, "edge %0d: the bench presents a hull beat for slot %0d, which is free or closed", next, hs_slot);
    if (pc_wr_valid)
      assert (slot_open[pc_wr_slot])
      else $fatal(1, "edge %0d: the bench presents a patch-constant write for slot %0d, which is free or closed", next, pc_wr_slot);
    if (hs_valid && hs_ready)
      beat_accepted_at[hs_slot] = next;
    if (pc_wr_valid && pc_wr_ready)
      pc_write_accepted_at[pc_wr_slot] = next;
    if (wave_launch_valid && wave_launch_ready && (wave_launch_last || wave_launch_empty)) begin
      slot_open[wave_launch_slot] = 1'b0;
      close_accepted_at[wave_launch_slot] = next;
    end
  endfunction

  // inputs for the next edge, set at the falling edge
  function automatic void drive();
    int next;
    beat_t beats [$];
    read_t reads [$];
    int ports [$];
    next = edge_count + 1;

    if (core_assert_request) begin
      core_rst_n = 1'b0;
      core_assert_edge = next;
      core_assert_request = 1'b0;
      pc_grant_known = 1'b0;
    end
    if (core_release_request) begin
      core_rst_n = 1'b1;
      core_release_edge = next;
      core_release_request = 1'b0;
      awaiting_rise = 1'b1;
    end

    if (beat_plan.exists(next)) begin
      beats = beat_plan[next];
      foreach (beats[index])
        hull_queue.push_back(beats[index]);
      beat_plan.delete(next);
    end
    if (read_plan.exists(next)) begin
      reads = read_plan[next];
      ports = read_plan_port[next];
      foreach (reads[index])
        port_queue[ports[index]].push_back(reads[index]);
      read_plan.delete(next);
      read_plan_port.delete(next);
    end

    // hull beats
    hs_valid = hull_queue.size() > 0;
    if (hs_valid) begin
      hs_slot = hull_queue[0].slot;
      hs_cp = hull_queue[0].cp;
      hs_group = hull_queue[0].group;
      hs_mask = hull_queue[0].mask;
      for (int lane = 0; lane < 4; lane++)
        hs_data[128 * lane +: 128] = expand(hull_queue[0].value[lane]);
    end

    // domain requests
    for (int port = 0; port < 4; port++) begin
      req_valid[port] = port_queue[port].size() > 0;
      if (req_valid[port]) begin
        if (port_queue[port][0].first == 0)
          port_queue[port][0].first = next;
        req_lanes[port] = port_queue[port][0].lanes;
        req_slot[port] = port_queue[port][0].slot;
        req_tag[port] = port_queue[port][0].tag;
        req_cp[port] = port_queue[port][0].cps;
        req_attr[port] = port_queue[port][0].attrs;
      end
    end

    // allocation, held from its start until accepted
    alloc_req_valid = alloc_queue.size() > 0 && alloc_queue[0].start <= next;
    if (alloc_req_valid) begin
      alloc_req_cps = alloc_queue[0].cps_m1;
      alloc_req_attrs = alloc_queue[0].attrs_m1;
    end

    // patch constants
    pc_wr_valid = write_queue.size() > 0 && write_queue[0].start <= next;
    if (pc_wr_valid) begin
      pc_wr_slot = write_queue[0].slot;
      pc_wr_half = write_queue[0].half;
      pc_wr_data = write_queue[0].data;
    end
    pc_rd_valid = read_queue.size() > 0 && read_queue[0].start <= next;
    if (pc_rd_valid) begin
      pc_rd_slot = read_queue[0].slot;
      pc_rd_half = read_queue[0].half;
    end

    // waves, held until taken
    if (launch_plan.exists(next)) begin
      if (launch_held)
        fail("a launch is still waiting for wave_launch_ready");
      launch_current = launch_plan[next];
      launch_plan.delete(next);
      launch_held = 1'b1;
    end else if (!launch_held && launch_queue.size() > 0 && !close_waits(launch_queue[0])) begin
      launch_current = launch_queue.pop_front();
      launch_held = 1'b1;
    end
    wave_launch_valid = launch_held;
    wave_launch_slot = launch_current.slot;
    wave_launch_last = launch_current.last;
    wave_launch_empty = launch_current.empty;
    if (retire_plan.exists(next)) begin
      if (retire_held)
        fail("a retire is still waiting for wave_retire_ready");
      retire_current = retire_plan[next];
      retire_plan.delete(next);
      retire_held = 1'b1;
    end else if (!retire_held && retire_queue.size() > 0) begin
      retire_current = retire_queue.pop_front();
      retire_held = 1'b1;
    end
    wave_retire_valid = retire_held;
    wave_retire_slot = retire_current.slot;
  endfunction

  // A port counts as waiting for a sub-bank while more of its words for it are outstanding than the
  // request and return pipelines outside the bank's queue can hold, so that some are queued.
  function automatic void check_turn(int port, int bank, int subbank);
    int previous;
    int expected_port;
    int count;
    bit waiting [4];
    previous = last_served[bank][subbank];
    last_served[bank][subbank] = port;
    if (!turns_armed || previous < 0)
      return;
    count = 0;
    for (int other = 0; other < 4; other++) begin
      waiting[other] = words_waiting[other][bank][subbank] > TURN_MARGIN;
      count += int'(waiting[other]);
    end
    if (count < 2 || !waiting[port] || !waiting[previous])
      return;
    expected_port = previous;
    do
      expected_port = (expected_port + 1) % 4;
    while (!waiting[expected_port]);
    turns_judged++;
    if (port != expected_port)
      fail($sformatf("bank %0d sub-bank %0d served port %0d after port %0d while %0d ports had words waiting, expected port %0d",
                     bank, subbank, port, previous, count, expected_port));
  endfunction

  // a return on lane bank of a port, loaded at edge_count
  function automatic void take_return(int port, int bank, logic [7:0] tag, logic [127:0] data);
    int found;
    int latency;
    return_t entry;
    found = -1;
    if (expected[port][bank].size() > 0) begin
      for (int index = 0; index < expected[port][bank].size(); index++) begin
        if (expected[port][bank][index].request != expected[port][bank][0].request)
          break;
        if (expected[port][bank][index].lane == tag[1:0] && expected[port][bank][index].tag == tag[7:2]) begin
          found = index;
          break;
        end
      end
    end
    if (found >= 0) begin
      entry = expected[port][bank][found];
      expected[port][bank].delete(found);
    end else begin
      foreach (expected_any[port][index]) begin
        if (expected_any[port][index].lane == tag[1:0] && expected_any[port][index].tag == tag[7:2]) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        if (expected[port][bank].size() > 0)
          fail($sformatf("port %0d lane %0d returned tag %02h out of order, expected tag %02h lane %0d next",
                         port, bank, tag, expected[port][bank][0].tag, expected[port][bank][0].lane));
        else
          fail($sformatf("port %0d lane %0d returned tag %02h with nothing outstanding", port, bank, tag));
        return;
      end
      entry = expected_any[port][found];
      expected_any[port].delete(found);
    end

    lanes_returned++;
    if (entry.subbank < 4) begin
      check_turn(port, bank, entry.subbank);
      words_waiting[port][bank][entry.subbank]--;
    end
    if (returned_at.exists(edge_count))
      returned_at[edge_count]++;
    else
      returned_at[edge_count] = 1;
    latency = edge_count - entry.accepted;
    if (entry.known && data !== expand(entry.value))
      fail($sformatf("port %0d lane %0d tag %02h: data %032h, expected %032h", port, bank, tag, data, expand(entry.value)));
    if (entry.exact) begin
      if (latency != READ_LATENCY)
        fail($sformatf("port %0d lane %0d tag %02h: latency %0d cycles without a conflict", port, bank, tag, latency));
      if (latency > longest_exact)
        longest_exact = latency;
      if (latency < shortest_exact)
        shortest_exact = latency;
    end
  endfunction

  function automatic void accept_read(int port, int at);
    read_t request;
    return_t entry;
    request = port_queue[port].pop_front();
    reads_accepted++;
    requests++;
    if (request.exact) begin
      if (request.first != at)
        fail($sformatf("port %0d tag %02h: conflict-free request waited %0d cycles", port, request.tag, at - request.first));
      if (accepted_exact_first == 0)
        accepted_exact_first = at;
      accepted_exact_last = at;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (request.lanes[lane]) begin
        entry.request = requests;
        entry.tag = request.tag;
        entry.lane = lane[1:0];
        entry.subbank = request.subbank[lane];
        entry.known = request.known[lane];
        entry.value = request.value[lane];
        entry.accepted = at;
        entry.exact = request.exact;
        if (request.bank[lane] > 3)
          expected_any[port].push_back(entry);
        else
          expected[port][request.bank[lane]].push_back(entry);
      end
    end
  endfunction

  // every ready and response valid of the core domain, named where high
  function automatic string core_outputs_high();
    string high;
    high = "";
    if (hs_ready)
      high = {high, " hs_ready"};
    for (int port = 0; port < 4; port++)
      if (req_ready[port])
        high = {high, $sformatf(" dom%0d_req_ready", port)};
    if (alloc_req_ready)
      high = {high, " alloc_req_ready"};
    if (wave_launch_ready)
      high = {high, " wave_launch_ready"};
    if (wave_retire_ready)
      high = {high, " wave_retire_ready"};
    if (pc_wr_ready)
      high = {high, " pc_wr_ready"};
    if (pc_rd_ready)
      high = {high, " pc_rd_ready"};
    for (int port = 0; port < 4; port++)
      if (ret_valid[port] != 0)
        high = {high, $sformatf(" dom%0d_ret_valid", port)};
    if (alloc_rsp_valid)
      high = {high, " alloc_rsp_valid"};
    if (pc_rsp_valid)
      high = {high, " pc_rsp_valid"};
    return high;
  endfunction

  // handshakes at the next edge and outputs loaded at the last one
  function automatic void sample();
    int next;
    bit holding;
    bit running;
    string high;
    constant_t constant;
    alloc_t request;
    next = edge_count + 1;
    holding = core_in_reset(next);
    running = core_running(next);

    // the cycle in which a core reset is asserted drops everything in flight
    if (core_rst_n == 1'b0 && next == core_assert_edge && !flushed) begin
      flush();
      flushed = 1'b1;
    end
    if (core_rst_n == 1'b1) begin
      flushed = 1'b0;
      reset_outputs_failed = 1'b0;
    end

    // reported once a reset
    if (holding && !reset_outputs_failed) begin
      high = core_outputs_high();
      if (high != "") begin
        fail($sformatf("high during the core reset:%s", high));
        reset_outputs_failed = 1'b1;
      end
    end

    if (core_rst_n == 1'b0) begin
      waves_reset();
      return;
    end
    if (awaiting_rise)
      check_rise();

    // waves
    waves_edge();
    if (running && wave_launch_ready !== !launch_waiting)
      fail($sformatf("wave_launch_ready is %b, expected %b", wave_launch_ready, !launch_waiting));
    if (running && !wave_retire_ready)
      fail("wave_retire_ready is low outside reset");
    if (running && !wave_launch_ready)
      launch_ready_low++;
    if (running && wave_launch_ready !== launch_ready_was) begin
      if (wave_launch_ready)
        launch_ready_rose_at = edge_count;
      else
        launch_ready_fell_at = edge_count;
    end
    launch_ready_was = wave_launch_ready;
    if (running && !hs_ready)
      hull_stalls++;
    check_protocol(next);

    if (wave_launch_valid && wave_launch_ready) begin
      launch_held = 1'b0;
      launch_taken.push_back('{slot: wave_launch_slot, last: wave_launch_last, empty: wave_launch_empty});
      launch_accepted_at.push_back(next);
    end
    if (wave_retire_valid && wave_retire_ready) begin
      retire_held = 1'b0;
      retire_taken = wave_retire_slot;
      retire_accepted_at = next;
    end

    // hull beats
    if (hs_valid && hs_ready) begin
      void'(hull_queue.pop_front());
      beats_accepted++;
    end

    // domain requests
    for (int port = 0; port < 4; port++)
      if (req_valid[port] && req_ready[port])
        accept_read(port, next);

    // allocation, one request held from the edge that accepts it until its response
    if (alloc_rsp_valid && alloc_accepted_at >= 0) begin
      if (edge_count < alloc_accepted_at + COMMIT_DELAY + 1)
        fail($sformatf("allocation accepted at edge %0d responded at %0d, before the earliest commit", alloc_accepted_at, edge_count));
      alloc_accepted_at = -1;
    end
    if (running && alloc_req_ready !== (alloc_accepted_at < 0))
      fail($sformatf("alloc_req_ready is %b, expected %b", alloc_req_ready, alloc_accepted_at < 0));
    if (alloc_req_valid && alloc_req_ready) begin
      alloc_accepted_at = next;
      request = alloc_queue.pop_front();
      if (request.accept >= 0 && request.accept != next)
        fail($sformatf("allocation accepted at edge %0d, expected %0d", next, request.accept));
      if (request.slot >= 0 && request.response > 0)
        alloc_expect[next + request.response] = request.slot;
      else if (request.slot >= 0)
        alloc_any.push_back(request.slot);
    end else if (alloc_queue.size() > 0 && alloc_queue[0].accept == next) begin
      fail($sformatf("allocation not accepted at edge %0d", next));
      alloc_queue[0].accept = -1;
    end

    // patch constants, with the port granted as the interface states
    if (!pc_grant_known && (pc_wr_ready || pc_rd_ready)) begin
      pc_grant_known = 1'b1;
      pc_grant_write = 1'b1;
    end
    if (pc_grant_known) begin
      if (pc_wr_ready !== pc_grant_write || pc_rd_ready !== !pc_grant_write)
        fail($sformatf("pc_wr_ready %b pc_rd_ready %b, expected %b %b", pc_wr_ready, pc_rd_ready, pc_grant_write, !pc_grant_write));
      if (pc_wr_valid && !pc_rd_valid)
        pc_grant_write = 1'b1;
      else if (pc_rd_valid && !pc_wr_valid)
        pc_grant_write = 1'b0;
      else if (pc_wr_valid && pc_rd_valid)
        pc_grant_write = !pc_grant_write;
    end
    if (pc_wr_valid && pc_wr_ready) begin
      constant = write_queue.pop_front();
      if (constant.accept >= 0 && constant.accept != next)
        fail($sformatf("patch-constant write accepted at edge %0d, expected %0d", next, constant.accept));
    end
    if (pc_rd_valid && pc_rd_ready) begin
      constant = read_queue.pop_front();
      if (constant.accept >= 0 && constant.accept != next)
        fail($sformatf("patch-constant read accepted at edge %0d, expected %0d", next, constant.accept));
      if (constant.check)
        pc_expect[next + PC_LATENCY] = '{known: constant.known, data: constant.data};
    end

    // returns loaded at the last edge
    if (edge_count < core_release_edge + 1)
      return;
    for (int port = 0; port < 4; port++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (ret_valid[port][bank]) begin
          take_return(port, bank, ret_tag[port][8 * bank +: 8], ret_data[port][128 * bank +: 128]);
          held_data[port][bank] = ret_data[port][128 * bank +: 128];
          held_tag[port][bank] = ret_tag[port][8 * bank +: 8];
          held_known[port][bank] = 1'b1;
        end else if (held_known[port][bank] && (ret_data[port][128 * bank +: 128] !== held_data[port][bank]
                                                || ret_tag[port][8 * bank +: 8] !== held_tag[port][bank])) begin
          fail($sformatf("dom%0d return lane %0d changed while not valid", port, bank));
          held_known[port][bank] = 1'b0;
        end
      end
    end

    if (alloc_rsp_valid) begin
      allocations++;
      alloc_response_at = edge_count;
      if (alloc_expect.exists(edge_count)) begin
        if (alloc_rsp_slot != alloc_expect[edge_count][6:0])
          fail($sformatf("allocation response slot %0d, expected %0d", alloc_rsp_slot, alloc_expect[edge_count]));
        alloc_expect.delete(edge_count);
      end else if (alloc_any.size() > 0) begin
        if (alloc_rsp_slot != alloc_any[0][6:0])
          fail($sformatf("allocation response slot %0d, expected %0d", alloc_rsp_slot, alloc_any[0]));
        void'(alloc_any.pop_front());
      end else begin
        fail($sformatf("unexpected allocation response, slot %0d", alloc_rsp_slot));
      end
    end else if (alloc_expect.exists(edge_count)) begin
      fail($sformatf("no allocation response, expected slot %0d", alloc_expect[edge_count]));
      alloc_expect.delete(edge_count);
    end

    if (pc_rsp_valid) begin
      held_constant = pc_rsp_data;
      held_constant_known = 1'b1;
    end else if (held_constant_known && pc_rsp_data !== held_constant) begin
      fail("pc_rsp_data changed while pc_rsp_valid was low");
      held_constant_known = 1'b0;
    end
    if (pc_rsp_valid) begin
      if (!pc_expect.exists(edge_count))
        fail("unexpected patch-constant response");
      else if (pc_expect[edge_count].known && pc_rsp_data !== pc_expect[edge_count].data)
        fail($sformatf("patch-constant data %064h, expected %064h", pc_rsp_data, pc_expect[edge_count].data));
      pc_expect.delete(edge_count);
    end else if (pc_expect.exists(edge_count)) begin
      fail("no patch-constant response");
      pc_expect.delete(edge_count);
    end
  endfunction

  // returns that never come
  function automatic void check_overdue();
    for (int port = 0; port < 4; port++)
      for (int bank = 0; bank < 4; bank++)
        if (expected[port][bank].size() > 0 && edge_count - expected[port][bank][0].accepted > 3000) begin
          fail($sformatf("port %0d lane %0d: tag %02h lane %0d never returned", port, bank,
                         expected[port][bank][0].tag, expected[port][bank][0].lane));
          expected[port][bank].delete();
        end
  endfunction

  initial begin : cycle
    forever begin
      @(negedge core_clk);
      drive();
      #(core_period / 4.0);
      sample();
      if ((edge_count & 255) == 0)
        check_overdue();
      @(posedge core_clk);
      edge_count++;
    end
  end

  // register port monitor
  bit ack_before = 1'b0;
  bit req_before = 1'b0;
  int reg_cycles = 0;
  int reg_reset_edge = -100;

  // sampled on the rising edge, since the bench drives the port on the falling one
  always @(posedge reg_clk) begin
    reg_cycles++;
    if (!reg_rst_n) begin
      if (reg_cycles >= reg_reset_edge + 2 && reg_ack && !ack_before)
        fail("reg_ack rose during the register reset");
      if (reg_cycles > reg_reset_edge + 2 && reg_ack)
        fail("reg_ack is high during the register reset");
    end else if (reg_cycles > reg_reset_edge + 4) begin
      if (reg_ack && !ack_before && !req_before)
        fail("reg_ack rose without a request");
      if (!reg_ack && ack_before && req_before && reg_req)
        fail("reg_ack fell while reg_req was high");
    end
    ack_before = reg_ack;
    req_before = reg_req;
  end

  // reg_rdata holds while reg_ack is high, through resets too, sampled on both clocks
  logic [31:0] acknowledged_data = '0;
  bit acknowledged = 1'b0;

  always @(posedge reg_clk or posedge core_clk) begin
    if (reg_ack === 1'b1) begin
      if (acknowledged && reg_rdata !== acknowledged_data)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", acknowledged_data, reg_rdata));
      acknowledged_data = reg_rdata;
      acknowledged = 1'b1;
    end else begin
      acknowledged = 1'b0;
    end
  end

  // register access
  task automatic reg_start(bit write, logic [7:0] address, logic [31:0] data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    if (!write && (address == DESC_LO || address == DESC_HI))
      descriptor_reads++;
  endtask

  task automatic reg_wait(bit level, output bit ok);
    ok = 1'b0;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge reg_clk);
      if (reg_ack === level) begin
        ok = 1'b1;
        break;
      end
    end
  endtask

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] result);
    bit ok;
    reg_start(write, address, data);
    reg_wait(1'b1, ok);
    result = reg_rdata;
    if (!ok)
      fail($sformatf("register %0s of %02h: no reg_ack", write ? "write" : "read", address));
    reg_req = 1'b0;
    reg_wait(1'b0, ok);
    if (!ok)
      fail("reg_ack stays high after reg_req fell");
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_check(logic [7:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] result;
    reg_access(1'b0, address, 32'h0, result);
    if ((result & mask) !== (value & mask))
      fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, result, value, mask));
  endtask

  // waits
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit flows_done();
    if (hull_queue.size() > 0 || beat_plan.size() > 0 || read_plan.size() > 0)
      return 1'b0;
    for (int port = 0; port < 4; port++)
      if (port_queue[port].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_done();
    if (!flows_done() || alloc_queue.size() > 0 || alloc_any.size() > 0 || alloc_expect.size() > 0)
      return 1'b0;
    if (write_queue.size() > 0 || read_queue.size() > 0 || pc_expect.size() > 0)
      return 1'b0;
    if (launch_queue.size() > 0 || retire_queue.size() > 0 || launch_plan.size() > 0 || retire_plan.size() > 0)
      return 1'b0;
    if (launch_held || retire_held)
      return 1'b0;
    for (int port = 0; port < 4; port++) begin
      if (expected_any[port].size() > 0)
        return 1'b0;
      for (int bank = 0; bank < 4; bank++)
        if (expected[port][bank].size() > 0)
          return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drain(bit returns, string where);
    int waited;
    waited = 0;
    while (!(returns ? all_done() : flows_done()) && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("%s: traffic did not drain", where));
      for (int port = 0; port < 4; port++)
        $display("  port %0d: %0d queued, %0d %0d %0d %0d outstanding", port, port_queue[port].size(),
                 expected[port][0].size(), expected[port][1].size(), expected[port][2].size(), expected[port][3].size());
      $display("  hull %0d, allocations %0d+%0d+%0d, constants %0d %0d %0d", hull_queue.size(), alloc_queue.size(),
               alloc_any.size(), alloc_expect.size(), write_queue.size(), read_queue.size(), pc_expect.size());
      flush();
    end
    cycles(2);
  endtask

  // resets
  task automatic core_reset_assert();
    core_assert_request = 1'b1;
    wait (core_rst_n == 1'b0);
    @(posedge core_clk);
  endtask

  task automatic core_reset_release();
    core_release_request = 1'b1;
    wait (core_rst_n == 1'b1);
    @(posedge core_clk);
  endtask

  // held for 20 cycles of reg_clk, the slower clock
  task automatic core_reset_pulse();
    core_reset_assert();
    #(20 * reg_period);
    core_reset_release();
  endtask

  // At any point of the cycle rather than at the falling edge. The caller flushes the queues.
  task automatic core_reset_now();
    core_rst_n = 1'b0;
    core_assert_edge = edge_count + 1;
    pc_grant_known = 1'b0;
    flushed = 1'b1;
  endtask

  task automatic reg_reset_assert();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_reset_edge = reg_cycles;
  endtask

  task automatic reg_reset_release();
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_reset_edge = reg_cycles;
  endtask

  // a core reset between case files, which each start from reset
  task automatic restart();
    drain(1'b1, "before a restart");
    core_reset_pulse();
    mirror_reset();
    cycles(RELEASE_SETTLE + 2);
  endtask

  task automatic power_up();
    #(0.3);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_assert_edge = edge_count + 1;
    reg_reset_edge = reg_cycles;
    #(20 * reg_period);
    reg_reset_release();
    core_reset_release();
    cycles(RELEASE_SETTLE + 2);
  endtask

  // the bench's own allocator and storage, for traffic that it generates in order
  patch_t patch [128];
  bit slot_used [128];
  bit chunk_used [256];
  logic [31:0] shadow [4096];
  bit shadow_known [4096];
  int slot_limit = 128;
  int swizzle_mode = 0;
  int launched [128];
  int value_counter = 0;
  logic [5:0] next_tag [4];

  function automatic void mirror_reset();
    for (int slot = 0; slot < 128; slot++) begin
      slot_used[slot] = 1'b0;
      launched[slot] = 0;
    end
    waves_reset();
    for (int chunk = 0; chunk < 256; chunk++)
      chunk_used[chunk] = 1'b0;
    for (int word = 0; word < 4096; word++)
      shadow_known[word] = 1'b0;
    slot_limit = 128;
    swizzle_mode = 0;
  endfunction

  function automatic int predict_alloc(int cps, int attrs);
    int slot;
    int base;
    int size;
    bit clear;
    slot = -1;
    base = -1;
    for (int candidate = 0; candidate < slot_limit && candidate < 128; candidate++)
      if (!slot_used[candidate]) begin
        slot = candidate;
        break;
      end
    size = 1 << order_of(cps, attrs);
    for (int candidate = 0; candidate < 256 && base < 0; candidate += size) begin
      clear = 1'b1;
      for (int chunk = candidate; chunk < candidate + size; chunk++)
        if (chunk_used[chunk])
          clear = 1'b0;
      if (clear)
        base = candidate;
    end
    if (slot < 0 || base < 0)
      return -1;
    slot_used[slot] = 1'b1;
    launched[slot] = 0;
    patch[slot] = '{cps: cps, attrs: attrs, base: base, order: order_of(cps, attrs), mode: swizzle_mode};
    for (int chunk = base; chunk < base + size; chunk++) begin
      chunk_used[chunk] = 1'b1;
      for (int position = 0; position < 16; position++)
        shadow_known[16 * chunk + position] = 1'b0;
    end
    return slot;
  endfunction

  function automatic void release_slot(int slot);
    slot_used[slot] = 1'b0;
    for (int chunk = patch[slot].base; chunk < patch[slot].base + (1 << patch[slot].order); chunk++)
      chunk_used[chunk] = 1'b0;
  endfunction

  // with room the request commits at the earliest edge, A + 3
  task automatic allocate(int cps, int attrs, output int slot);
    alloc_t request;
    slot = predict_alloc(cps, attrs);
    if (slot < 0) begin
      fail("the bench asked for an allocation without room");
      return;
    end
    request = '{cps_m1: 5'(cps - 1), attrs_m1: 5'(attrs - 1), start: 0, accept: -1, slot: slot, response: COMMIT_DELAY + 1};
    alloc_queue.push_back(request);
    for (int waited = 0; waited < 200 && (alloc_queue.size() > 0 || alloc_any.size() > 0 || alloc_expect.size() > 0); waited++)
      @(negedge core_clk);
    if (alloc_queue.size() > 0 || alloc_any.size() > 0 || alloc_expect.size() > 0)
      fail("allocation did not respond");
  endtask

  function automatic logic [31:0] fresh_value();
    value_counter++;
    return mix(32'(value_counter) ^ 32'h5EED_0000);
  endfunction

  function automatic void push_beat(int slot, int cp, int group, logic [3:0] mask);
    beat_t beat;
    int row;
    int position;
    bit in_run;
    beat.slot = 7'(slot);
    beat.cp = 5'(cp);
    beat.group = 3'(group);
    beat.mask = mask;
    for (int lane = 0; lane < 4; lane++) begin
      beat.value[lane] = fresh_value();
      if (mask[lane] && cp < patch[slot].cps && group < stride_of(patch[slot].attrs) / 4) begin
        locate(patch[slot], cp, 4 * group + lane, row, position, in_run);
        shadow[16 * row + position] = beat.value[lane];
        shadow_known[16 * row + position] = 1'b1;
      end
    end
    hull_queue.push_back(beat);
  endfunction

  function automatic void write_patch(int slot);
    for (int cp = 0; cp < patch[slot].cps; cp++)
      for (int group = 0; group < stride_of(patch[slot].attrs) / 4; group++)
        push_beat(slot, cp, group, 4'hF);
  endfunction

  function automatic read_t make_read(int port, int slot, logic [3:0] lanes, int cps [4], int attrs [4], bit exact);
    read_t request;
    int row;
    int position;
    bit in_run;
    request.slot = 7'(slot);
    request.tag = next_tag[port];
    next_tag[port] = next_tag[port] + 6'd1;
    request.lanes = lanes;
    request.exact = exact;
    request.first = 0;
    request.known = '0;
    for (int lane = 0; lane < 4; lane++) begin
      request.cps[5 * lane +: 5] = 5'(cps[lane]);
      request.attrs[5 * lane +: 5] = 5'(attrs[lane]);
      locate(patch[slot], cps[lane], attrs[lane], row, position, in_run);
      request.bank[lane] = {1'b0, bank_of(position, row, slot, patch[slot].mode)};
      request.subbank[lane] = {1'b0, subbank_of(position, row, slot, patch[slot].mode)};
      request.known[lane] = shadow_known[16 * row + position];
      request.value[lane] = shadow[16 * row + position];
    end
    return request;
  endfunction

  function automatic void push_read(int port, int slot, logic [3:0] lanes, int cps [4], int attrs [4], bit exact);
    read_t request;
    request = make_read(port, slot, lanes, cps, attrs, exact);
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane])
        words_waiting[port][request.bank[lane]][request.subbank[lane]]++;
    port_queue[port].push_back(request);
  endfunction

  // four attributes of one control point, on sub-bank group in mode 0
  function automatic void push_group_read(int port, int slot, int cp, int group, bit exact);
    int cps [4];
    int attrs [4];
    for (int lane = 0; lane < 4; lane++) begin
      cps[lane] = cp;
      attrs[lane] = 4 * group + lane;
    end
    push_read(port, slot, 4'hF, cps, attrs, exact);
  endfunction

  function automatic void launch(int slot, bit last = 1'b0, bit empty = 1'b0);
    launch_queue.push_back('{slot: 7'(slot), last: last, empty: empty});
    if (!empty)
      launched[slot]++;
  endfunction

  function automatic void retire(int slot);
    retire_queue.push_back('{slot: 7'(slot), last: 1'b0, empty: 1'b0});
    launched[slot]--;
  endfunction

  // retires what is outstanding and closes the patch; its slot is free once the queues drain
  task automatic close_patch(int slot);
    int count;
    count = launched[slot];
    if (count == 0) begin
      launch(slot, 1'b0, 1'b1);
    end else begin
      launch(slot, 1'b1, 1'b0);
      for (int index = 0; index <= count; index++)
        retire(slot);
    end
    while (launch_queue.size() > 0 || retire_queue.size() > 0 || launch_held || retire_held)
      @(negedge core_clk);
    cycles(4);
    release_slot(slot);
  endtask

  function automatic void pc_write(int slot, bit half, logic [255:0] data, int start = 0);
    write_queue.push_back('{slot: 7'(slot), half: half, data: data, start: start, accept: -1, check: 1'b0, known: 1'b0});
  endfunction

  function automatic void pc_read(int slot, bit half, logic [255:0] data, bit known = 1'b1);
    read_queue.push_back('{slot: 7'(slot), half: half, data: data, start: 0, accept: -1, check: 1'b1, known: known});
  endfunction

  function automatic logic [255:0] constant_value(int seed);
    return {mix(32'(seed) + 1), mix(32'(seed) + 2), mix(32'(seed) + 3), mix(32'(seed) + 4),
            mix(32'(seed) + 5), mix(32'(seed) + 6), mix(32'(seed) + 7), mix(32'(seed) + 8)};
  endfunction

  function automatic logic [31:0] status_word();
    int slots;
    int chunks;
    slots = 0;
    chunks = 0;
    foreach (slot_used[slot])
      slots += slot_used[slot];
    foreach (chunk_used[chunk])
      chunks += !chunk_used[chunk];
    return 32'(slots) | (32'(chunks) << 8);
  endfunction

  `include "tcb_tb_case.svh"
  `include "tcb_tb_tests.svh"

  // watchdog
  int watchdog_cycles = 100000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (edge_count >= watchdog_cycles);
    fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
    finish_run();
  end

  initial begin : main
    string test;
    string name;
    string names [$];
    for (int port = 0; port < 4; port++) begin
      next_tag[port] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        held_known[port][bank] = 1'b0;
        for (int subbank = 0; subbank < 4; subbank++) begin
          words_waiting[port][bank][subbank] = 0;
          last_served[bank][subbank] = -1;
        end
      end
    end
    mirror_reset();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    power_up();

    // several tests in one run, separated by commas, each from a core reset
    name = "";
    foreach (test[index]) begin
      if (test[index] == ",") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, test[index]};
      end
    end
    names.push_back(name);

    foreach (names[index]) begin
      if (index > 0)
        restart();
      run_test(names[index]);
    end
    drain(1'b1, "end of run");
    if (hull_stalls > allocations + descriptor_reads)
      fail($sformatf("hs_ready was low in %0d cycles for %0d allocations and %0d descriptor reads",
                     hull_stalls, allocations, descriptor_reads));
    $display("%0d requests, %0d lanes returned, %0d beats, %0d allocations, %0d cycles",
             reads_accepted, lanes_returned, beats_accepted, allocations, edge_count);
    finish_run();
  end

  task automatic run_test(string test);
    int seed;
    case (test)
      "workload": test_workload();
      "random": begin
        if ($value$plusargs("seed=%d", seed)) begin
          play_case($sformatf("tests/cases/random_%0d.case", seed));
        end else begin
          for (seed = 1; seed <= 3; seed++) begin
            if (seed > 1)
              restart();
            play_case($sformatf("tests/cases/random_%0d.case", seed));
          end
        end
      end
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "wave_full": test_wave_full();
      "close_order": test_close_order();
      "swizzle": begin
        play_case("tests/cases/swizzle.case");
        restart();
        test_subbank_turns();
      end
      "core_reset_entry": test_core_reset_entry();
      "retire_before_held_launch": test_retire_before_held_launch();
      "register_across_core_reset": test_register_across_core_reset();
      "waves", "patches", "burst", "slots", "registers": play_case($sformatf("tests/cases/%s.case", test));
      default: fail($sformatf("unknown test %s", test));
    endcase
  endtask

endmodule

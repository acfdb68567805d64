// Series expansion engine testbench

module sxe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sxe_model::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  real core_period = 0.714;
  real fabric_period = 2.5;
  real core_hold = 0.07;
  real fabric_hold = 0.25;
  real reset_length = 32.0 * 0.714;

  // ports
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic [7:0] dst_valid;
  logic [511:0] dst_data;
  logic [7:0] dst_credit = '0;
  logic dst_link_up;
  logic ahb_hsel = 1'b0;
  logic [16:0] ahb_haddr = '0;
  logic ahb_htrans = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // let another slave hold HREADY low
  logic other_slave_busy = 1'b0;
  assign ahb_hready = other_slave_busy ? 1'b0 : ahb_hreadyout;

  margilan_sxe dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .dst_valid     (dst_valid),
    .dst_data      (dst_data),
    .dst_credit    (dst_credit),
    .dst_link_up   (dst_link_up),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  bit halted_series = 1'b0;
  bit verbose = 1'b0;
  int lanes = 0;
  sxe_reference model;
  sxe_random rng;
  sxe_cluster cluster[DESTINATIONS];

  // results
  int unsigned error_count = 0;
  int unsigned assertion_failures = 0;
  bit checks_on = 1'b0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  // ingress driver
  logic [127:0] send_queue[$];
  logic [127:0] held_message = '0;
  bit holding = 1'b0;
  bit valid_driven = 1'b0;
  bit ready_seen = 1'b0;
  int send_gap_percent = 0;
  bit send_stop = 1'b0;
  int unsigned tag_count[MAX_LANES];
  logic [63:0] sequence_next = 64'd1000;
  int unsigned messages_accepted = 0;

  // destination monitor
  bit link_previous = 1'b0;
  int unsigned link_rises = 0;
  int unsigned link_falls = 0;
  int unsigned events_seen = 0;
  int unsigned window_events = 0;
  longint window_first = -1;
  longint window_last = -1;
  int unsigned port_events[DESTINATIONS];
  longint port_first[DESTINATIONS];
  longint port_last[DESTINATIONS];
  int unsigned rise_credit_misses = 0;

  // arbiter rotation at one contended destination
  int fairness_port = -1;
  int unsigned fairness_seen = 0;
  int unsigned fairness_gap[MAX_LANES];

  // exact rotation among a fixed group of backlogged lanes
  int rotation_port = -1;
  bit rotation_member[MAX_LANES];
  int rotation_size = 0;
  int rotation_skip = 0;
  int rotation_recent[$];
  int unsigned rotation_checked = 0;

  // latency probe
  bit latency_armed = 1'b0;
  bit latency_waiting = 1'b0;
  logic [127:0] latency_message = '0;
  longint latency_accept_cycle = 0;
  longint latency_cycles = -1;

  // pricing cluster behaviour per destination
  int drain_percent[DESTINATIONS];
  int drain_period[DESTINATIONS];
  int slot_period[DESTINATIONS];
  int slot_active[DESTINATIONS];
  int slot_percent[DESTINATIONS];
  int rogue_credits[DESTINATIONS];

  // report a failed check
  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) $display("%t  BENCH ERROR: %s", $realtime, text);
    if (error_count == 40) $display("%t  further errors are counted but not printed", $realtime);
  endfunction

  function automatic void note(string text);
    $display("%t  %s", $realtime, text);
  endfunction

  // run the clocks
  initial begin
    #0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0;
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  always @(posedge fabric_clk) fabric_cycle++;

  `include "sxe_tb_checks.svh"
  `include "sxe_tb_host.svh"
  `include "sxe_tb_setup.svh"
  `include "sxe_tb_tests.svh"
  `include "sxe_tb_held_write.svh"

  // take the message accepted at the last edge
  function automatic void accept_message(logic [127:0] message);
    int predicted;
    messages_accepted++;
    if (model == null) begin
      fail("message accepted before the bench configured the model");
      return;
    end
    predicted = model.accept(message);
    if (model.problem != "") begin
      fail({"bench model: ", model.problem});
      model.problem = "";
    end
    if (latency_armed) begin
      latency_armed = 1'b0;
      latency_accept_cycle = core_cycle;
      latency_message = message;
      latency_waiting = predicted > 0;
    end
  endfunction

  // check one event launched at the last edge
  function automatic void take_event(int port, logic [63:0] data);
    int lane;
    events_seen++;
    window_events++;
    port_events[port]++;
    if (window_first < 0) window_first = core_cycle;
    window_last = core_cycle;
    if (port_first[port] < 0) port_first[port] = core_cycle;
    port_last[port] = core_cycle;
    if ($isunknown(data)) begin
      fail($sformatf("destination %0d event data unknown: %h", port, data));
      return;
    end
    if (model == null) begin
      fail($sformatf("event on destination %0d before any message: %h", port, data));
      return;
    end
    lane = model.match(port, data);
    if (lane < 0) begin
      fail($sformatf("unexpected event on destination %0d: %016h (series %04h price %08h ratio %h tag %03h); oldest expected there:%s",
                     port, data, data[63:48], data[47:16], data[15:12], data[11:0], model.oldest_at(port)));
      return;
    end
    if (port == fairness_port) check_rotation(port, lane);
    if (port == rotation_port) check_group_rotation(port, lane);
    if (latency_waiting && lane == int'(latency_message[119:116]) && data[11:0] == latency_message[107:96]) begin
      latency_waiting = 1'b0;
      latency_cycles = core_cycle - latency_accept_cycle;
    end
  endfunction

  // check round-robin order among lanes that stay backlogged at one destination
  // A lane counts as backlogged while 24 or more of its events there are still due, which keeps its
  // crossbar input nonempty once the first rounds have passed.
  function automatic void check_rotation(int port, int lane);
    fairness_seen++;
    for (int other = 0; other < lanes; other++) begin
      if (other == lane) fairness_gap[other] = 0;
      else fairness_gap[other]++;
      if (fairness_seen > 6 * lanes && fairness_gap[other] >= lanes && model.expected[other][port].size() >= 24)
        fail($sformatf("destination %0d: lane %0d passed over for %0d grants while backlogged", port, other,
                       fairness_gap[other]));
    end
  endfunction

  // check that every member of the group is granted once in each run of as many grants as members
  // This is what round-robin requires while every member requests. Checking stops when a member has no
  // event left for the destination, because the others then run on alone.
  function automatic void check_group_rotation(int port, int lane);
    if (rotation_skip > 0) begin
      rotation_skip--;
      return;
    end
    if (!rotation_member[lane]) fail($sformatf("destination %0d: event of lane %0d, which is not in the group", port, lane));
    foreach (rotation_recent[i])
      if (rotation_recent[i] == lane)
        fail($sformatf("destination %0d: lane %0d granted again within %0d grants (last lanes %p) while %0d lanes are backlogged",
                       port, lane, rotation_size, rotation_recent, rotation_size));
    rotation_checked++;
    rotation_recent.push_back(lane);
    if (rotation_recent.size() >= rotation_size) void'(rotation_recent.pop_front());
    for (int member = 0; member < lanes; member++)
      if (rotation_member[member] && model.expected[member][port].size() == 0) rotation_port = -1;
  endfunction

  // decide drain and credit slots for the cluster
  function automatic bit drain_now(int port);
    if (drain_period[port] > 1 && (core_cycle % drain_period[port]) != 0) return 1'b0;
    return rng.chance(drain_percent[port]);
  endfunction

  function automatic bit slot_now(int port);
    if (slot_period[port] > 1 && (core_cycle % slot_period[port]) >= slot_active[port]) return 1'b0;
    return rng.chance(slot_percent[port]);
  endfunction

  // step the cluster, the scoreboard and the ingress driver by one core cycle
  function automatic void core_step();
    bit link;
    bit event_valid;
    bit credit;
    logic [7:0] credits;
    string problem;

    // judge nothing before the initial reset has acted
    if (!checks_on) begin
      dst_credit = '0;
      in_valid = 1'b0;
      valid_driven = 1'b0;
      return;
    end

    link = (dst_link_up === 1'b1);
    if ($isunknown({in_ready, dst_valid, dst_link_up}))
      fail($sformatf("control output unknown: in_ready %b dst_valid %b dst_link_up %b", in_ready, dst_valid, dst_link_up));

    // take the ingress transfer
    if (valid_driven && ready_seen) begin
      accept_message(held_message);
      holding = 1'b0;
    end

    // check events, return credits, follow the link
    credits = '0;
    for (int port = 0; port < DESTINATIONS; port++) begin
      event_valid = (dst_valid[port] === 1'b1);
      if (event_valid) take_event(port, dst_data[64 * port +: 64]);
      if (cluster[port] != null) begin
        credit = cluster[port].cycle(link, event_valid, drain_now(port), slot_now(port), problem);
        if (problem != "") fail($sformatf("destination %0d: %s", port, problem));
        if (link && !link_previous && cluster[port].rise_credits > 0 && !credit) rise_credit_misses++;
        credits[port] = credit;
      end
      if (link && rogue_credits[port] > 0 && !credits[port]) begin
        credits[port] = 1'b1;
        rogue_credits[port]--;
      end
    end
    if (link_previous && !link) begin
      link_falls++;
      if (verbose) note("dst_link_up falls");
      if (model != null) model.core_reset();
      latency_waiting = 1'b0;
    end
    if (!link_previous && link) begin
      link_rises++;
      if (verbose) note("dst_link_up rises");
    end
    link_previous = link;
    dst_credit = credits;

    // drive the ingress for this cycle
    if (in_ready === 1'b1 && !link) fail("in_ready high while dst_link_up is low");
    if (!holding && !send_stop && send_queue.size() > 0 && !rng.chance(send_gap_percent)) begin
      held_message = send_queue.pop_front();
      holding = 1'b1;
    end
    in_valid = holding;
    if (holding) in_data = held_message;
    else in_data = {rng.word(), rng.word(), rng.word(), rng.word()};
    valid_driven = holding;
    ready_seen = (in_ready === 1'b1);
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    #(core_hold);
    core_step();
  end

  // stop a hung run
  real watchdog_us = 120.0;

  initial begin
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  // run the selected test
  initial begin
    longint start_cycle;
    $timeformat(-9, 2, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("halted_series")) halted_series = 1'b1;
    if ($test$plusargs("verbose")) verbose = 1'b1;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period < 0.1 || core_period > 100.0) core_period = 0.714;
    end
    core_hold = core_period / 10.0;
    reset_length = 32.0 * core_period;
    if (8.0 * fabric_period > reset_length) reset_length = 8.0 * fabric_period;
    rng = new(longint'(seed) * 7919 + 17);
    for (int lane = 0; lane < MAX_LANES; lane++) tag_count[lane] = 0;
    for (int port = 0; port < DESTINATIONS; port++) begin
      port_events[port] = 0;
      port_first[port] = -1;
      port_last[port] = -1;
      rogue_credits[port] = 0;
      cluster[port] = new(port, 64);
      cluster_default(port);
    end
    note($sformatf("run %s, seed %0d, core clock %0.3f ns, fabric clock %0.3f ns, resets %0.3f ns",
                   test_name, seed, core_period, fabric_period, reset_length));

    // hold both resets from the start
    #(reset_length);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait_link(200, "initial reset");
    checks_on = 1'b1;
    start_cycle = core_cycle;
    discover_lanes();

    if (lanes != 0) begin
      case (test_name)
        "workload": test_workload();
        "random_dest": test_random_destinations();
        "walk_pause": test_walk_pause();
        "core_reset": test_core_reset();
        "reset_host": test_reset_host();
        "held_write_reset": test_held_write_reset();
        "list_reuse": test_list_reuse();
        "credit_gaps": test_credit_gaps();
        "registers": test_registers();
        "scaler": test_scaler();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end

    // print the summary
    note($sformatf("summary: %0d messages accepted, %0d events checked, %0d link rises, %0d core cycles",
                   messages_accepted, events_seen, link_rises, core_cycle - start_cycle));
    $display("FIGURE cycles %0d", core_cycle - start_cycle);
    if (model != null && model.outstanding() > 0)
      fail($sformatf("%0d expected events never arrived", model.outstanding()));
    if (error_count == 0 && assertion_failures == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors, %0d assertion failures", error_count, assertion_failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

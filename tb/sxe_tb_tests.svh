// Test sequences

  localparam int SPARE_BASE = 1960;
  localparam int IDLE_LATENCY = 11;
  localparam int LOOP_HEAD = 40;
  localparam int SHORT_HEAD = 48;
  localparam int SINGLE_HEAD = 56;
  localparam int LOOP_LENGTH = 48;

  // length of the stall count's lists, and the events that a stalled destination and a lane's crossbar FIFO hold
  localparam int STALL_LENGTH = 300;
  localparam int QUEUE_ENTRIES = 64;  // queue memory and output stage together
  localparam int CROSSBAR_ENTRIES = 16;

  // report progress
  always begin
    #(4000.0 * core_period);
    if (checks_on)
      note($sformatf("progress: %0d messages accepted, %0d events checked, %0d waiting", messages_accepted,
                     events_seen, model == null ? 0 : model.outstanding()));
  end

  function automatic void open_window();
    window_events = 0;
    window_first = -1;
    window_last = -1;
    for (int port = 0; port < DESTINATIONS; port++) begin
      port_events[port] = 0;
      port_first[port] = -1;
      port_last[port] = -1;
    end
  endfunction

  // run sustained traffic spread across destinations, lane n to destination n
  task automatic test_workload();
    int lengths[8] = '{8, 10, 12, 14, 16, 18, 20, 22};
    int rounds;
    int list;
    real rate;

    note("workload: loading tables");
    for (int lane = 0; lane < lanes; lane++) begin
      load_multipliers(lane, 8);
      build_chain(lane, 256 * lane + 16, 24, lane, 8);
      for (int index = 0; index < 8; index++)
        write_window(lane, index, int'(rng.below(24)), lengths[index], int'(rng.below(24)));
    end
    set_ingress(1'b1);
    settle_writes();
    cluster_all(64, 100);
    core_cycles(40);

    // Every lane gets the same lists in the same order to make all lanes finish together.
    rounds = 200;
    open_window();
    latency_armed = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      list = int'(rng.below(8));
      for (int lane = 0; lane < lanes; lane++) send(lane, list, rng.word());
    end
    note($sformatf("workload: %0d messages queued", rounds * lanes));
    wait_idle(60000, "workload");

    rate = real'(window_events) / (real'(lanes) * real'(window_last - window_first + 1));
    note($sformatf("workload: %0d events in %0d cycles on %0d lanes", window_events, window_last - window_first + 1, lanes));
    $display("FIGURE events_per_lane_cycle %0.4f", rate);
    if (latency_cycles < 0) fail("workload: latency of the first message not measured");
    else $display("FIGURE latency_cycles %0d", latency_cycles);
    if (rate < 0.99) note("workload: rate below the goal of 0.99");
    if (latency_cycles > 14) note("workload: latency above the goal of 14 cycles");
    check_status("workload");
  endtask

  // draw destinations at random, where head-of-line blocking sets the rate
  task automatic test_random_destinations();
    int rounds;
    real rate;

    // every lane keeps one destination backlogged, so its arbiter must rotate
    note("random_dest: every lane contends for one destination at a time");
    for (int lane = 0; lane < lanes; lane++) begin
      load_multipliers(lane, 4);
      build_chain(lane, 256 * lane + 160, 16, -2, 4);
      for (int port = 0; port < DESTINATIONS; port++) write_window(lane, 16 + port, 2 * port, 2, port);
    end
    set_ingress(1'b1);
    settle_writes();
    cluster_all(64, 100);
    for (int port = 0; port < DESTINATIONS; port++) begin
      fairness_port = port;
      fairness_seen = 0;
      for (int lane = 0; lane < MAX_LANES; lane++) fairness_gap[lane] = 0;
      for (int round = 0; round < 32; round++)
        for (int lane = 0; lane < lanes; lane++) send(lane, 16 + port, random_price());
      wait_idle(8000, "random_dest contention");
      note($sformatf("random_dest: destination %0d took %0d contended events", port, fairness_seen));
    end
    fairness_port = -1;

    load_loops();
    check_idle_latency();
    check_group_rotations();

    note("random_dest: random destinations");
    load_standard(24, -1, 8, 8, 1, 24);
    set_ingress(1'b1);
    cluster_all(64, 100);
    core_cycles(40);
    rounds = 120;
    open_window();
    for (int round = 0; round < rounds; round++)
      for (int lane = 0; lane < lanes; lane++) send(lane, int'(rng.below(8)), rng.word());
    note($sformatf("random_dest: %0d messages queued", rounds * lanes));
    wait_idle(60000, "random_dest");
    rate = real'(window_events) / real'(window_last - window_first + 1);
    $display("FIGURE random_events_per_cycle %0.3f", rate);
    check_status("random_dest");
  endtask

  // give every lane a two-node loop per destination, with a long and a short list over it
  task automatic load_loops(int length = LOOP_LENGTH);
    int first;
    note($sformatf("loading a two-node loop per lane and destination, long lists of %0d nodes", length));
    for (int lane = 0; lane < lanes; lane++) begin
      for (int port = 0; port < DESTINATIONS; port++) begin
        first = 256 * lane + 128 + 2 * port;
        write_node(lane, first, make_node(11'(first + 1), rng.word() >> 16, 3'(port), 4'(rng.below(16)), 4'(rng.below(4)), 1'b0));
        write_node(lane, first + 1, make_node(11'(first), rng.word() >> 16, 3'(port), 4'(rng.below(16)), 4'(rng.below(4)), 1'b0));
        write_head(lane, LOOP_HEAD + port, 11'(first), length, int'(rng.below(32)));
        write_head(lane, SHORT_HEAD + port, 11'(first), 2, int'(rng.below(32)));
      end
    end
    settle_writes();
  endtask

  // measure the latency of single messages on an idle block, for every lane and destination
  task automatic check_idle_latency();
    int misses;
    note($sformatf("random_dest: idle latency of every lane to every destination, expecting %0d cycles", IDLE_LATENCY));
    cluster_all(64, 100);
    core_cycles(40);
    misses = 0;
    for (int port = 0; port < DESTINATIONS; port++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        latency_cycles = -1;
        latency_armed = 1'b1;
        send(lane, SHORT_HEAD + port, random_price());
        wait_idle(400, "random_dest idle latency");
        if (latency_cycles != IDLE_LATENCY) begin
          misses++;
          fail($sformatf("lane %0d to destination %0d: idle latency %0d cycles, expected %0d", lane, port,
                         latency_cycles, IDLE_LATENCY));
        end
      end
    end
    latency_armed = 1'b0;
    note($sformatf("random_dest: %0d of %0d idle latencies off", misses, DESTINATIONS * lanes));
  endtask

  // backlog a group of lanes at one destination and check the grant order exactly
  // Credits are held until the queue is full and then return in half of the cycles at random, so the
  // arbiter sees cycles without a grant while every member requests. A regular credit pattern can line up
  // with the group and hide a pointer that restarts.
  task automatic check_group_rotations();
    logic [7:0] groups[2] = '{8'b0010_0110, 8'b1111_1001};
    int rounds;
    note("random_dest: exact rotation among backlogged groups of lanes, slow credits");
    for (int port = 0; port < DESTINATIONS; port++) begin
      foreach (groups[g]) begin
        rotation_size = 0;
        for (int lane = 0; lane < MAX_LANES; lane++) begin
          rotation_member[lane] = groups[g][lane] && lane < lanes;
          rotation_size += int'(rotation_member[lane]);
        end
        if (rotation_size < 2) continue;
        rotation_skip = 2 * rotation_size;
        rotation_recent.delete();
        rotation_checked = 0;
        rotation_port = port;
        drain_percent[port] = 0;
        rounds = (6 + rotation_size - 1) / rotation_size;
        for (int round = 0; round < rounds; round++)
          for (int lane = 0; lane < lanes; lane++)
            if (rotation_member[lane]) send(lane, LOOP_HEAD + port, random_price());
        core_cycles(200);
        drain_percent[port] = 50;
        wait_idle(4000, "random_dest group rotation");
        rotation_port = -1;
        cluster_default(port);
        if (rotation_checked < rounds * rotation_size * LOOP_LENGTH / 2)
          fail($sformatf("destination %0d: only %0d grants checked for rotation among %0d lanes", port,
                         rotation_checked, rotation_size));
        note($sformatf("random_dest: destination %0d, group %b: %0d grants checked", port,
                       groups[g], rotation_checked));
      end
    end
  endtask

  // rewrite nodes in use with their own values
  // Every second rewrite of the base revision flips the reserved bit, which that revision ignores.
  task automatic rewrite_in_use(int count, int only_lane);
    int lane;
    int position;
    logic [38:0] word;
    for (int i = 0; i < count; i++) begin
      lane = only_lane >= 0 ? only_lane : i % lanes;
      position = int'(rng.below(chain[lane].size()));
      word = model.node_table[lane][chain[lane][position]];
      if (!halted_series && i % 2 == 1) word[0] = !word[0];
      write_node(lane, chain[lane][position], word);
    end
  endtask

  // rewrite head entries in use with their own values, taking the head-table port from the dispatcher
  task automatic rewrite_heads_in_use(int count, int lists);
    int lane;
    int index;
    for (int i = 0; i < count; i++) begin
      lane = i % lanes;
      index = int'(rng.below(lists));
      host_write(head_address(lane, index), model.head_table[lane][index]);
    end
  endtask

  // pause walks at every position of short lists, and measure the issue rate
  task automatic test_walk_pause();
    int pattern[16] = '{0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3};
    logic [38:0] word;
    int bursts[4] = '{1, 2, 3, 0};
    int length;
    int expected;

    note("walk_pause: loading tables");
    for (int lane = 0; lane < lanes; lane++) begin
      load_multipliers(lane, 4);
      build_chain(lane, 256 * lane + 32, 16, lane, 4);
      for (int variant = 0; variant < 3; variant++)
        for (int size = 0; size < 4; size++) write_window(lane, 4 * variant + size, 5 * variant + size, size, 3 * variant);
    end
    set_ingress(1'b1);
    settle_writes();

    // stall on credits, one drain every few cycles per destination
    note("walk_pause: lists of 0 to 3 nodes behind slow credits, with host writes");
    for (int port = 0; port < DESTINATIONS; port++) begin
      cluster_default(port);
      cluster[port].resize(2);
      drain_period[port] = 2 + port % 3;
    end
    restart_links("walk_pause");
    for (int repeat_index = 0; repeat_index < 8; repeat_index++)
      for (int i = 0; i < 16; i++)
        for (int lane = 0; lane < lanes; lane++) send(lane, 4 * (repeat_index % 3) + pattern[i], random_price());
    fork
      wait_idle(20000, "walk_pause credit stall");
      begin
        // write a spare chain per lane while the walks stall
        for (int lane = 0; lane < lanes; lane++) begin
          for (int i = 0; i < 8; i++) begin
            word = make_node(11'(SPARE_BASE + (i + 1) % 8), rng.word() >> 16, 3'(lane), 4'(rng.below(16)),
                             4'(rng.below(4)), 1'b0);
            write_node(lane, SPARE_BASE + i, word);
          end
        end
        rewrite_in_use(48, -1);
      end
    join

    // run at full rate with host writes into the walks
    note("walk_pause: full credits, host writes into lane 0 and then every lane");
    cluster_all(64, 100);
    for (int repeat_index = 0; repeat_index < 6; repeat_index++)
      for (int i = 0; i < 16; i++) send(0, 4 * (repeat_index % 3) + pattern[i], random_price());
    fork
      wait_idle(20000, "walk_pause lane 0 writes");
      rewrite_in_use(40, 0);
    join
    for (int repeat_index = 0; repeat_index < 4; repeat_index++)
      for (int i = 0; i < 16; i++)
        for (int lane = 0; lane < lanes; lane++) send(lane, 4 * (repeat_index % 3) + pattern[i], random_price());
    fork
      wait_idle(20000, "walk_pause all lanes writes");
      rewrite_in_use(32, -1);
    join

    // take the head-table port from the dispatcher while every lane is fed
    note("walk_pause: head rewrites during traffic");
    send_gap_percent = 50;
    for (int repeat_index = 0; repeat_index < 6; repeat_index++)
      for (int i = 0; i < 16; i++)
        for (int lane = 0; lane < lanes; lane++) send(lane, 4 * (repeat_index % 3) + pattern[i], random_price());
    fork
      wait_idle(20000, "walk_pause head writes");
      rewrite_heads_in_use(64, 12);
    join
    send_gap_percent = 0;

    // check that back-to-back short lists leave no bubble
    note("walk_pause: issue rate on lists of 1, 2 and 3 nodes");
    cluster_all(127, 100);
    core_cycles(20);
    for (int lane = 0; lane < lanes; lane++) begin
      for (int burst = 0; burst < 4; burst++) begin
        open_window();
        expected = 0;
        for (int i = 0; i < 24; i++) begin
          length = bursts[burst] == 0 ? 1 + i % 3 : bursts[burst];
          send(lane, length, random_price());
          expected += length;
        end
        wait_idle(2000, "walk_pause issue rate");
        if (port_events[lane] != expected)
          fail($sformatf("lane %0d lists of %0d: %0d events, expected %0d", lane, bursts[burst], port_events[lane], expected));
        else if (port_last[lane] - port_first[lane] + 1 != expected)
          fail($sformatf("lane %0d lists of %0d: %0d events took %0d cycles (bubbles between lists)", lane,
                         bursts[burst], expected, port_last[lane] - port_first[lane] + 1));
      end
    end

    // rewrite one head entry while a message for another entry of the lane waits in every cycle
    // The entry keeps its content, so only a read that loses its own index can change an event.
    note("walk_pause: head writes against a message read in every cycle");
    for (int lane = 0; lane < lanes; lane++) begin
      for (int i = 0; i < 200; i++) send(lane, 1, random_price());
      fork
        wait_idle(2000, "walk_pause head write collisions");
        begin
          core_cycles(8 + lane);
          for (int offset = 0; offset < 8; offset++) begin
            core_cycles(offset);
            host_write(head_address(lane, 2), model.head_table[lane][2]);
          end
        end
      join
    end

    // walk the chains written during traffic
    note("walk_pause: walking the chains written during traffic");
    for (int lane = 0; lane < lanes; lane++) write_head(lane, 20, 11'(SPARE_BASE + 3), 8, 1);
    settle_writes();
    for (int lane = 0; lane < lanes; lane++) begin
      send(lane, 20, random_price());
      send(lane, 0, random_price());
    end
    wait_idle(4000, "walk_pause spare chains");
    check_status("walk_pause");
  endtask

  // queue random lists on every lane
  function automatic void queue_traffic(int count, int lists);
    for (int i = 0; i < count; i++) send(int'(rng.below(lanes)), int'(rng.below(lists)), random_price());
  endfunction

  // reset the core alone, with events held in the pricing cluster
  task automatic test_core_reset();
    int accepted_before;
    int events_before;
    int errors;
    int held;
    bit error;
    bit aborted;
    logic [31:0] data;
    logic [6:0] pattern;

    note("core_reset: loading tables with 16 multipliers per lane");
    load_standard(16, -1, 16, 8, 1, 16);
    set_ingress(1'b1);
    settle_writes();
    for (int lane = 0; lane < lanes; lane++)
      for (int list = 0; list < 8; list++) send(lane, list, random_price());
    wait_idle(8000, "core_reset before");
    check_status("core_reset before");

    // reset in mid-traffic, then hold in_ready low until INGRESS_ENABLE is set
    note("core_reset: reset A in mid-traffic with events held in the cluster");
    cluster_all(24, 30);
    queue_traffic(300, 8);
    events_before = events_seen;
    while (events_seen < events_before + 200) @(posedge core_clk);
    held = 0;
    for (int port = 0; port < DESTINATIONS; port++) held += cluster[port].occupancy;
    note($sformatf("core_reset: %0d events held in the cluster at reset", held));
    if (held == 0) fail("core_reset: no events held in the cluster at reset");
    core_reset_pulse();
    wait_link(400, "core_reset A");
    if (rise_credit_misses != 0) fail($sformatf("%0d destinations got no credit in the first cycle after the rise", rise_credit_misses));
    accepted_before = messages_accepted;
    for (int cycle = 0; cycle < 150; cycle++) begin
      @(posedge core_clk);
      if (in_ready === 1'b1) fail("core_reset: in_ready high before INGRESS_ENABLE was set again");
    end
    if (messages_accepted != accepted_before) fail("core_reset: message accepted before INGRESS_ENABLE was set again");
    check_status("core_reset after A");
    set_ingress(1'b1);
    wait_idle(20000, "core_reset after A");
    check_status("core_reset after A traffic");

    // reset in mid-traffic, then access in the first fabric cycle
    note("core_reset: reset B, access in the first fabric cycle after it");
    queue_traffic(300, 8);
    events_before = events_seen;
    while (events_seen < events_before + 150) @(posedge core_clk);
    sequence_next = {rng.word(), rng.word()};
    pattern = model.node_high ^ 7'h55;
    core_reset_pulse();
    ahb_transfer(1'b1, NODE_HI_ADDR, {25'd0, pattern}, 3'b010, data, error, aborted);
    note($sformatf("core_reset: first access after the reset got %s", error ? "ERROR" : "OKAY"));
    if (!error) model.host_write(NODE_HI_ADDR, {25'd0, pattern});
    host_write_retry(CTRL_ADDR, 32'd1, errors);
    check_read(NODE_HI_ADDR, "NODE_HI after the first access");
    wait_idle(20000, "core_reset after B");

    // skip a sequence number after the first messages
    queue_traffic(20, 8);
    sequence_next += 3;
    queue_traffic(20, 8);
    wait_idle(8000, "core_reset sequence gap");
    check_status("core_reset after B");

    // reset when idle and jump the sequence
    note("core_reset: reset C when idle, sequence jump, all multipliers checked again");
    core_reset_pulse();
    recover_core("core_reset C");
    cluster_all(64, 100);
    sequence_next = {rng.word(), rng.word()};
    send(0, 0, random_price());
    send(0, 1, random_price());
    wait_idle(2000, "core_reset after C first messages");
    check_read(SEQ_GAPS_ADDR, "SEQ_GAPS after the first messages following a reset");
    if (model.sequence_gaps != 0) fail("core_reset: bench expects a gap after the reset");
    sequence_next += 2;
    for (int lane = 0; lane < lanes; lane++)
      for (int list = 0; list < 8; list++) send(lane, list, random_price());
    wait_idle(8000, "core_reset after C");
    if (model.sequence_gaps != 1) fail("core_reset: bench expects other than one gap");
    check_status("core_reset after C");
    note($sformatf("core_reset: %0d link rises", link_rises));
  endtask

  // check one lane's counters after a reset in mid-traffic, then enable the ingress
  task automatic check_cleared(int lane, string label);
    logic [31:0] data;
    int errors;
    wait_link(400, label);
    host_read_retry(status_address(lane, 'h04), data, errors);
    if (data !== 32'd0) fail($sformatf("%s: RETIRED[%0d] reads %0d after a core reset", label, lane, data));
    check_read(status_address(lane, 'h00), $sformatf("%s DISPATCHED[%0d]", label, lane));
    check_read(status_address(lane, 'h08), $sformatf("%s EVENTS[%0d]", label, lane));
    check_read(status_address(lane, 'h0C), $sformatf("%s EMPTY[%0d]", label, lane));
    host_write(CTRL_ADDR, 32'd1);
  endtask

  // reset across write and read handshakes, the fabric alone, and both together
  task automatic test_reset_host();
    logic [38:0] word;
    logic [31:0] data;
    logic [6:0] pattern;
    bit high_error;
    bit node_error;
    bit error;
    bit aborted;
    bit read_first;
    int errors;
    int lane;
    int index;
    int first_errors;
    int errors_total;

    note("reset_host: loading tables");
    load_standard(16, -3, 4, 4, 1, 8);
    set_ingress(1'b1);
    settle_writes();

    // sweep a core reset across a posted NODE_HI and NODE write
    note("reset_host: core reset in each cycle of a node write");
    first_errors = 0;
    errors_total = 0;
    for (int offset = 0; offset < 60; offset++) begin
      lane = offset % lanes;
      index = SPARE_BASE + offset;
      word = make_node(11'(chain[lane][0]), rng.word() >> 16, 3'(lane), 4'(rng.below(16)), 4'(rng.below(4)), 1'b0);
      queue_traffic(24, 4);
      fork
        begin
          ahb_transfer(1'b1, NODE_HI_ADDR, {25'd0, word[38:32]}, 3'b010, data, high_error, aborted);
          if (!high_error) model.host_write(NODE_HI_ADDR, {25'd0, word[38:32]});
          fabric_cycles(5 * (offset % 4));
          ahb_transfer(1'b1, node_address(lane, index), word[31:0], 3'b010, data, node_error, aborted);
          if (!node_error && !high_error) model.host_write(node_address(lane, index), word[31:0]);
        end
        begin
          @(ahb_address_phase);
          core_cycles(offset);
          core_reset_pulse();
        end
      join
      check_cleared(offset % lanes, "reset_host write sweep");
      first_errors += int'(high_error);
      errors_total += int'(node_error);
      if (high_error) begin
        host_write_retry(NODE_HI_ADDR, {25'd0, word[38:32]}, errors);
        host_write_retry(node_address(lane, index), word[31:0], errors);
      end else if (node_error) host_write_retry(node_address(lane, index), word[31:0], errors);
      host_write_retry(head_address(lane, 100 + offset / lanes), make_head(11'(index), 12'd2, 4'd0, 5'(offset % 32)), errors);
      settle_writes();
      send(lane, 100 + offset / lanes, random_price());
      wait_idle(2000, "reset_host write sweep");
    end
    note($sformatf("reset_host: of 60 node writes cut by a core reset, %0d NODE_HI and %0d NODE writes got ERROR",
                   first_errors, errors_total));
    check_status("reset_host after write sweep");

    // sweep a core reset across a status read
    note("reset_host: core reset in each cycle of a status read");
    for (int offset = 0; offset < 48; offset++) begin
      pattern = 7'(rng.below(128));
      read_first = offset % 2 == 1;
      host_write_retry(NODE_HI_ADDR, {25'd0, pattern}, errors);
      queue_traffic(24, 4);
      fork
        begin
          ahb_transfer(1'b0, read_first ? CONFIG_ADDR : NODE_HI_ADDR, 32'd0, 3'b010, data, error, aborted);
        end
        begin
          @(ahb_address_phase);
          core_cycles(offset);
          core_reset_pulse();
        end
      join
      if (error) fail($sformatf("read started %0d cycles before a core reset got ERROR", offset));
      else if (read_first && data !== lanes) fail($sformatf("CONFIG read across a core reset returned %h", data));
      else if (!read_first && data !== {25'd0, pattern})
        fail($sformatf("NODE_HI read across a core reset returned %h, expected %h", data, pattern));
      check_cleared(offset % lanes, "reset_host read sweep");
      wait_idle(2000, "reset_host read sweep");
    end
    check_status("reset_host after read sweep");

    // reset the fabric alone in mid-traffic, cutting writes and reads
    note("reset_host: fabric reset alone in mid-traffic");
    send_gap_percent = 40;
    queue_traffic(700, 4);
    first_errors = 0;
    for (int offset = 0; offset < 16; offset++) begin
      fork
        begin
          if (offset % 2 == 0) begin
            index = chain[0][offset % chain[0].size()];
            word = model.node_table[0][index];
            ahb_transfer(1'b1, NODE_HI_ADDR, {25'd0, word[38:32]}, 3'b010, data, error, aborted);
            if (!aborted && !error) model.host_write(NODE_HI_ADDR, {25'd0, word[38:32]});
            else model.node_high_written = 1'b0;
            if (!aborted) ahb_transfer(1'b1, node_address(0, index), word[31:0], 3'b010, data, error, aborted);
          end else begin
            ahb_transfer(1'b0, CONFIG_ADDR, 32'd0, 3'b010, data, error, aborted);
            if (!aborted && (error || data !== lanes)) fail("CONFIG read before a fabric reset failed");
          end
        end
        begin
          @(ahb_address_phase);
          fabric_cycles(offset / 2);
          fabric_reset_pulse();
        end
      join
      // forget a NODE_HI value that a cut write may have changed
      if (offset % 2 == 0) model.node_high_written = 1'b0;

      // access in the first fabric cycle, where an ERROR must leave NODE_HI as it was
      pattern = 7'(rng.below(128));
      ahb_transfer(1'b1, NODE_HI_ADDR, {25'd0, pattern}, 3'b010, data, error, aborted);
      if (error) first_errors++;
      else model.host_write(NODE_HI_ADDR, {25'd0, pattern});
      host_read_retry(CONFIG_ADDR, data, errors);
      if (data !== lanes) fail($sformatf("CONFIG after a fabric reset reads %h", data));
      check_read(NODE_HI_ADDR, "NODE_HI after a fabric reset and an access in its first cycle");
      host_write(NODE_HI_ADDR, {25'd0, 7'(rng.below(128))});
    end
    note($sformatf("reset_host: %0d of 16 first accesses after a fabric reset got ERROR", first_errors));
    wait_idle(30000, "reset_host fabric resets");
    check_status("reset_host after fabric resets");

    // reset both domains together in mid-traffic
    note("reset_host: both resets together in mid-traffic");
    for (int round = 0; round < 2; round++) begin
      queue_traffic(200, 4);
      core_cycles(200 + 37 * round);
      both_reset_pulse();
      host_write_retry(CTRL_ADDR, 32'd1, errors);
      note($sformatf("reset_host: CTRL after both resets took %0d ERROR responses", errors));
      model.node_high_written = 1'b0;
      wait_idle(20000, "reset_host both resets");
      check_status("reset_host after both resets");
    end
    send_gap_percent = 0;
  endtask

  // rewrite a list while a message for it waits, then reuse its nodes
  task automatic test_list_reuse();
    logic [31:0] dispatched_read;
    logic [31:0] retired_read;
    logic [38:0] word;
    int test_lanes[$];
    int lane;
    int polls;
    bit waited;

    note("list_reuse: loading tables");
    for (int lane_index = 0; lane_index < lanes; lane_index++) begin
      load_multipliers(lane_index, 4);
      build_chain(lane_index, 256 * lane_index + 16, 16, lane_index, 4);
      write_window(lane_index, 0, 0, 400, 2);
      for (int i = 0; i < 8; i++) begin
        word = make_node(11'(1700 + (i + 1) % 8), rng.word() >> 16, 3'(lane_index), 4'(rng.below(16)),
                         4'(rng.below(4)), 1'b0);
        write_node(lane_index, 1700 + i, word);
      end
      write_head(lane_index, 1, 11'd1700, 8, 3);
    end
    set_ingress(1'b1);
    settle_writes();
    test_lanes.push_back(0);
    test_lanes.push_back(lanes - 1);
    test_lanes.push_back(lanes / 2);

    foreach (test_lanes[t]) begin
      lane = test_lanes[t];
      note($sformatf("list_reuse: lane %0d, destination %0d held without credits", lane, lane));
      cluster[lane].resize(8);
      restart_links("list_reuse");
      drain_percent[lane] = 0;
      send(lane, 0, random_price());
      send(lane, 1, random_price());
      send(lane, 1, random_price());
      core_cycles(300);
      check_read(status_address(lane, 'h00), "DISPATCHED while held");
      host_read(status_address(lane, 'h04), retired_read);
      if (retired_read >= model.dispatched[lane]) fail("list_reuse: messages retired although their credits were withheld");

      // build a new chain, move the head, read the dispatched count
      for (int i = 0; i < 8; i++) begin
        word = make_node(11'(1800 + (i + 3) % 8), rng.word() >> 16, 3'(lane), 4'(rng.below(16)), 4'(rng.below(4)), 1'b0);
        write_node(lane, 1800 + i, word);
      end
      write_head(lane, 1, 11'd1800, 8, 5);
      host_read(status_address(lane, 'h00), dispatched_read);
      if (dispatched_read != model.dispatched[lane])
        fail($sformatf("list_reuse: DISPATCHED reads %0d, expected %0d", dispatched_read, model.dispatched[lane]));
      send(lane, 1, random_price());

      // hold the old nodes until RETIRED passes the value read
      waited = 1'b0;
      host_read(status_address(lane, 'h04), retired_read);
      if ($signed(retired_read - dispatched_read) < 0) waited = 1'b1;
      if (!waited) fail("list_reuse: old list retired before credits were released");
      drain_percent[lane] = 100;
      polls = 0;
      while ($signed(retired_read - dispatched_read) < 0 && polls < 200) begin
        host_read(status_address(lane, 'h04), retired_read);
        polls++;
      end
      if (polls >= 200) fail("list_reuse: RETIRED never passed the dispatched count");

      // reuse the old nodes for another list
      for (int i = 0; i < 8; i++) begin
        word = make_node(11'(1700 + (i + 5) % 8), rng.word() >> 16, 3'(lane), 4'(rng.below(16)), 4'(rng.below(4)), 1'b0);
        write_node(lane, 1700 + i, word, 1'b1);
      end
      write_head(lane, 2, 11'd1702, 8, 0);
      settle_writes();
      send(lane, 2, random_price());
      send(lane, 1, random_price());
      wait_idle(6000, "list_reuse");
      cluster[lane].resize(64);

      // restore the old list for the next lane
      write_head(lane, 1, 11'd1700, 8, 3);
      settle_writes();
    end
    check_status("list_reuse");
  endtask

  // open credit gaps at every queue depth
  task automatic test_credit_gaps();
    logic [38:0] word;
    int periods[4] = '{2, 4, 3, 0};
    int actives[4] = '{1, 1, 2, 0};
    int second;

    note("credit_gaps: loading tables");
    for (int lane = 0; lane < lanes; lane++) begin
      load_multipliers(lane, 4);
      build_chain(lane, 256 * lane + 16, 16, lane, 4);
      write_window(lane, 0, 0, 200, 1);
      second = (lane + lanes) % DESTINATIONS;
      for (int i = 0; i < 8; i++) begin
        word = make_node(11'(1700 + (i + 1) % 8), rng.word() >> 16, 3'(second), 4'(rng.below(16)), 4'(rng.below(4)), 1'b0);
        write_node(lane, 1700 + i, word);
      end
      write_head(lane, 1, 11'd1700, 200, 1);
    end
    set_ingress(1'b1);
    settle_writes();

    // fill and drain the queues under steady credit patterns
    for (int phase = 0; phase < 4; phase++) begin
      note($sformatf("credit_gaps: credit pattern %0d of every %0d cycles", actives[phase], periods[phase]));
      for (int port = 0; port < DESTINATIONS; port++) begin
        cluster_default(port);
        cluster[port].resize(4);
        slot_period[port] = periods[phase];
        slot_active[port] = actives[phase];
        if (periods[phase] == 0) slot_percent[port] = 50;
      end
      if (phase == 0) restart_links("credit_gaps");
      for (int lane = 0; lane < lanes; lane++) send(lane, phase % 2, random_price());
      wait_idle(10000, "credit_gaps pattern");
    end

    // withhold credits until the queues fill, then release them in bursts
    note("credit_gaps: credits withheld, then bursts of five");
    for (int port = 0; port < DESTINATIONS; port++) slot_percent[port] = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      send(lane, 0, random_price());
      send(lane, 1, random_price());
    end
    core_cycles(300);
    for (int port = 0; port < DESTINATIONS; port++) begin
      slot_percent[port] = 100;
      slot_period[port] = 10;
      slot_active[port] = 5;
    end
    wait_idle(10000, "credit_gaps bursts");
    for (int port = 0; port < DESTINATIONS; port++) begin
      cluster_default(port);
      cluster[port].resize(64);
    end
    check_status("credit_gaps");
  endtask

  // check the register map, every ERROR case and malformed messages
  task automatic test_registers();
    logic [16:0] unmapped[$];
    logic [16:0] read_only[$];
    logic [16:0] write_only[$];
    logic [31:0] data;
    logic [31:0] expected;
    logic [38:0] word;
    logic [127:0] message;
    bit error;
    bit aborted;
    bit known;
    int errors;
    int accepted_before;
    bit pipeline_writes[$];
    logic [16:0] pipeline_addresses[$];
    logic [31:0] pipeline_data[$];
    logic [31:0] pipeline_read[$];
    bit pipeline_errors[$];
    bit expected_error;

    // check reset values
    note("registers: reset values and CONFIG");
    check_status("registers after reset");
    if (in_ready === 1'b1) fail("in_ready high before INGRESS_ENABLE was set");

    // check that unused bits read 0
    note("registers: CTRL and NODE_HI");
    host_write(CTRL_ADDR, 32'hFFFF_FFFE);
    check_read(CTRL_ADDR, "CTRL after writing 0xFFFFFFFE");
    host_write(CTRL_ADDR, 32'hFFFF_FFFF);
    check_read(CTRL_ADDR, "CTRL after writing 0xFFFFFFFF");
    host_write(NODE_HI_ADDR, 32'hFFFF_FF80);
    check_read(NODE_HI_ADDR, "NODE_HI after writing 0xFFFFFF80");
    host_write(NODE_HI_ADDR, 32'hAAAA_AA55);
    check_read(NODE_HI_ADDR, "NODE_HI after writing 0xAAAAAA55");

    // check ERROR for every size but a word
    note("registers: ERROR responses");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_transfer(1'b1, CTRL_ADDR, 32'd0, 3'(size), data, error, aborted);
      if (!error) fail($sformatf("write of CTRL with HSIZE %0d got OKAY", size));
      ahb_transfer(1'b0, CTRL_ADDR, 32'd0, 3'(size), data, error, aborted);
      if (!error) fail($sformatf("read of CTRL with HSIZE %0d got OKAY", size));
    end
    check_read(CTRL_ADDR, "CTRL after writes with a wrong size");

    // check misaligned addresses
    for (int offset = 1; offset < 4; offset++) begin
      ahb_transfer(1'b1, CTRL_ADDR + 17'(offset), 32'd0, 3'b010, data, error, aborted);
      if (!error) fail($sformatf("write of CTRL+%0d got OKAY", offset));
      ahb_transfer(1'b0, CONFIG_ADDR + 17'(offset), 32'd0, 3'b010, data, error, aborted);
      if (!error) fail($sformatf("read of CONFIG+%0d got OKAY", offset));
      ahb_transfer(1'b1, node_address(0, 5) + 17'(offset), 32'd0, 3'b010, data, error, aborted);
      if (!error) fail($sformatf("write of NODE[0][5]+%0d got OKAY", offset));
    end
    check_read(CTRL_ADDR, "CTRL after misaligned writes");

    // check unmapped addresses, lanes at or above LANES among them
    unmapped = '{17'h12200, 17'h12FFC, 17'h13018, 17'h1301C, 17'h130FC, 17'h13114, 17'h13118, 17'h1311C,
                 17'h13200, 17'h13FFC, 17'h14000, 17'h1FFFC};
    for (int lane = lanes; lane < MAX_LANES; lane++) begin
      unmapped.push_back(node_address(lane, 0));
      unmapped.push_back(node_address(lane, 2047));
      unmapped.push_back(head_address(lane, 0));
      unmapped.push_back(mult_address(lane, 15));
      unmapped.push_back(status_address(lane, 'h00));
      unmapped.push_back(status_address(lane, 'h10));
    end
    foreach (unmapped[i]) begin
      ahb_transfer(1'b1, unmapped[i], rng.word(), 3'b010, data, error, aborted);
      if (!error) fail($sformatf("write of unmapped %05h got OKAY", unmapped[i]));
      ahb_transfer(1'b0, unmapped[i], 32'd0, 3'b010, data, error, aborted);
      if (!error) fail($sformatf("read of unmapped %05h got OKAY", unmapped[i]));
    end

    // check reads of tables and writes of status
    write_only = '{node_address(0, 0), node_address(lanes - 1, 2047), head_address(0, 0), head_address(lanes - 1, 255),
                   mult_address(0, 0), mult_address(lanes - 1, 15)};
    foreach (write_only[i]) begin
      ahb_transfer(1'b0, write_only[i], 32'd0, 3'b010, data, error, aborted);
      if (!error) fail($sformatf("read of write-only %05h got OKAY", write_only[i]));
    end
    read_only = '{MALFORMED_ADDR, SEQ_GAPS_ADDR, CREDIT_ERR_ADDR, CONFIG_ADDR};
    for (int lane = 0; lane < lanes; lane++)
      for (int offset = 0; offset <= 'h10; offset += 4) read_only.push_back(status_address(lane, offset));
    foreach (read_only[i]) begin
      ahb_transfer(1'b1, read_only[i], 32'hFFFF_FFFF, 3'b010, data, error, aborted);
      if (!error) fail($sformatf("write of read-only %05h got OKAY", read_only[i]));
    end

    // hold the address phase behind another slave's wait states
    note("registers: address phase held by another slave's wait states");
    fork
      begin
        @(posedge fabric_clk);
        #(fabric_hold);
        other_slave_busy = 1'b1;
        fabric_cycles(4);
        #(fabric_hold);
        other_slave_busy = 1'b0;
      end
      host_write(CTRL_ADDR, 32'd0);
    join
    check_read(CTRL_ADDR, "CTRL written behind another slave's wait states");

    // run reads, writes and ERROR cases back to back
    note("registers: pipelined reads, writes and ERROR responses");
    pipeline_writes = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};
    pipeline_addresses = '{NODE_HI_ADDR, NODE_HI_ADDR, CONFIG_ADDR, 17'h13018, NODE_HI_ADDR, CTRL_ADDR, CTRL_ADDR,
                           head_address(0, 0), MALFORMED_ADDR, CTRL_ADDR, status_address(0, 'h04), NODE_HI_ADDR,
                           NODE_HI_ADDR};
    pipeline_data = '{32'h2A, 0, 0, 32'h11, 0, 32'h1, 0, 0, 32'h5, 0, 0, 32'h13, 0};
    ahb_pipeline(pipeline_writes, pipeline_addresses, pipeline_data, pipeline_read, pipeline_errors);
    foreach (pipeline_addresses[i]) begin
      expected_error = access_error(pipeline_writes[i], pipeline_addresses[i], 3'b010, lanes);
      if (pipeline_errors[i] != expected_error)
        fail($sformatf("pipelined %s of %05h: %s response", pipeline_writes[i] ? "write" : "read", pipeline_addresses[i],
                       pipeline_errors[i] ? "ERROR" : "OKAY"));
      else if (!expected_error && pipeline_writes[i]) model.host_write(pipeline_addresses[i], pipeline_data[i]);
      else if (!expected_error) begin
        expected = model.read_value(pipeline_addresses[i], known);
        if (known && pipeline_read[i] !== expected)
          fail($sformatf("pipelined read of %05h returned %h, expected %h", pipeline_addresses[i], pipeline_read[i], expected));
      end
    end
    check_read(NODE_HI_ADDR, "NODE_HI after pipelined writes");
    check_status("registers after ERROR cases");

    // access while the core domain is in reset
    note("registers: access during a core reset");
    fork
      core_reset_pulse(reset_length * 2.0);
      begin
        core_cycles(36);
        ahb_transfer(1'b1, CTRL_ADDR, 32'd1, 3'b010, data, error, aborted);
        if (!error) fail("write of CTRL during a core reset got OKAY");
        ahb_transfer(1'b0, CONFIG_ADDR, 32'd0, 3'b010, data, error, aborted);
        if (!error) fail("read of CONFIG during a core reset got OKAY");
      end
    join
    wait_link(400, "registers core reset");
    host_read_retry(CTRL_ADDR, data, errors);
    if (data !== 32'd0) fail($sformatf("CTRL after a core reset reads %h", data));

    // send every lane number, malformed kinds and reserved bits
    note("registers: lane numbers 0 to 15, malformed kinds and reserved bits");
    for (int lane = 0; lane < lanes; lane++) begin
      load_multipliers(lane, 2);
      build_chain(lane, 256 * lane + 48, 8, -1, 2);
      for (int list = 0; list < 4; list++) write_window(lane, list, list, list + 1, list);
      write_window(lane, 255, 7, 0, 0);
      // set a reserved node bit, which this revision ignores
      word = model.node_table[lane][chain[lane][2]];
      word[0] = 1'b1;
      write_node(lane, chain[lane][2], word);
    end
    set_ingress(1'b1);
    settle_writes();
    accepted_before = messages_accepted;
    for (int lane = 0; lane < 16; lane++) begin
      send_queue.push_back(message_for(lane, lane % 4, random_price(), KIND_UNDERLYING));
      send_queue.push_back(message_for(lane, 255, random_price(), KIND_STRATEGY));
      send_queue.push_back(message_for(lane, 3, random_price(), 2'b00));
      send_queue.push_back(message_for(lane, 3, random_price(), 2'b11));
    end
    for (int bit_index = 120; bit_index < 126; bit_index++) begin
      message = message_for(0, 1, random_price());
      message[bit_index] = 1'b1;
      send_queue.push_back(message);
    end
    // wrap the sequence, then skip one number
    sequence_next = 64'hFFFF_FFFF_FFFF_FFFE;
    for (int i = 0; i < 4; i++) send(int'(rng.below(lanes)), 2, random_price());
    sequence_next += 7;
    send(0, 0, random_price());
    wait_idle(4000, "registers messages");
    if (model.malformed != 64 - 4 * lanes + 2 * lanes + 6)
      fail($sformatf("registers: bench counts %0d malformed messages", model.malformed));
    check_status("registers after malformed messages");

    // overflow the credits of destination 7
    note("registers: credit overflow on destination 7");
    cluster[7].resize(127);
    core_cycles(160);
    check_read(CREDIT_ERR_ADDR, "CREDIT_ERR with 127 credits held");
    rogue_credits[7] = 1;
    core_cycles(10);
    model.credit_error[7] = 1'b1;
    check_read(CREDIT_ERR_ADDR, "CREDIT_ERR after a 128th credit");
    core_cycles(50);
    check_read(CREDIT_ERR_ADDR, "CREDIT_ERR still set");
    core_reset_pulse();
    cluster[7].resize(64);
    recover_core("registers credit overflow");
    check_read(CREDIT_ERR_ADDR, "CREDIT_ERR after a core reset");
    for (int lane = 0; lane < lanes; lane++) send(lane, 3, random_price());
    wait_idle(4000, "registers after credit overflow");
    check_status("registers end");
  endtask

  // drive scaler corners through the block
  task automatic test_scaler();
    logic [15:0] multipliers[16] = '{16'h0000, 16'h0001, 16'hFFFF, 16'h0002, 16'hFFFE, 16'h7FFF, 16'h8000, 16'h0003,
                                      16'hFFFD, 16'h0005, 16'h3039, 16'hCFC7, 16'h4000, 16'hC000, 16'h0007, 16'h1234};
    int scales[9] = '{0, 1, 2, 3, 15, 16, 17, 30, 31};
    logic [31:0] prices[$];
    logic [38:0] word;

    note("scaler: loading corner multipliers and lists of every scale");
    for (int lane = 0; lane < lanes; lane++) begin
      for (int code = 0; code < 16; code++) write_mult(lane, code, multipliers[code] ^ (code == 15 ? 16'(lane) : 16'd0));
      for (int i = 0; i < 16; i++) begin
        word = make_node(11'(256 * lane + 64 + (i + 1) % 16), rng.word() >> 16, 3'(rng.below(DESTINATIONS)),
                         4'(rng.below(16)), 4'(i), 1'b0);
        write_node(lane, 256 * lane + 64 + i, word);
      end
      foreach (scales[s]) write_head(lane, s, 11'(256 * lane + 64), 16, scales[s]);
    end
    set_ingress(1'b1);
    settle_writes();
    prices = '{32'd0, 32'd1, 32'hFFFF_FFFF, 32'd2, 32'hFFFF_FFFE, 32'd3, 32'hFFFF_FFFD, 32'd5, 32'hFFFF_FFFB,
               32'h7FFF_FFFF, 32'h8000_0000, 32'h4000_0000, 32'hC000_0000, 32'd1431655765, 32'h0000_8000};
    for (int lane = 0; lane < lanes; lane++)
      foreach (scales[s]) foreach (prices[p]) send(lane, s, prices[p]);
    for (int i = 0; i < 20 * lanes; i++) send(int'(rng.below(lanes)), int'(rng.below(9)), rng.word());
    note($sformatf("scaler: %0d messages queued", send_queue.size()));
    wait_idle(40000, "scaler");
    check_status("scaler");
  endtask

  // mix random traffic with host writes, ingress pauses and resets
  task automatic test_random();
    bit traffic_done;
    logic [38:0] word;
    logic [31:0] data;
    int lane;
    int index;
    int code;
    int resets;
    int errors;

    note("random: loading tables");
    load_standard(24, -1, 16, 16, 0, 20);
    set_ingress(1'b1);
    for (int port = 0; port < DESTINATIONS; port++) begin
      cluster_default(port);
      cluster[port].resize(rng.range(1, 127));
      drain_percent[port] = rng.range(20, 100);
      slot_percent[port] = rng.range(50, 100);
    end
    send_gap_percent = rng.range(0, 50);
    resets = 0;

    for (int batch = 0; batch < 6; batch++) begin
      note($sformatf("random: batch %0d", batch));
      traffic_done = 1'b0;
      for (int i = 0; i < 120; i++) begin
        if (rng.chance(3)) begin
          send_queue.push_back(message_for(rng.range(0, 15), int'(rng.below(16)), rng.word(),
                                           rng.chance(50) ? 2'b00 : 2'b11));
        end else if (rng.chance(2)) begin
          send_queue.push_back(message_for(rng.range(lanes, 15), int'(rng.below(16)), rng.word()));
        end else send(int'(rng.below(lanes)), int'(rng.below(16)), random_price());
        if (rng.chance(2)) sequence_next += rng.range(2, 9);
      end
      fork
        begin
          wait_idle(40000, "random batch");
          traffic_done = 1'b1;
        end
        begin
          while (!traffic_done) begin
            case (rng.below(6))
              0, 1: begin
                // give a node in use a new series and ratio
                lane = int'(rng.below(lanes));
                index = chain[lane][rng.below(chain[lane].size())];
                word = model.node_table[lane][index];
                word[27:12] = rng.word() >> 16;
                word[8:5] = 4'(rng.below(16));
                write_node(lane, index, word);
                settle_writes();
              end
              2: begin
                lane = int'(rng.below(lanes));
                code = int'(rng.below(16));
                write_mult(lane, code, random_multiplier());
                settle_writes();
                rewrite_heads_in_use(4, 16);
              end
              3: begin
                set_ingress(1'b0);
                core_cycles(rng.range(5, 60));
                set_ingress(1'b1);
              end
              4: begin
                lane = int'(rng.below(lanes));
                word = make_node(11'(rng.below(2048)), rng.word() >> 16, 3'(rng.below(8)), 4'(rng.below(16)),
                                 4'(rng.below(16)), 1'b0);
                write_node(lane, SPARE_BASE + int'(rng.below(80)), word);
              end
              default: begin
                lane = int'(rng.below(lanes));
                check_read(status_address(lane, 'h10), "LANE_FLAGS");
                core_cycles(rng.range(1, 40));
              end
            endcase
          end
        end
      join
      if (batch == 2 || (batch == 4 && seed % 2 == 0)) begin
        note("random: core reset in mid-traffic");
        queue_traffic(100, 16);
        core_cycles(rng.range(20, 200));
        core_reset_pulse();
        resets++;
        recover_core("random reset");
        wait_idle(20000, "random after reset");
      end
      check_status($sformatf("random batch %0d", batch));
      for (int port = 0; port < DESTINATIONS; port++) begin
        cluster[port].resize(rng.range(1, 127));
        drain_percent[port] = rng.range(20, 100);
        slot_percent[port] = rng.range(50, 100);
      end
    end
    send_gap_percent = 0;
    note($sformatf("random: %0d core resets", resets));

    // count what each lane passes into a stalled destination, for every lane and destination
    check_crossbar_credits("random", '{0, 1, 2, 3, 4, 5, 6, 7});
    check_status("random end");
  endtask

  // count the events that each lane passes into a stalled destination before its walk stops
  // The cluster returns no credit and drains nothing, so lane L sends the credits that destination
  // (L + offset) holds, then fills that queue and its own crossbar FIFO and stops. A lost crossbar credit
  // or queue entry leaves the count short. Lanes go to different destinations, so each fills its own.
  task automatic check_crossbar_credits(string label, int offsets[$]);
    int held[DESTINATIONS];
    logic [31:0] start[MAX_LANES];
    logic [31:0] stopped[MAX_LANES];
    logic [31:0] later;
    int port;
    int expected;
    int messages[MAX_LANES];
    int most;
    int waited;
    load_loops(STALL_LENGTH);
    foreach (offsets[i]) begin
      note($sformatf("%s: events into stalled destinations, lane L to destination L + %0d", label, offsets[i]));
      for (port = 0; port < DESTINATIONS; port++) begin
        slot_percent[port] = 0;
        drain_percent[port] = 0;
      end
      core_cycles(4);
      for (port = 0; port < DESTINATIONS; port++) held[port] = credits_in_block[port];
      for (int lane = 0; lane < lanes; lane++) host_read(status_address(lane, 'h08), start[lane]);
      for (int lane = 0; lane < lanes; lane++) send(lane, LOOP_HEAD + (lane + offsets[i]) % DESTINATIONS, random_price());

      // read the counts once the walks have stopped, and again to see that they stay
      core_cycles(CREDIT_LIMIT + QUEUE_ENTRIES + CROSSBAR_ENTRIES + 100);
      for (int lane = 0; lane < lanes; lane++) host_read(status_address(lane, 'h08), stopped[lane]);
      core_cycles(100);
      for (int lane = 0; lane < lanes; lane++) begin
        port = (lane + offsets[i]) % DESTINATIONS;
        expected = held[port] + QUEUE_ENTRIES + CROSSBAR_ENTRIES;
        host_read(status_address(lane, 'h08), later);
        if (later != stopped[lane])
          fail($sformatf("%s: lane %0d still sends into stalled destination %0d (EVENTS %0d, then %0d)", label, lane,
                         port, stopped[lane] - start[lane], later - start[lane]));
        else if (int'(stopped[lane] - start[lane]) != expected)
          fail($sformatf("%s: lane %0d passed %0d events into stalled destination %0d, expected %0d (%0d credits held, %0d queue entries, %0d crossbar FIFO entries)",
                         label, lane, stopped[lane] - start[lane], port, expected, held[port], QUEUE_ENTRIES,
                         CROSSBAR_ENTRIES));
      end

      // release the destinations and check every event
      for (port = 0; port < DESTINATIONS; port++) cluster_default(port);
      wait_idle(4000, label);
    end

    // count again with events that reach each queue with gaps: one-node lists, lanes in turn, random gaps
    for (int lane = 0; lane < lanes; lane++)
      for (port = 0; port < DESTINATIONS; port++)
        write_head(lane, SINGLE_HEAD + port, 11'(256 * lane + 128 + 2 * port), 1, int'(rng.below(32)));
    settle_writes();
    note($sformatf("%s: events into stalled destinations with gaps, lane L to destination L + %0d", label, offsets[0]));
    for (port = 0; port < DESTINATIONS; port++) begin
      slot_percent[port] = 0;
      drain_percent[port] = 0;
    end
    core_cycles(4);
    for (port = 0; port < DESTINATIONS; port++) held[port] = credits_in_block[port];
    for (int lane = 0; lane < lanes; lane++) host_read(status_address(lane, 'h08), start[lane]);

    // send each lane enough to fill the credits, the queue and its crossbar FIFO, and four more that wait in the lane
    most = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      messages[lane] = held[(lane + offsets[0]) % DESTINATIONS] + QUEUE_ENTRIES + CROSSBAR_ENTRIES + 4;
      if (messages[lane] > most) most = messages[lane];
    end
    send_gap_percent = 50;
    for (int round = 0; round < most; round++)
      for (int lane = 0; lane < lanes; lane++)
        if (round < messages[lane]) send(lane, SINGLE_HEAD + (lane + offsets[0]) % DESTINATIONS, random_price());
    waited = 0;
    while ((send_queue.size() > 0 || holding) && waited < 8 * most * lanes) begin
      @(posedge core_clk);
      waited++;
    end
    if (send_queue.size() > 0 || holding) fail($sformatf("%s: messages with gaps not taken", label));
    send_gap_percent = 0;

    // read the counts once the walks have stopped, and again to see that they stay
    core_cycles(QUEUE_ENTRIES + CROSSBAR_ENTRIES + 100);
    for (int lane = 0; lane < lanes; lane++) host_read(status_address(lane, 'h08), stopped[lane]);
    core_cycles(100);
    for (int lane = 0; lane < lanes; lane++) begin
      port = (lane + offsets[0]) % DESTINATIONS;
      expected = held[port] + QUEUE_ENTRIES + CROSSBAR_ENTRIES;
      host_read(status_address(lane, 'h08), later);
      if (later != stopped[lane])
        fail($sformatf("%s: lane %0d still sends into stalled destination %0d with gaps (EVENTS %0d, then %0d)", label,
                       lane, port, stopped[lane] - start[lane], later - start[lane]));
      else if (int'(stopped[lane] - start[lane]) != expected)
        fail($sformatf("%s: lane %0d passed %0d events with gaps into stalled destination %0d, expected %0d (%0d credits held, %0d queue entries, %0d crossbar FIFO entries)",
                       label, lane, stopped[lane] - start[lane], port, expected, held[port], QUEUE_ENTRIES,
                       CROSSBAR_ENTRIES));
    end
    for (port = 0; port < DESTINATIONS; port++) cluster_default(port);
    wait_idle(4000, label);
  endtask

Halted-series ECO revision: testbench

Written by scripts/eco_patches.sh (make eco-patches) from an edited copy in build/eco/src.
Edit that copy and rerun it rather than editing this file.

diff -ruN a/tb/sxe_tb.sv b/tb/sxe_tb.sv
--- a/tb/sxe_tb.sv
+++ b/tb/sxe_tb.sv
@@ -175,6 +175,7 @@
   `include "sxe_tb_setup.svh"
   `include "sxe_tb_tests.svh"
   `include "sxe_tb_held_write.svh"
+  `include "sxe_tb_halt.svh"
 
   // take the message accepted at the last edge
   function automatic void accept_message(logic [127:0] message);
@@ -407,6 +408,11 @@
         "registers": test_registers();
         "scaler": test_scaler();
         "random": test_random();
+        "halted_rate": test_halted_rate();
+        "halt_lists": test_halt_lists();
+        "halt_flags": test_halt_flags();
+        "halt_traffic": test_halt_traffic();
+        "halt_random": test_halt_random();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
diff -ruN a/tb/sxe_tb_halt.svh b/tb/sxe_tb_halt.svh
--- a/tb/sxe_tb_halt.svh
+++ b/tb/sxe_tb_halt.svh
@@ -0,0 +1,637 @@
+// Halted-series tests
+
+  localparam int HALT_NODE_BASE = 600;
+  localparam int HALT_LONG_LENGTH = 400;
+  localparam int LEADING_LENGTH = 8;
+
+  // halt lists of each test, by head index
+  int halt_list_length[$];
+  int halt_list_mask[$];
+
+  // give the CONFIG word of the revision under test
+  function automatic logic [31:0] config_word();
+    return 32'(lanes) | (32'(halted_series) << 8);
+  endfunction
+
+  function automatic logic [16:0] flags_address(int lane);
+    return status_address(lane, 'h10);
+  endfunction
+
+  // rewrite bit 0 of a node and keep the rest of its word
+  task automatic write_halt(int lane, int index, bit halted);
+    logic [38:0] word;
+    word = model.node_table[lane][index];
+    word[0] = halted;
+    write_node(lane, index, word);
+  endtask
+
+  // read a flag and check its unused bits
+  task automatic read_flag(int lane, output bit value);
+    logic [31:0] data;
+    host_read(flags_address(lane), data);
+    if (data[31:1] !== '0) fail($sformatf("LANE_FLAGS[%0d] reads %h, bits 31:1 set", lane, data));
+    value = data[0];
+  endtask
+
+  // clear a flag while no drop is on its way, which leaves the model exact
+  task automatic clear_flag(int lane);
+    host_write(flags_address(lane), 32'h1);
+    settle_writes();
+  endtask
+
+  // check every lane's flag against the model
+  task automatic check_flags(string label);
+    for (int lane = 0; lane < lanes; lane++) check_read(flags_address(lane), $sformatf("%s LANE_FLAGS[%0d]", label, lane));
+  endtask
+
+  // tell whether a list's mask halts a leg, where bit 31 stands for the legs beyond it
+  function automatic bit leg_halted(int mask, int leg);
+    return leg < 31 ? mask[leg] : mask[31];
+  endfunction
+
+  // give every lane one list per length and halt mask, each over nodes of its own
+  // Bit i of a mask halts leg i, counted from the head, and a mask of -1 halts every leg. Every node of a
+  // lane goes to the lane's destination.
+  task automatic load_halt_lists(int lengths[$], int masks[$]);
+    int node;
+    logic [38:0] word;
+    halt_list_length = lengths;
+    halt_list_mask = masks;
+    for (int lane = 0; lane < lanes; lane++) begin
+      load_multipliers(lane, 4);
+      chain[lane].delete();
+      node = HALT_NODE_BASE;
+      foreach (lengths[list]) begin
+        for (int leg = 0; leg < lengths[list]; leg++) begin
+          word = make_node(11'(leg + 1 < lengths[list] ? node + leg + 1 : node), rng.word() >> 16, 3'(lane),
+                           4'(rng.below(16)), 4'(rng.below(4)), leg_halted(masks[list], leg));
+          write_node(lane, node + leg, word);
+          chain[lane].push_back(node + leg);
+        end
+        write_head(lane, list, 11'(node), lengths[list], int'(rng.below(32)));
+        node += lengths[list];
+      end
+    end
+    settle_writes();
+  endtask
+
+  // add lists of one length with 0 to all of their legs halted from the head, over one chain per lane
+  // The chain holds that many halted nodes and then as many sent ones. The list with k leading halted legs
+  // starts k nodes before the first sent one, so twice the length in nodes serves every k.
+  task automatic load_leading_lists(int length);
+    int first_list;
+    int node;
+    logic [38:0] word;
+    first_list = halt_list_length.size();
+    node = HALT_NODE_BASE;
+    foreach (halt_list_length[list]) node += halt_list_length[list];
+    for (int lane = 0; lane < lanes; lane++) begin
+      for (int position = 0; position < 2 * length; position++) begin
+        word = make_node(11'(position + 1 < 2 * length ? node + position + 1 : node), rng.word() >> 16, 3'(lane),
+                         4'(rng.below(16)), 4'(rng.below(4)), position < length);
+        write_node(lane, node + position, word);
+        chain[lane].push_back(node + position);
+      end
+      for (int leading = 0; leading <= length; leading++)
+        write_head(lane, first_list + leading, 11'(node + length - leading), length, int'(rng.below(32)));
+    end
+    for (int leading = 0; leading <= length; leading++) begin
+      halt_list_length.push_back(length);
+      halt_list_mask.push_back((1 << leading) - 1);
+    end
+    settle_writes();
+  endtask
+
+  function automatic int halt_list(int length, int mask);
+    foreach (halt_list_length[list])
+      if (halt_list_length[list] == length && halt_list_mask[list] == mask) return list;
+    fail($sformatf("no halt list of length %0d with mask %b", length, mask));
+    return 0;
+  endfunction
+
+  // measure the walk of one lane on back-to-back lists, counting dropped legs as node reads
+  // The first and last legs of the burst are sent, so the cycles between the first and the last event
+  // must equal the legs walked between them.
+  task automatic check_halt_rate(int lane, int lists[$], string label);
+    int legs;
+    int sent;
+    open_window();
+    legs = 0;
+    sent = 0;
+    foreach (lists[i]) begin
+      send(lane, lists[i], random_price());
+      legs += halt_list_length[lists[i]];
+      for (int leg = 0; leg < halt_list_length[lists[i]]; leg++) sent += int'(!leg_halted(halt_list_mask[lists[i]], leg));
+    end
+    wait_idle(4000, label);
+    if (port_events[lane] != sent)
+      fail($sformatf("%s lane %0d: %0d events, expected %0d", label, lane, port_events[lane], sent));
+    else if (port_last[lane] - port_first[lane] + 1 != legs)
+      fail($sformatf("%s lane %0d: %0d legs walked in %0d cycles, expected one a cycle", label, lane, legs,
+                     port_last[lane] - port_first[lane] + 1));
+  endtask
+
+  // drop legs at each position of lists of 1 to 3 nodes and from the head of lists of 4 and 8, with credit
+  // pauses and host writes
+  task automatic test_halt_lists();
+    int lengths[$];
+    int masks[$];
+    int pattern[$];
+    int list;
+    int length;
+    int leading;
+    int events_before;
+
+    // every mask of lists of 1, 2 and 3 nodes, 1 to 4 leading halted legs of 4 nodes and 0 to 8 of 8 nodes
+    for (int length = 1; length <= 3; length++)
+      for (int mask = 0; mask < (1 << length); mask++) begin
+        lengths.push_back(length);
+        masks.push_back(mask);
+      end
+    for (int leading = 1; leading <= 4; leading++) begin
+      lengths.push_back(4);
+      masks.push_back((1 << leading) - 1);
+    end
+    note($sformatf("halt_lists: loading %0d lists per lane", lengths.size() + LEADING_LENGTH + 1));
+    load_halt_lists(lengths, masks);
+    load_leading_lists(LEADING_LENGTH);
+    lengths = halt_list_length;
+    masks = halt_list_mask;
+    set_ingress(1'b1);
+    settle_writes();
+    cluster_all(64, 100);
+
+    // run every list on every lane at full credits
+    note("halt_lists: every list on every lane, full credits");
+    for (int round = 0; round < 6; round++)
+      for (int lane = 0; lane < lanes; lane++)
+        foreach (lengths[i]) send(lane, int'(rng.below(lengths.size())), random_price());
+    wait_idle(20000, "halt_lists full credits");
+    check_status("halt_lists full credits");
+
+    // latency of 11 + k cycles for k leading halted legs, none for a message that drops every leg
+    note($sformatf("halt_lists: latency with 0 to %0d leading halted legs, and messages of 4 and %0d halted legs",
+                   LEADING_LENGTH - 1, LEADING_LENGTH));
+    core_cycles(40);
+    for (int lane = 0; lane < lanes; lane++) begin
+      for (int trial = 0; trial <= LEADING_LENGTH + 1; trial++) begin
+        length = trial <= LEADING_LENGTH ? LEADING_LENGTH : 4;
+        leading = trial <= LEADING_LENGTH ? trial : 4;
+        list = halt_list(length, (1 << leading) - 1);
+        events_before = events_seen;
+        latency_cycles = -1;
+        latency_armed = 1'b1;
+        send(lane, list, random_price());
+        wait_idle(400, "halt_lists latency");
+        if (leading < length && latency_cycles != IDLE_LATENCY + leading)
+          fail($sformatf("lane %0d, %0d leading halted legs of %0d: latency %0d cycles, expected %0d", lane, leading,
+                         length, latency_cycles, IDLE_LATENCY + leading));
+        if (leading == length && (latency_cycles != -1 || events_seen != events_before))
+          fail($sformatf("lane %0d: a message that drops all %0d legs sent %0d events", lane, length,
+                         events_seen - events_before));
+      end
+      check_read(status_address(lane, 'h04), $sformatf("halt_lists RETIRED[%0d] after a fully halted message", lane));
+      check_read(status_address(lane, 'h0C), $sformatf("halt_lists EMPTY[%0d] after a fully halted message", lane));
+    end
+    latency_armed = 1'b0;
+
+    // one node read per cycle on bursts whose legs are partly dropped
+    note("halt_lists: walk rate on bursts with dropped legs");
+    cluster_all(127, 100);
+    core_cycles(20);
+    for (int lane = 0; lane < lanes; lane++) begin
+      pattern.delete();
+      repeat (24) pattern.push_back(halt_list(3, 3'b010));
+      check_halt_rate(lane, pattern, "halt_lists middle legs");
+      pattern.delete();
+      repeat (24) begin
+        pattern.push_back(halt_list(1, 0));
+        pattern.push_back(halt_list(1, 1));
+      end
+      pattern.push_back(halt_list(1, 0));
+      check_halt_rate(lane, pattern, "halt_lists alternate lists");
+      pattern.delete();
+      repeat (16) begin
+        pattern.push_back(halt_list(2, 2'b10));
+        pattern.push_back(halt_list(3, 3'b111));
+        pattern.push_back(halt_list(2, 2'b01));
+      end
+      check_halt_rate(lane, pattern, "halt_lists dropped lists between");
+    end
+
+    // stall the walks on credits while the host takes node cycles
+    note("halt_lists: slow credits with host node writes");
+    for (int port = 0; port < DESTINATIONS; port++) begin
+      cluster_default(port);
+      cluster[port].resize(2);
+      drain_period[port] = 2 + port % 3;
+    end
+    restart_links("halt_lists");
+    for (int round = 0; round < 8; round++)
+      for (int lane = 0; lane < lanes; lane++)
+        foreach (lengths[i]) send(lane, int'(rng.below(lengths.size())), random_price());
+    fork
+      wait_idle(40000, "halt_lists slow credits");
+      rewrite_in_use(64, -1);
+    join
+    cluster_all(64, 100);
+    check_crossbar_credits("halt_lists", '{0});
+    check_status("halt_lists end");
+  endtask
+
+  // run the sustained workload with every fourth chain position halted
+  // Lists start on positions that are multiples of 4 and have even lengths, so that none starts or ends on
+  // a halted leg and the events span the whole walk.
+  task automatic test_halted_rate();
+    int lengths[8] = '{8, 10, 12, 14, 16, 18, 20, 22};
+    logic [38:0] word;
+    int rounds;
+    int list;
+    int unsigned dropped_before;
+    int unsigned dropped;
+    real legs;
+    real cycles;
+
+    note("halted_rate: loading tables, every fourth chain position halted");
+    for (int lane = 0; lane < lanes; lane++) begin
+      load_multipliers(lane, 8);
+      build_chain(lane, 256 * lane + 16, 24, lane, 8);
+      for (int position = 2; position < 24; position += 4) begin
+        word = model.node_table[lane][chain[lane][position]];
+        word[0] = 1'b1;
+        write_node(lane, chain[lane][position], word);
+      end
+      for (int index = 0; index < 8; index++) write_window(lane, index, 4 * (index % 6), lengths[index], int'(rng.below(24)));
+    end
+    set_ingress(1'b1);
+    settle_writes();
+    cluster_all(64, 100);
+    core_cycles(40);
+
+    rounds = 200;
+    open_window();
+    dropped_before = model.dropped_legs;
+    for (int round = 0; round < rounds; round++) begin
+      list = int'(rng.below(8));
+      for (int lane = 0; lane < lanes; lane++) send(lane, list, rng.word());
+    end
+    note($sformatf("halted_rate: %0d messages queued", rounds * lanes));
+    wait_idle(60000, "halted_rate");
+
+    dropped = model.dropped_legs - dropped_before;
+    legs = real'(window_events + dropped);
+    cycles = real'(lanes) * real'(window_last - window_first + 1);
+    note($sformatf("halted_rate: %0d events and %0d dropped legs in %0d cycles on %0d lanes", window_events, dropped,
+                   window_last - window_first + 1, lanes));
+    $display("FIGURE legs_walked_per_lane_cycle %0.4f", legs / cycles);
+    $display("FIGURE halted_events_per_lane_cycle %0.4f", real'(window_events) / cycles);
+    $display("FIGURE halted_leg_share %0.4f", real'(dropped) / legs);
+    if (dropped == 0) fail("halted_rate: no leg was dropped");
+    if (legs / cycles < 0.99) note("halted_rate: walk rate below the goal of 0.99");
+    check_status("halted_rate");
+  endtask
+
+  // set, read, clear and set the flag again, sweep a clear across a drop, and reset each domain
+  task automatic test_halt_flags();
+    int lengths[$] = '{3, 3, HALT_LONG_LENGTH, 1};
+    int masks[$] = '{0, 3'b010, -1, 1};
+    logic [31:0] data;
+    bit value;
+    bit error;
+    bit aborted;
+    bit outcome[$];
+    bit seen_zero;
+    bit seen_one;
+    int errors;
+    int accepted_before;
+
+    note("halt_flags: flags after reset");
+    check_flags("halt_flags after reset");
+    note("halt_flags: loading lists");
+    load_halt_lists(lengths, masks);
+    set_ingress(1'b1);
+    settle_writes();
+    cluster_all(64, 100);
+
+    // a list without halts leaves the flags clear
+    for (int lane = 0; lane < lanes; lane++) send(lane, 0, random_price());
+    wait_idle(2000, "halt_flags no halt");
+    check_flags("halt_flags without a halted leg");
+
+    // set one lane at a time
+    note("halt_flags: set each lane's flag in turn");
+    for (int lane = 0; lane < lanes; lane++) begin
+      send(lane, 1, random_price());
+      wait_idle(2000, "halt_flags set");
+      check_flags($sformatf("halt_flags after a drop in lane %0d", lane));
+    end
+
+    // writes of 0 leave the flag, and a clear reaches only its own lane
+    note("halt_flags: clear each lane's flag in turn");
+    for (int lane = 0; lane < lanes; lane++) begin
+      host_write(flags_address(lane), 32'h0);
+      host_write(flags_address(lane), 32'hFFFF_FFFE);
+      check_flags($sformatf("halt_flags after writing 0 to lane %0d", lane));
+      clear_flag(lane);
+      check_flags($sformatf("halt_flags after clearing lane %0d", lane));
+    end
+
+    // set again and clear with every bit written
+    note("halt_flags: set again, clear with 0xFFFFFFFF");
+    for (int lane = 0; lane < lanes; lane++) send(lane, 1, random_price());
+    wait_idle(2000, "halt_flags set again");
+    check_flags("halt_flags set again");
+    for (int lane = 0; lane < lanes; lane++) host_write(flags_address(lane), 32'hFFFF_FFFF);
+    settle_writes();
+    check_flags("halt_flags cleared by 0xFFFFFFFF");
+    for (int lane = 0; lane < lanes; lane++) send(lane, 1, random_price());
+    wait_idle(2000, "halt_flags set a third time");
+    check_flags("halt_flags set a third time");
+
+    // clear during a long run of dropped legs, where a drop meets the clear in some cycle
+    note("halt_flags: clear during a run of dropped legs");
+    for (int lane = 0; lane < lanes; lane++) begin
+      clear_flag(lane);
+      accepted_before = messages_accepted;
+      send(lane, 2, random_price());
+      while (messages_accepted == accepted_before) @(posedge core_clk);
+      core_cycles(20);
+      host_write(flags_address(lane), 32'h1);
+      read_flag(lane, value);
+      if (value !== 1'b1) fail($sformatf("LANE_FLAGS[%0d] reads %b while a run of dropped legs meets its clear", lane, value));
+      wait_idle(2000, "halt_flags run of drops");
+      read_flag(lane, value);
+      if (value !== 1'b1) fail($sformatf("LANE_FLAGS[%0d] reads %b after a run of dropped legs met its clear", lane, value));
+      clear_flag(lane);
+      check_flags($sformatf("halt_flags after the run of drops in lane %0d", lane));
+    end
+
+    // sweep a message with one halted leg across a clear
+    // A drop that the clear meets later is cleared, and one at or after the clear's cycle stays, so the
+    // outcomes over the sweep run from 0 to 1 exactly once.
+    note("halt_flags: sweep a drop across a clear");
+    for (int offset = 0; offset < 32; offset++) begin
+      fork
+        host_write(flags_address(0), 32'h1);
+        begin
+          @(ahb_address_phase);
+          core_cycles(offset);
+          send(0, 3, random_price());
+        end
+      join
+      wait_idle(2000, "halt_flags sweep");
+      read_flag(0, value);
+      outcome.push_back(value);
+      clear_flag(0);
+    end
+    seen_zero = 1'b0;
+    seen_one = 1'b0;
+    foreach (outcome[i]) begin
+      if (outcome[i] === 1'b1) seen_one = 1'b1;
+      else if (seen_one) fail($sformatf("halt_flags sweep: outcomes %p fall back to 0 at offset %0d", outcome, i));
+      else seen_zero = 1'b1;
+    end
+    if (!seen_zero || !seen_one) fail($sformatf("halt_flags sweep: outcomes %p do not cross the clear", outcome));
+    note($sformatf("halt_flags: sweep outcomes %p", outcome));
+    check_flags("halt_flags after the sweep");
+
+    // a core reset clears every flag, a fabric reset keeps them
+    note("halt_flags: core reset and fabric reset");
+    for (int lane = 0; lane < lanes; lane++) send(lane, 1, random_price());
+    wait_idle(2000, "halt_flags before the core reset");
+    check_flags("halt_flags before the core reset");
+    core_reset_pulse();
+    recover_core("halt_flags core reset");
+    check_flags("halt_flags after a core reset");
+    for (int lane = 0; lane < lanes; lane++) send(lane, 1, random_price());
+    wait_idle(2000, "halt_flags before the fabric reset");
+    fabric_reset_pulse();
+    host_read_retry(CONFIG_ADDR, data, errors);
+    check_flags("halt_flags after a fabric reset");
+
+    // a write of another size gets ERROR and leaves the flag
+    ahb_transfer(1'b1, flags_address(0), 32'h1, 3'b001, data, error, aborted);
+    if (!error) fail("halfword write of LANE_FLAGS[0] got OKAY");
+    check_flags("halt_flags after a halfword write");
+    for (int lane = 0; lane < lanes; lane++) clear_flag(lane);
+    check_status("halt_flags end");
+  endtask
+
+  // set and lift halts on nodes of lists in traffic
+  task automatic test_halt_traffic();
+    int lane;
+    int index;
+    int accepted_before;
+    bit traffic_done;
+
+    note("halt_traffic: loading tables");
+    load_standard(24, -3, 8, 8, 4, 20);
+    load_credit_loops();
+    set_ingress(1'b1);
+    settle_writes();
+    cluster_all(64, 100);
+
+    // six messages wait behind a long list that its destination holds up, while the second node of
+    // their list is halted, and six more follow a read; then the same with the halt lifted
+    note("halt_traffic: halt and lift a node under six waiting messages");
+    for (int lane_index = 0; lane_index < lanes; lane_index++) begin
+      index = int'(model.node_table[lane_index][model.head_table[lane_index][0][31:21]][38:28]);
+      for (int halted = 1; halted >= 0; halted--) begin
+        drain_percent[lane_index] = 0;
+        accepted_before = messages_accepted;
+        send(lane_index, 250, random_price());
+        for (int i = 0; i < 6; i++) send(lane_index, 0, random_price());
+        core_cycles(300);
+        if (messages_accepted != accepted_before + 7) fail("halt_traffic: messages not taken while the walk waits");
+        write_halt(lane_index, index, halted[0]);
+        settle_writes();
+        for (int i = 0; i < 6; i++) send(lane_index, 0, random_price());
+        drain_percent[lane_index] = 100;
+        wait_idle(4000, "halt_traffic six waiting messages");
+        check_status($sformatf("halt_traffic lane %0d after %s", lane_index, halted ? "a halt" : "a lift"));
+      end
+      clear_flag(lane_index);
+    end
+
+    // random halts and lifts under traffic on every lane
+    note("halt_traffic: halts set and lifted in traffic");
+    cluster_all(64, 100);
+    restart_links("halt_traffic random");
+    for (int batch = 0; batch < 3; batch++) begin
+      traffic_done = 1'b0;
+      queue_traffic(160 * lanes / 4, 8);
+      fork
+        begin
+          wait_idle(40000, "halt_traffic batch");
+          traffic_done = 1'b1;
+        end
+        while (!traffic_done) begin
+          lane = int'(rng.below(lanes));
+          index = chain[lane][rng.below(chain[lane].size())];
+          write_halt(lane, index, !model.node_table[lane][index][0]);
+          settle_writes();
+          core_cycles(rng.range(0, 30));
+        end
+      join
+      check_status($sformatf("halt_traffic batch %0d", batch));
+    end
+
+    // lift every halt and clear the flags at idle, so that they read exactly again
+    for (int lane_index = 0; lane_index < lanes; lane_index++)
+      for (int i = 0; i < chain[lane_index].size(); i++)
+        if (model.node_table[lane_index][chain[lane_index][i]][0]) write_halt(lane_index, chain[lane_index][i], 1'b0);
+    settle_writes();
+    for (int lane_index = 0; lane_index < lanes; lane_index++) clear_flag(lane_index);
+    queue_traffic(20 * lanes, 8);
+    wait_idle(8000, "halt_traffic lifted");
+    check_status("halt_traffic end");
+  endtask
+
+  // check that each destination can spend every credit the cluster has returned
+  // The cluster stops returning and draining, and a lane whose list targets the destination alone must send
+  // exactly the credits held before it stalls.
+  task automatic check_destination_credits(string label);
+    int held;
+    int waited;
+    note($sformatf("%s: every destination credit spent once", label));
+    waited = 0;
+    for (int port = 0; port < DESTINATIONS; port++) begin
+      while (cluster[port].credits_owed > 0 && waited < 2000) begin
+        @(posedge core_clk);
+        waited++;
+      end
+    end
+    for (int port = 0; port < lanes && port < DESTINATIONS; port++) begin
+      held = credits_in_block[port];
+      if (held != cluster[port].credits_held)
+        fail($sformatf("%s: destination %0d holds %0d credits by the ports, the cluster counts %0d", label, port, held,
+                       cluster[port].credits_held));
+      slot_percent[port] = 0;
+      drain_percent[port] = 0;
+      open_window();
+      send(port, 250, random_price());
+      core_cycles(600);
+      if (port_events[port] != held)
+        fail($sformatf("%s: destination %0d sent %0d events on %0d credits held", label, port, port_events[port], held));
+      cluster_default(port);
+      wait_idle(4000, label);
+    end
+  endtask
+
+  // load a loop of eight nodes per lane to its own destination, with a long list over it
+  task automatic load_credit_loops();
+    logic [38:0] word;
+    for (int lane = 0; lane < lanes; lane++) begin
+      for (int i = 0; i < 8; i++) begin
+        word = make_node(11'(1900 + (i + 1) % 8), rng.word() >> 16, 3'(lane), 4'(rng.below(16)), 4'(rng.below(4)), 1'b0);
+        write_node(lane, 1900 + i, word);
+      end
+      write_head(lane, 250, 11'd1900, 200, 2);
+      write_head(lane, 251, 11'd1900, 64, 3);
+    end
+    settle_writes();
+  endtask
+
+  // drop legs at random in a long run, then drain and spend every credit
+  task automatic test_halt_random();
+    bit traffic_done;
+    logic [31:0] data;
+    int lane;
+    int index;
+    int code;
+    int resets;
+    bit value;
+
+    note("halt_random: loading tables, about one node in six halted");
+    load_standard(24, -1, 16, 16, 0, 20);
+    for (int lane_index = 0; lane_index < lanes; lane_index++)
+      for (int i = 0; i < chain[lane_index].size(); i++)
+        if (rng.chance(16)) write_halt(lane_index, chain[lane_index][i], 1'b1);
+    set_ingress(1'b1);
+    settle_writes();
+    for (int port = 0; port < DESTINATIONS; port++) begin
+      cluster_default(port);
+      cluster[port].resize(rng.range(1, 127));
+      drain_percent[port] = rng.range(20, 100);
+      slot_percent[port] = rng.range(50, 100);
+    end
+    send_gap_percent = rng.range(0, 50);
+    resets = 0;
+
+    for (int batch = 0; batch < 5; batch++) begin
+      note($sformatf("halt_random: batch %0d", batch));
+      traffic_done = 1'b0;
+      for (int i = 0; i < 100; i++) begin
+        if (rng.chance(3)) send_queue.push_back(message_for(rng.range(0, 15), int'(rng.below(16)), rng.word(), 2'b11));
+        else send(int'(rng.below(lanes)), int'(rng.below(16)), random_price());
+      end
+      fork
+        begin
+          wait_idle(40000, "halt_random batch");
+          traffic_done = 1'b1;
+        end
+        while (!traffic_done) begin
+          case (rng.below(6))
+            0, 1: begin
+              lane = int'(rng.below(lanes));
+              index = chain[lane][rng.below(chain[lane].size())];
+              write_halt(lane, index, !model.node_table[lane][index][0]);
+              settle_writes();
+            end
+            2: begin
+              lane = int'(rng.below(lanes));
+              code = int'(rng.below(16));
+              write_mult(lane, code, random_multiplier());
+              settle_writes();
+            end
+            3: begin
+              lane = int'(rng.below(lanes));
+              host_write(flags_address(lane), 32'h1);
+              read_flag(lane, value);
+            end
+            default: begin
+              lane = int'(rng.below(lanes));
+              check_read(flags_address(lane), "LANE_FLAGS");
+              core_cycles(rng.range(1, 40));
+            end
+          endcase
+        end
+      join
+      if (batch == 2) begin
+        note("halt_random: core reset in mid-traffic");
+        queue_traffic(100, 16);
+        core_cycles(rng.range(20, 200));
+        core_reset_pulse();
+        resets++;
+        recover_core("halt_random reset");
+        wait_idle(20000, "halt_random after reset");
+      end
+      check_status($sformatf("halt_random batch %0d", batch));
+      for (int port = 0; port < DESTINATIONS; port++) begin
+        cluster[port].resize(rng.range(1, 127));
+        drain_percent[port] = rng.range(20, 100);
+        slot_percent[port] = rng.range(50, 100);
+      end
+    end
+    send_gap_percent = 0;
+    note($sformatf("halt_random: %0d core resets", resets));
+
+    // drain, then spend every destination credit and walk each lane at full rate
+    load_credit_loops();
+    for (int port = 0; port < DESTINATIONS; port++) cluster_default(port);
+    wait_idle(8000, "halt_random drain");
+    check_destination_credits("halt_random");
+    note("halt_random: full walk rate on every lane after the run");
+    cluster_all(127, 100);
+    core_cycles(200);
+    open_window();
+    for (int lane_index = 0; lane_index < lanes; lane_index++) send(lane_index, 251, random_price());
+    wait_idle(4000, "halt_random full rate");
+    for (int lane_index = 0; lane_index < lanes; lane_index++)
+      if (port_events[lane_index] != 64 || port_last[lane_index] - port_first[lane_index] + 1 != 64)
+        fail($sformatf("halt_random: lane %0d sent %0d events in %0d cycles after the run, expected 64 in 64",
+                       lane_index, port_events[lane_index], port_last[lane_index] - port_first[lane_index] + 1));
+    check_crossbar_credits("halt_random", '{0, 1, 2, 3, 4, 5, 6, 7});
+    for (int lane_index = 0; lane_index < lanes; lane_index++) clear_flag(lane_index);
+    check_status("halt_random end");
+  endtask
diff -ruN a/tb/sxe_tb_host.svh b/tb/sxe_tb_host.svh
--- a/tb/sxe_tb_host.svh
+++ b/tb/sxe_tb_host.svh
@@ -160,7 +160,7 @@
     bit aborted;
     bit expect_error;
     ahb_transfer(1'b1, address, data, 3'b010, rdata, error, aborted);
-    expect_error = access_error(1'b1, address, 3'b010, lanes);
+    expect_error = access_error(1'b1, address, 3'b010, lanes, halted_series);
     if (aborted) fail($sformatf("write of %05h aborted", address));
     else if (error != expect_error)
       fail($sformatf("write of %05h: %s response, expected %s", address, error ? "ERROR" : "OKAY",
@@ -180,7 +180,7 @@
     bit aborted;
     bit expect_error;
     ahb_transfer(1'b0, address, 32'd0, 3'b010, data, error, aborted);
-    expect_error = access_error(1'b0, address, 3'b010, lanes);
+    expect_error = access_error(1'b0, address, 3'b010, lanes, halted_series);
     if (aborted) fail($sformatf("read of %05h aborted", address));
     else if (error != expect_error)
       fail($sformatf("read of %05h: %s response, expected %s", address, error ? "ERROR" : "OKAY",
@@ -313,10 +313,13 @@
         return;
       end
     end
-    if (data[31:4] != 0 || data[3:0] < 4 || data[3:0] > 8) begin
-      fail($sformatf("CONFIG reads %h, LANES outside 4 to 8", data));
+    if (data[31:9] != 0 || data[7:4] != 0 || data[3:0] < 4 || data[3:0] > 8) begin
+      fail($sformatf("CONFIG reads %h, LANES outside 4 to 8 or unused bits set", data));
       return;
     end
+    if (data[8] !== halted_series)
+      fail($sformatf("CONFIG.HALTED_SERIES reads %b, the bench expects the %s revision", data[8],
+                     halted_series ? "ECO" : "base"));
     lanes = int'(data[3:0]);
     model = new(lanes, halted_series);
     note($sformatf("CONFIG: %0d lanes", lanes));
diff -ruN a/tb/sxe_tb_setup.svh b/tb/sxe_tb_setup.svh
--- a/tb/sxe_tb_setup.svh
+++ b/tb/sxe_tb_setup.svh
@@ -57,7 +57,10 @@
           note($sformatf("  destination %0d still expects:%s", port, model.oldest_at(port)));
       send_queue.delete();
     end
-    core_cycles(40);
+
+    // let the walks finish the legs that send no event, then settle the dropped legs
+    core_cycles(40 + model.trailing_walk());
+    model.lanes_idle();
   endtask
 
   // build messages
diff -ruN a/tb/sxe_tb_tests.svh b/tb/sxe_tb_tests.svh
--- a/tb/sxe_tb_tests.svh
+++ b/tb/sxe_tb_tests.svh
@@ -527,7 +527,7 @@
         end
       join
       if (error) fail($sformatf("read started %0d cycles before a core reset got ERROR", offset));
-      else if (read_first && data !== lanes) fail($sformatf("CONFIG read across a core reset returned %h", data));
+      else if (read_first && data !== config_word()) fail($sformatf("CONFIG read across a core reset returned %h", data));
       else if (!read_first && data !== {25'd0, pattern})
         fail($sformatf("NODE_HI read across a core reset returned %h, expected %h", data, pattern));
       check_cleared(offset % lanes, "reset_host read sweep");
@@ -552,7 +552,7 @@
             if (!aborted) ahb_transfer(1'b1, node_address(0, index), word[31:0], 3'b010, data, error, aborted);
           end else begin
             ahb_transfer(1'b0, CONFIG_ADDR, 32'd0, 3'b010, data, error, aborted);
-            if (!aborted && (error || data !== lanes)) fail("CONFIG read before a fabric reset failed");
+            if (!aborted && (error || data !== config_word())) fail("CONFIG read before a fabric reset failed");
           end
         end
         begin
@@ -570,7 +570,7 @@
       if (error) first_errors++;
       else model.host_write(NODE_HI_ADDR, {25'd0, pattern});
       host_read_retry(CONFIG_ADDR, data, errors);
-      if (data !== lanes) fail($sformatf("CONFIG after a fabric reset reads %h", data));
+      if (data !== config_word()) fail($sformatf("CONFIG after a fabric reset reads %h", data));
       check_read(NODE_HI_ADDR, "NODE_HI after a fabric reset and an access in its first cycle");
       host_write(NODE_HI_ADDR, {25'd0, 7'(rng.below(128))});
     end
@@ -822,7 +822,7 @@
     end
     read_only = '{MALFORMED_ADDR, SEQ_GAPS_ADDR, CREDIT_ERR_ADDR, CONFIG_ADDR};
     for (int lane = 0; lane < lanes; lane++)
-      for (int offset = 0; offset <= 'h10; offset += 4) read_only.push_back(status_address(lane, offset));
+      for (int offset = 0; offset <= (halted_series ? 'h0C : 'h10); offset += 4) read_only.push_back(status_address(lane, offset));
     foreach (read_only[i]) begin
       ahb_transfer(1'b1, read_only[i], 32'hFFFF_FFFF, 3'b010, data, error, aborted);
       if (!error) fail($sformatf("write of read-only %05h got OKAY", read_only[i]));
@@ -852,7 +852,7 @@
     pipeline_data = '{32'h2A, 0, 0, 32'h11, 0, 32'h1, 0, 0, 32'h5, 0, 0, 32'h13, 0};
     ahb_pipeline(pipeline_writes, pipeline_addresses, pipeline_data, pipeline_read, pipeline_errors);
     foreach (pipeline_addresses[i]) begin
-      expected_error = access_error(pipeline_writes[i], pipeline_addresses[i], 3'b010, lanes);
+      expected_error = access_error(pipeline_writes[i], pipeline_addresses[i], 3'b010, lanes, halted_series);
       if (pipeline_errors[i] != expected_error)
         fail($sformatf("pipelined %s of %05h: %s response", pipeline_writes[i] ? "write" : "read", pipeline_addresses[i],
                        pipeline_errors[i] ? "ERROR" : "OKAY"));
@@ -889,7 +889,7 @@
       build_chain(lane, 256 * lane + 48, 8, -1, 2);
       for (int list = 0; list < 4; list++) write_window(lane, list, list, list + 1, list);
       write_window(lane, 255, 7, 0, 0);
-      // set a reserved node bit, which this revision ignores
+      // set a reserved node bit, which only the halted-series revision drops
       word = model.node_table[lane][chain[lane][2]];
       word[0] = 1'b1;
       write_node(lane, chain[lane][2], word);

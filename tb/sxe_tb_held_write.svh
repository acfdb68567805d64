// Held write cut by a fabric reset

  localparam int HELD_NODE = 2040;
  localparam int PROBE_NODE = 2041;
  localparam int HELD_CODE = 5;
  localparam int NODE_LIST = 210;
  localparam int MULT_LIST = 211;

  // drive a write A and a write B held behind it, asserting fabric_rst_n at the start of one cycle
  // Cycle 0 is A's address phase. ahb_hwdata shows the third value outside the two data phases and from the
  // reset on, as a master in reset may drive it. With bus_first set, the bus falls into reset just before the
  // edge and the synchronizer sees the reset one edge later, as for a reset inside a flop's aperture.
  task automatic held_write_pair(logic [16:0] address_a, logic [31:0] data_a, logic [16:0] address_b,
                                 logic [31:0] data_b, logic [31:0] third, int reset_cycle, bit bus_first,
                                 output int answered_cycle, output int reset_phase);
    int cycle;
    int phase;
    bit in_reset;
    answered_cycle = -1;
    reset_phase = -1;
    in_reset = 1'b0;
    phase = 0;
    cycle = 0;
    ahb_transfers += 2;
    @(posedge fabric_clk);
    #(fabric_hold);
    forever begin
      // assert the reset, or drive the bus for this cycle
      if (cycle == reset_cycle) begin
        fabric_rst_n = 1'b0;
        reset_phase = phase;
        in_reset = 1'b1;
      end
      if (in_reset || phase >= 3) begin
        ahb_idle();
        ahb_hwdata = third;
      end else if (phase == 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 1'b1;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'b010;
        ahb_haddr = address_a;
        ahb_hwdata = third;
      end else if (phase == 1) begin
        ahb_haddr = address_b;
        ahb_hwdata = data_a;
      end else begin
        ahb_idle();
        ahb_hwdata = data_b;
      end
      if (in_reset || (phase >= 3 && cycle > reset_cycle)) break;

      // follow HREADY
      @(negedge fabric_clk);
      if (ahb_hready === 1'b1 && phase < 3) begin
        if (phase > 0 && ahb_hresp === 1'b1)
          fail($sformatf("held write pair: %s got ERROR", phase == 1 ? "write A" : "write B"));
        if (phase == 2) answered_cycle = cycle;
        phase++;
      end
      if (bus_first && cycle + 1 == reset_cycle) begin
        #(fabric_period / 2.0 - fabric_hold);
        ahb_idle();
        ahb_hwdata = third;
      end
      @(posedge fabric_clk);
      #(fabric_hold);
      cycle++;
      if (cycle > ahb_wait_limit) begin
        fail("held write pair: no response");
        ahb_idle();
        return;
      end
    end

    // hold the reset for the specification's minimum length
    if (in_reset) begin
      #(reset_length);
      fabric_rst_n = 1'b1;
    end
  endtask

  // find which value a cut write left, by the event of one message
  task automatic reveal_entry(bit node_kind, int lane, string label, output int outcome);
    logic [38:0] old_word;
    logic [15:0] old_mult;
    bit open_entry;
    old_word = model.node_before[lane][HELD_NODE];
    old_mult = model.mult_before[lane][HELD_CODE];
    send(lane, node_kind ? NODE_LIST : MULT_LIST, node_kind ? random_price() : 32'd1);
    wait_idle(600, label);
    open_entry = node_kind ? model.node_either[lane][HELD_NODE] : model.mult_either[lane][HELD_CODE];
    if (open_entry || model.outstanding() > 0) begin
      outcome = 2;
      fail($sformatf("%s: no event showed the old or the written value", label));
      for (int port = 0; port < DESTINATIONS; port++) model.expected[lane][port].delete();
      return;
    end
    if (node_kind) outcome = int'(model.node_table[lane][HELD_NODE] !== old_word);
    else outcome = int'(model.mult_table[lane][HELD_CODE] !== old_mult);
  endtask

  // assert a fabric reset in each cycle of a held write, and check the entry by traffic
  task automatic test_held_write_reset();
    logic [38:0] word;
    logic [15:0] third_series;
    logic [15:0] third_mult;
    logic [15:0] new_mult;
    logic [31:0] data;
    logic [31:0] data_b;
    logic [31:0] third;
    logic [16:0] address_b;
    bit node_kind;
    bit bus_first;
    int lane;
    int answered;
    int reset_phase;
    int last_cycle;
    int outcome;
    int errors;
    int kept[2];
    int written[2];
    int neither[2];
    int high_misses;
    string label;
    string phase_names[4] = '{"in A's address phase", "in A's data phase and B's address phase",
                              "in B's data phase", "after B's OKAY"};

    // give every lane a one-node list over the target node and one over the multiplier's probe node
    note("held_write_reset: loading a target node and a target multiplier per lane");
    third_series = 16'hC3A5;
    third_mult = 16'h9E3C;
    for (int lane_index = 0; lane_index < lanes; lane_index++) begin
      write_mult(lane_index, 0, random_multiplier());
      write_mult(lane_index, HELD_CODE, 16'h4000 + 16'(lane_index));
      write_node(lane_index, HELD_NODE, make_node(11'(HELD_NODE), 16'h1000 + 16'(lane_index), 3'(lane_index),
                                                  4'(rng.below(16)), 4'd0, 1'b0));
      write_node(lane_index, PROBE_NODE, make_node(11'(PROBE_NODE), rng.word() >> 16, 3'(lane_index),
                                                   4'(rng.below(16)), 4'(HELD_CODE), 1'b0));
      write_head(lane_index, NODE_LIST, 11'(HELD_NODE), 1, int'(rng.below(32)));
      write_head(lane_index, MULT_LIST, 11'(PROBE_NODE), 1, 0);
    end
    set_ingress(1'b1);
    settle_writes();
    note($sformatf("held_write_reset: ahb_hwdata shows series %04h or multiplier %04h outside the data phases",
                   third_series, third_mult));

    // measure the pair without a reset
    last_cycle = 0;
    for (int kind = 0; kind < 2; kind++) begin
      node_kind = kind == 0;
      lane = kind;
      word = model.node_table[lane][HELD_NODE];
      word[27:12] = word[27:12] + 16'd1;
      new_mult = model.mult_table[lane][HELD_CODE] + 16'd1;
      address_b = node_kind ? node_address(lane, HELD_NODE) : mult_address(lane, HELD_CODE);
      data_b = node_kind ? word[31:0] : {rng.word() >> 16, new_mult};
      third = node_kind ? {word[31:28], third_series, word[11:0]} : {16'hFFFF, third_mult};
      held_write_pair(NODE_HI_ADDR, {25'd0, model.node_high}, address_b, data_b, third, -1, 1'b0, answered,
                      reset_phase);
      model.host_write(address_b, data_b);
      settle_writes();
      send(lane, node_kind ? NODE_LIST : MULT_LIST, node_kind ? random_price() : 32'd1);
      wait_idle(600, "held_write_reset without a reset");
      note($sformatf("held_write_reset: without a reset, B gets OKAY at the end of cycle %0d", answered));
      if (answered < 3) fail($sformatf("held_write_reset: B answered in cycle %0d, so it was not held", answered));
      if (answered > last_cycle) last_cycle = answered;
    end

    // assert the reset in each cycle from B's address phase to the first cycle after its OKAY, for both kinds
    kept = '{0, 0};
    written = '{0, 0};
    neither = '{0, 0};
    high_misses = 0;
    note($sformatf("held_write_reset: fabric reset in each of cycles 1 to %0d, three times for each kind of entry",
                   last_cycle + 1));
    for (int pass = 0; pass < 6; pass++) begin
      node_kind = pass % 2 == 0;
      bus_first = pass >= 4;
      if (pass == 4) note("held_write_reset: the bus now falls into reset one edge before the synchronizer sees it");
      for (int cycle = 1; cycle <= last_cycle + 1; cycle++) begin
        lane = (cycle + pass) % lanes;

        // draw a written value that differs from the old and the third
        if (node_kind) begin
          word = model.node_table[lane][HELD_NODE];
          do word[27:12] = rng.word() >> 16;
          while (word[27:12] === model.node_table[lane][HELD_NODE][27:12] || word[27:12] === third_series);
          address_b = node_address(lane, HELD_NODE);
          data_b = word[31:0];
          third = {word[31:28], third_series, word[11:0]};
          label = $sformatf("NODE[%0d][%0d]", lane, HELD_NODE);
        end else begin
          do new_mult = rng.word() >> 16;
          while (new_mult === model.mult_table[lane][HELD_CODE] || new_mult === third_mult || new_mult[15:7] == 0);
          address_b = mult_address(lane, HELD_CODE);
          data_b = {rng.word() >> 16, new_mult};
          third = {rng.word() >> 16, third_mult};
          label = $sformatf("MULT[%0d][%0d]", lane, HELD_CODE);
        end

        // cut the pair, then wait until the slave serves again
        held_write_pair(NODE_HI_ADDR, {25'd0, model.node_high}, address_b, data_b, third, cycle, bus_first,
                        answered, reset_phase);
        host_read_retry(CONFIG_ADDR, data, errors);
        model.host_write_either(address_b, data_b);
        if (model.problem != "") begin
          fail({"bench model: ", model.problem});
          model.problem = "";
        end

        // A wrote NODE_HI's own value, so any other value came from the bus after the reset
        host_read(NODE_HI_ADDR, data);
        if (data !== {25'd0, model.node_high}) begin
          high_misses++;
          fail($sformatf("held_write_reset: reset in cycle %0d left NODE_HI %02h, expected %02h", cycle, data,
                         model.node_high));
          host_write(NODE_HI_ADDR, {25'd0, model.node_high});
        end

        // read the entry twice by traffic, the second time against the value that the first showed
        reveal_entry(node_kind, lane, $sformatf("held_write_reset cycle %0d %s", cycle, label), outcome);
        if (outcome < 2) begin
          send(lane, node_kind ? NODE_LIST : MULT_LIST, node_kind ? random_price() : 32'd1);
          wait_idle(600, "held_write_reset second read");
          if (model.outstanding() > 0) begin
            outcome = 2;
            for (int port = 0; port < DESTINATIONS; port++) model.expected[lane][port].delete();
          end
        end
        case (outcome)
          0: kept[int'(node_kind)]++;
          1: written[int'(node_kind)]++;
          default: begin
            neither[int'(node_kind)]++;
            if (node_kind) write_node(lane, HELD_NODE, model.node_before[lane][HELD_NODE], 1'b1);
            else write_mult(lane, HELD_CODE, model.mult_before[lane][HELD_CODE]);
            settle_writes();
          end
        endcase
        note($sformatf("held_write_reset: reset in cycle %0d, %s: %s holds %s", cycle,
                       phase_names[reset_phase < 0 ? 0 : reset_phase], label,
                       outcome == 0 ? "the old value" : outcome == 1 ? "the written value" : "neither value"));
      end
    end

    note($sformatf("held_write_reset: nodes kept %0d, written %0d, neither %0d; multipliers kept %0d, written %0d, neither %0d; NODE_HI changed %0d times",
                   kept[1], written[1], neither[1], kept[0], written[0], neither[0], high_misses));
    check_status("held_write_reset");
  endtask

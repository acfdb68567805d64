// Tables, traffic and resets

  // node indices of each lane's chain, in walk order
  int chain[MAX_LANES][$];
  int spare_node[MAX_LANES];

  // set the pricing cluster
  function automatic void cluster_default(int port);
    drain_percent[port] = 100;
    drain_period[port] = 0;
    slot_period[port] = 0;
    slot_active[port] = 1;
    slot_percent[port] = 100;
  endfunction

  function automatic void cluster_all(int entries, int percent);
    for (int port = 0; port < DESTINATIONS; port++) begin
      cluster_default(port);
      cluster[port].resize(entries);
      drain_percent[port] = percent;
    end
  endfunction

  // wait for clock edges
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic wait_link(int limit, string label);
    int cycles;
    cycles = 0;
    while (dst_link_up !== 1'b1 && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (dst_link_up !== 1'b1) fail($sformatf("%s: dst_link_up not high %0d cycles after reset", label, limit));
    #(core_hold * 2.0);
  endtask

  // wait until every message is taken and every event has arrived
  task automatic wait_idle(int limit, string label);
    int cycles;
    cycles = 0;
    while ((send_queue.size() > 0 || holding || model.outstanding() > 0) && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= limit) begin
      fail($sformatf("%s: not idle after %0d cycles: %0d messages waiting, %0d events missing", label, limit,
                     send_queue.size() + int'(holding), model.outstanding()));
      for (int port = 0; port < DESTINATIONS; port++)
        if (model.outstanding_at(port) > 0)
          note($sformatf("  destination %0d still expects:%s", port, model.oldest_at(port)));
      send_queue.delete();
    end
    core_cycles(40);
  endtask

  // build messages
  function automatic logic [127:0] message_for(int lane, int head_index, logic [31:0] price,
                                               logic [1:0] kind = KIND_UNDERLYING);
    logic [11:0] tag;
    logic [127:0] message;
    tag = {lane[2:0], tag_count[lane % MAX_LANES][8:0]};
    tag_count[lane % MAX_LANES]++;
    message = make_message(kind, 6'd0, 4'(lane), 8'(head_index), tag, price, sequence_next);
    sequence_next++;
    return message;
  endfunction

  function automatic void send(int lane, int head_index, logic [31:0] price);
    send_queue.push_back(message_for(lane, head_index, price, rng.chance(50) ? KIND_UNDERLYING : KIND_STRATEGY));
  endfunction

  function automatic logic [31:0] random_price();
    case (rng.below(8))
      0: return 32'(rng.range(-8, 8));
      1: return 32'h7FFF_FFFF - 32'(rng.below(4));
      2: return 32'h8000_0000 + 32'(rng.below(4));
      default: return rng.word();
    endcase
  endfunction

  function automatic logic [15:0] random_multiplier();
    case (rng.below(6))
      0: return 16'h7FFF;
      1: return 16'h8000;
      2: return 16'(rng.range(-4, 4));
      default: return rng.word() >> 16;
    endcase
  endfunction

  // load a lane's multiplier table
  task automatic load_multipliers(int lane, int count);
    logic [15:0] values[$];
    logic [15:0] value;
    bit repeated;
    for (int code = 0; code < count; code++) begin
      // draw again until the value is new to the lane
      do begin
        value = random_multiplier();
        repeated = 1'b0;
        foreach (values[i]) if (values[i] === value) repeated = 1'b1;
      end while (repeated);
      values.push_back(value);
      write_mult(lane, code, value);
    end
  endtask

  // build a circular chain over a block of node indices, in shuffled order
  // A destination of -1 draws one per node, and -2 sends each pair of chain positions to one destination.
  task automatic build_chain(int lane, int base, int length, int destination, int codes);
    int order[$];
    int swap;
    int pick;
    logic [38:0] word;
    logic [38:0] words[$];
    logic [6:0] high;
    bit high_known;
    bit writes[$];
    logic [16:0] addresses[$];
    logic [31:0] wdata[$];
    logic [31:0] rdata[$];
    bit errors[$];
    chain[lane].delete();
    for (int i = 0; i < length; i++) order.push_back(base + i);
    for (int i = length - 1; i > 0; i--) begin
      pick = int'(rng.below(i + 1));
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    foreach (order[i]) chain[lane].push_back(order[i]);
    for (int i = 0; i < length; i++) begin
      word = make_node(11'(chain[lane][(i + 1) % length]), rng.word() >> 16,
                       3'(destination == -2 ? i / 2 : destination < 0 ? int'(rng.below(DESTINATIONS)) : destination),
                       4'(rng.below(16)), 4'(i % codes), 1'b0);
      words.push_back(word);
    end

    // write back to back, grouped by upper part so that NODE_HI changes seldom
    high = model.node_high;
    high_known = model.node_high_written;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < length; i++) begin
        if ((words[i][38:32] == words[0][38:32]) != (pass == 0)) continue;
        if (!high_known || high !== words[i][38:32]) begin
          writes.push_back(1'b1);
          addresses.push_back(NODE_HI_ADDR);
          wdata.push_back({25'd0, words[i][38:32]});
          high = words[i][38:32];
          high_known = 1'b1;
        end
        writes.push_back(1'b1);
        addresses.push_back(node_address(lane, chain[lane][i]));
        wdata.push_back(words[i][31:0]);
      end
    end
    ahb_pipeline(writes, addresses, wdata, rdata, errors);
    foreach (addresses[i]) begin
      if (errors[i]) fail($sformatf("pipelined write of %05h got ERROR", addresses[i]));
      else model.host_write(addresses[i], wdata[i]);
    end
  endtask

  // point a list at a window of the chain
  task automatic write_window(int lane, int head_index, int start, int length, int scale);
    write_head(lane, head_index, 11'(chain[lane][start % chain[lane].size()]), length, scale);
  endtask

  // settle every posted write before traffic uses it
  task automatic settle_writes();
    logic [31:0] data;
    host_read(CONFIG_ADDR, data);
  endtask

  // pulse resets at the specification's minimum length
  task automatic core_reset_pulse(real length = 0.0);
    if (length == 0.0) length = reset_length;
    @(posedge core_clk);
    #(core_hold);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse();
    @(posedge fabric_clk);
    #(fabric_hold);
    fabric_rst_n = 1'b0;
    ahb_idle();
    #(reset_length);
    fabric_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    @(posedge core_clk);
    #(core_hold);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    ahb_idle();
    #(reset_length);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  // restart the links from the cluster's current sizes
  task automatic restart_links(string label);
    core_reset_pulse();
    recover_core(label);
  endtask

  // wait for the link and enable the ingress again
  task automatic recover_core(string label);
    int errors;
    wait_link(400, label);
    host_write_retry(CTRL_ADDR, 32'd1, errors);
  endtask

  // load a chain per lane, multipliers and lists over the chain
  // A destination of -3 sends each lane to its own destination.
  task automatic load_standard(int chain_length, int destination_mode, int codes, int lists, int min_length,
                               int max_length);
    note($sformatf("loading tables: chains of %0d nodes, %0d multipliers, %0d lists per lane", chain_length, codes, lists));
    for (int lane = 0; lane < lanes; lane++) begin
      load_multipliers(lane, codes);
      build_chain(lane, 256 * lane + 16 * int'(rng.below(8)) + 16, chain_length,
                  destination_mode == -3 ? lane : destination_mode, codes);
      for (int list = 0; list < lists; list++)
        write_window(lane, list, int'(rng.below(chain_length)), rng.range(min_length, max_length), int'(rng.below(32)));
    end
    settle_writes();
  endtask

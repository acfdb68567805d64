// Series expansion reference model

package sxe_model;

  // sizes
  localparam int MAX_LANES = 8;
  localparam int DESTINATIONS = 8;
  localparam int HEAD_ENTRIES = 256;
  localparam int NODE_ENTRIES = 2048;
  localparam int MULT_ENTRIES = 16;
  localparam int CREDIT_LIMIT = 127;

  // message kinds
  localparam logic [1:0] KIND_UNDERLYING = 2'b01;
  localparam logic [1:0] KIND_STRATEGY = 2'b10;

  // register map
  localparam logic [16:0] NODE_BASE = 17'h00000;
  localparam logic [16:0] HEAD_BASE = 17'h10000;
  localparam logic [16:0] MULT_BASE = 17'h12000;
  localparam logic [16:0] CTRL_ADDR = 17'h13000;
  localparam logic [16:0] NODE_HI_ADDR = 17'h13004;
  localparam logic [16:0] MALFORMED_ADDR = 17'h13008;
  localparam logic [16:0] SEQ_GAPS_ADDR = 17'h1300C;
  localparam logic [16:0] CREDIT_ERR_ADDR = 17'h13010;
  localparam logic [16:0] CONFIG_ADDR = 17'h13014;
  localparam logic [16:0] STATUS_BASE = 17'h13100;
  localparam int NODE_LANE_STRIDE = 'h2000;
  localparam int HEAD_LANE_STRIDE = 'h400;
  localparam int MULT_LANE_STRIDE = 'h40;
  localparam int STATUS_LANE_STRIDE = 'h20;

  typedef enum int {
    REG_NONE, REG_NODE, REG_HEAD, REG_MULT, REG_CTRL, REG_NODE_HI, REG_MALFORMED,
    REG_SEQ_GAPS, REG_CREDIT_ERR, REG_CONFIG, REG_DISPATCHED, REG_RETIRED, REG_EVENTS,
    REG_EMPTY, REG_LANE_FLAGS
  } register_kind_t;

  typedef struct {
    register_kind_t kind;
    int lane;
    int index;
  } register_t;

  // pack words
  function automatic logic [127:0] make_message(logic [1:0] kind, logic [5:0] reserved, logic [3:0] lane,
                                                logic [7:0] index, logic [11:0] tag, logic [31:0] price,
                                                logic [63:0] sequence_number);
    return {kind, reserved, lane, index, tag, price, sequence_number};
  endfunction

  function automatic logic [31:0] make_head(logic [10:0] pointer, logic [11:0] length, logic [3:0] reserved,
                                            logic [4:0] scale);
    return {pointer, length, reserved, scale};
  endfunction

  function automatic logic [38:0] make_node(logic [10:0] next, logic [15:0] series, logic [2:0] destination,
                                            logic [3:0] ratio, logic [3:0] code, logic halted);
    return {next, series, destination, ratio, code, halted};
  endfunction

  function automatic logic [63:0] make_event(logic [15:0] series, logic [31:0] price, logic [3:0] ratio,
                                             logic [11:0] tag);
    return {series, price, ratio, tag};
  endfunction

  // scale a price, round half toward plus infinity, then saturate
  function automatic logic [31:0] scale_price(logic [31:0] price, logic [15:0] multiplier, logic [4:0] scale);
    longint product;
    longint rounded;
    product = longint'($signed(price)) * longint'($signed(multiplier));
    if (scale == 0) rounded = product;
    else rounded = (product + (64'sd1 <<< (scale - 1))) >>> scale;
    if (rounded > 64'sd2147483647) return 32'h7FFF_FFFF;
    if (rounded < -64'sd2147483648) return 32'h8000_0000;
    return rounded[31:0];
  endfunction

  // decode an address
  function automatic register_t decode_address(logic [16:0] address, int lanes);
    register_t result;
    int offset;
    result.kind = REG_NONE;
    result.lane = 0;
    result.index = 0;
    if (address[1:0] != 2'b00) return result;
    if (address < HEAD_BASE) begin
      result.kind = REG_NODE;
      result.lane = int'(address[15:13]);
      result.index = int'(address[12:2]);
    end else if (address < MULT_BASE) begin
      result.kind = REG_HEAD;
      result.lane = int'(address[12:10]);
      result.index = int'(address[9:2]);
    end else if (address < MULT_BASE + 17'h200) begin
      result.kind = REG_MULT;
      result.lane = int'(address[8:6]);
      result.index = int'(address[5:2]);
    end else if (address >= STATUS_BASE && address < STATUS_BASE + 17'h100) begin
      result.lane = int'(address[7:5]);
      offset = int'(address[4:0]);
      case (offset)
        'h00: result.kind = REG_DISPATCHED;
        'h04: result.kind = REG_RETIRED;
        'h08: result.kind = REG_EVENTS;
        'h0C: result.kind = REG_EMPTY;
        'h10: result.kind = REG_LANE_FLAGS;
        default: result.kind = REG_NONE;
      endcase
    end else begin
      case (address)
        CTRL_ADDR: result.kind = REG_CTRL;
        NODE_HI_ADDR: result.kind = REG_NODE_HI;
        MALFORMED_ADDR: result.kind = REG_MALFORMED;
        SEQ_GAPS_ADDR: result.kind = REG_SEQ_GAPS;
        CREDIT_ERR_ADDR: result.kind = REG_CREDIT_ERR;
        CONFIG_ADDR: result.kind = REG_CONFIG;
        default: result.kind = REG_NONE;
      endcase
    end
    if (result.lane >= lanes) result.kind = REG_NONE;
    return result;
  endfunction

  // apply the register map's ERROR rule
  function automatic bit access_error(logic write, logic [16:0] address, logic [2:0] size, int lanes);
    register_t target;
    target = decode_address(address, lanes);
    if (size != 3'b010) return 1;
    case (target.kind)
      REG_NONE: return 1;
      REG_NODE, REG_HEAD, REG_MULT: return !write;
      REG_CTRL, REG_NODE_HI: return 0;
      default: return write;
    endcase
  endfunction

  // draw numbers independently of the simulator
  class sxe_random;
    local longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      repeat (4) void'(next64());
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      longint unsigned value;
      if (limit == 0) return 0;
      value = next64() >> 16;
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word();
      longint unsigned value;
      value = next64();
      return value[47:16];
    endfunction
  endclass

  // hold one expected event and the words that host writes allow
  class sxe_expected_event;
    int lane;
    int destination;
    int node_index;
    int code;
    int message_number;
    logic [11:0] tag;
    logic [31:0] price;
    logic [4:0] scale;
    logic [38:0] node_words[$];
    logic [15:0] multipliers[$];
    bit either;

    function logic [63:0] event_word(logic [38:0] node, logic [15:0] multiplier);
      return make_event(node[27:12], scale_price(price, multiplier, scale), node[8:5], tag);
    endfunction

    function bit accepts(logic [63:0] data);
      foreach (node_words[i]) begin
        foreach (multipliers[j]) begin
          if (event_word(node_words[i], multipliers[j]) === data) return 1;
        end
      end
      return 0;
    endfunction

    function void add_node_word(logic [38:0] word);
      foreach (node_words[i]) if (node_words[i] === word) return;
      node_words.push_back(word);
    endfunction

    function void add_multiplier(logic [15:0] value);
      foreach (multipliers[i]) if (multipliers[i] === value) return;
      multipliers.push_back(value);
    endfunction

    function string describe();
      return $sformatf("lane %0d dst %0d msg #%0d node %0d: %016h (%0d choices)", lane, destination,
                       message_number, node_index, event_word(node_words[0], multipliers[0]),
                       node_words.size() * multipliers.size());
    endfunction
  endclass

  // expand messages, count status and mirror the tables
  class sxe_reference;
    int lanes;
    bit halted_series;
    string problem;

    // table mirror
    logic [31:0] head_table[MAX_LANES][HEAD_ENTRIES];
    bit head_written[MAX_LANES][HEAD_ENTRIES];
    bit head_unsettled[MAX_LANES][HEAD_ENTRIES];
    logic [38:0] node_table[MAX_LANES][NODE_ENTRIES];
    logic [38:0] node_before[MAX_LANES][NODE_ENTRIES];
    bit node_written[MAX_LANES][NODE_ENTRIES];
    bit node_unsettled[MAX_LANES][NODE_ENTRIES];
    logic [15:0] mult_table[MAX_LANES][MULT_ENTRIES];
    logic [15:0] mult_before[MAX_LANES][MULT_ENTRIES];
    bit mult_written[MAX_LANES][MULT_ENTRIES];
    bit mult_unsettled[MAX_LANES][MULT_ENTRIES];
    int unsettled_nodes[$];
    int unsettled_mults[$];
    int unsettled_heads[$];
    bit node_either[MAX_LANES][NODE_ENTRIES];
    bit mult_either[MAX_LANES][MULT_ENTRIES];
    logic [6:0] node_high;
    bit node_high_written;
    bit ingress_enable;

    // status
    int unsigned dispatched[MAX_LANES];
    int unsigned retired[MAX_LANES];
    int unsigned events[MAX_LANES];
    int unsigned empty[MAX_LANES];
    bit halted_flag[MAX_LANES];
    int unsigned malformed;
    int unsigned sequence_gaps;
    logic [7:0] credit_error;
    bit sequence_started;
    logic [63:0] sequence_expected;

    // expected events by lane and destination
    sxe_expected_event expected[MAX_LANES][DESTINATIONS][$];
    int unsigned accepted_messages;
    int unsigned predicted_events;
    int unsigned matched_events;

    function new(int lane_count, bit halted);
      lanes = lane_count;
      halted_series = halted;
      problem = "";
      node_high = '0;
      node_high_written = 0;
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        for (int i = 0; i < HEAD_ENTRIES; i++) begin
          head_written[lane][i] = 0;
          head_unsettled[lane][i] = 0;
          head_table[lane][i] = '0;
        end
        for (int i = 0; i < NODE_ENTRIES; i++) begin
          node_written[lane][i] = 0;
          node_unsettled[lane][i] = 0;
          node_table[lane][i] = '0;
          node_before[lane][i] = '0;
          node_either[lane][i] = 0;
        end
        for (int i = 0; i < MULT_ENTRIES; i++) begin
          mult_written[lane][i] = 0;
          mult_unsettled[lane][i] = 0;
          mult_table[lane][i] = '0;
          mult_before[lane][i] = '0;
          mult_either[lane][i] = 0;
        end
      end
      accepted_messages = 0;
      predicted_events = 0;
      matched_events = 0;
      core_reset();
    endfunction

    // clear counters, CTRL and traffic on a core reset, keeping the tables
    function void core_reset();
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        dispatched[lane] = 0;
        retired[lane] = 0;
        events[lane] = 0;
        empty[lane] = 0;
        halted_flag[lane] = 0;
        for (int destination = 0; destination < DESTINATIONS; destination++)
          expected[lane][destination].delete();
      end
      malformed = 0;
      sequence_gaps = 0;
      credit_error = '0;
      sequence_started = 0;
      sequence_expected = '0;
      ingress_enable = 0;
    endfunction

    // add a new word to every pending event read from this node
    local function void widen_node(int lane, int index, logic [38:0] word);
      for (int destination = 0; destination < DESTINATIONS; destination++) begin
        for (int i = 0; i < expected[lane][destination].size(); i++) begin
          if (expected[lane][destination][i].node_index == index) begin
            if (word[38:28] !== node_table[lane][index][38:28] || word[11:9] !== node_table[lane][index][11:9]
                || (halted_series && word[0] !== node_table[lane][index][0]))
              problem = $sformatf("node %0d of lane %0d changes its walk while in use", index, lane);
            expected[lane][destination][i].add_node_word(word);
          end
        end
      end
    endfunction

    local function void widen_mult(int lane, int code, logic [15:0] value);
      for (int destination = 0; destination < DESTINATIONS; destination++) begin
        for (int i = 0; i < expected[lane][destination].size(); i++) begin
          if (expected[lane][destination][i].code == code) expected[lane][destination][i].add_multiplier(value);
        end
      end
    endfunction

    // take a write answered OKAY
    // With after_retire set, no message in flight can still read the old entry.
    function void host_write(logic [16:0] address, logic [31:0] data, bit after_retire = 0);
      register_t target;
      logic [38:0] word;
      target = decode_address(address, lanes);
      case (target.kind)
        REG_NODE: begin
          word = {node_high, data};
          if (!node_high_written) problem = "node write before NODE_HI was written";
          // The base revision ignores bit 0, so a write that changes only that bit changes no event there.
          if (node_written[target.lane][target.index] && !after_retire
              && (halted_series ? word !== node_table[target.lane][target.index]
                                : word[38:1] !== node_table[target.lane][target.index][38:1])) begin
            if (node_unsettled[target.lane][target.index])
              problem = $sformatf("second unsettled write to node %0d of lane %0d", target.index, target.lane);
            node_before[target.lane][target.index] = node_table[target.lane][target.index];
            node_unsettled[target.lane][target.index] = 1;
            unsettled_nodes.push_back(target.lane * NODE_ENTRIES + target.index);
            widen_node(target.lane, target.index, word);
          end
          node_table[target.lane][target.index] = word;
          node_written[target.lane][target.index] = 1;
          node_either[target.lane][target.index] = 0;
        end
        REG_HEAD: begin
          if (head_written[target.lane][target.index] && data !== head_table[target.lane][target.index]) begin
            head_unsettled[target.lane][target.index] = 1;
            unsettled_heads.push_back(target.lane * HEAD_ENTRIES + target.index);
          end
          head_table[target.lane][target.index] = data;
          head_written[target.lane][target.index] = 1;
        end
        REG_MULT: begin
          if (mult_written[target.lane][target.index] && !after_retire
              && data[15:0] !== mult_table[target.lane][target.index]) begin
            if (mult_unsettled[target.lane][target.index])
              problem = $sformatf("second unsettled write to multiplier %0d of lane %0d", target.index, target.lane);
            mult_before[target.lane][target.index] = mult_table[target.lane][target.index];
            mult_unsettled[target.lane][target.index] = 1;
            unsettled_mults.push_back(target.lane * MULT_ENTRIES + target.index);
            widen_mult(target.lane, target.index, data[15:0]);
          end
          mult_table[target.lane][target.index] = data[15:0];
          mult_written[target.lane][target.index] = 1;
          mult_either[target.lane][target.index] = 0;
        end
        REG_CTRL: ingress_enable = data[0];
        REG_NODE_HI: begin
          node_high = data[6:0];
          node_high_written = 1;
        end
        default: problem = $sformatf("model asked to write read-only or unmapped address %05h", address);
      endcase
    endfunction

    // take a write that a fabric reset cut, after which the entry holds its old or the written value
    // The first event that reads the entry shows which one, and from then on the model expects that value alone.
    function void host_write_either(logic [16:0] address, logic [31:0] data);
      register_t target;
      target = decode_address(address, lanes);
      case (target.kind)
        REG_NODE: begin
          if (!node_written[target.lane][target.index] || !node_high_written)
            problem = $sformatf("cut write to node %0d of lane %0d with no old value", target.index, target.lane);
          node_before[target.lane][target.index] = node_table[target.lane][target.index];
          node_table[target.lane][target.index] = {node_high, data};
          node_either[target.lane][target.index] = 1;
        end
        REG_MULT: begin
          if (!mult_written[target.lane][target.index])
            problem = $sformatf("cut write to multiplier %0d of lane %0d with no old value", target.index, target.lane);
          mult_before[target.lane][target.index] = mult_table[target.lane][target.index];
          mult_table[target.lane][target.index] = data[15:0];
          mult_either[target.lane][target.index] = 1;
        end
        default: problem = $sformatf("model asked to hold either value at %05h", address);
      endcase
    endfunction

    // fix an entry left open by a cut write to the value that an event has shown
    local function void learn_either(sxe_expected_event item, logic [63:0] data);
      foreach (item.node_words[i]) begin
        foreach (item.multipliers[j]) begin
          if (item.event_word(item.node_words[i], item.multipliers[j]) === data) begin
            if (node_either[item.lane][item.node_index]) begin
              node_table[item.lane][item.node_index] = item.node_words[i];
              node_either[item.lane][item.node_index] = 0;
            end
            if (mult_either[item.lane][item.code]) begin
              mult_table[item.lane][item.code] = item.multipliers[j];
              mult_either[item.lane][item.code] = 0;
            end
            return;
          end
        end
      end
    endfunction

    // settle writes once a later read has completed
    function void settle();
      int key;
      while (unsettled_nodes.size() > 0) begin
        key = unsettled_nodes.pop_front();
        node_unsettled[key / NODE_ENTRIES][key % NODE_ENTRIES] = 0;
      end
      while (unsettled_mults.size() > 0) begin
        key = unsettled_mults.pop_front();
        mult_unsettled[key / MULT_ENTRIES][key % MULT_ENTRIES] = 0;
      end
      while (unsettled_heads.size() > 0) begin
        key = unsettled_heads.pop_front();
        head_unsettled[key / HEAD_ENTRIES][key % HEAD_ENTRIES] = 0;
      end
    endfunction

    function bit is_malformed(logic [127:0] message);
      if (message[127:126] != KIND_UNDERLYING && message[127:126] != KIND_STRATEGY) return 1;
      if (message[125:120] != 0) return 1;
      if (int'(message[119:116]) >= lanes) return 1;
      return 0;
    endfunction

    // expand one accepted message
    function int accept(logic [127:0] message);
      int lane;
      int index;
      int pointer;
      int length;
      int count;
      logic [31:0] head;
      logic [38:0] word;
      sxe_expected_event item;

      accepted_messages++;
      if (sequence_started && message[63:0] !== sequence_expected) sequence_gaps++;
      sequence_started = 1;
      sequence_expected = message[63:0] + 64'd1;

      if (is_malformed(message)) begin
        malformed++;
        return 0;
      end

      lane = int'(message[119:116]);
      index = int'(message[115:108]);
      dispatched[lane]++;
      if (!head_written[lane][index]) begin
        problem = $sformatf("message for unwritten head %0d of lane %0d", index, lane);
        return 0;
      end
      if (head_unsettled[lane][index]) begin
        problem = $sformatf("message for head %0d of lane %0d while its write may be in flight", index, lane);
        return 0;
      end
      head = head_table[lane][index];
      pointer = int'(head[31:21]);
      length = int'(head[20:9]);
      retired[lane]++;
      if (length == 0) empty[lane]++;

      count = 0;
      for (int step = 0; step < length; step++) begin
        if (!node_written[lane][pointer]) begin
          problem = $sformatf("walk of lane %0d reaches unwritten node %0d", lane, pointer);
          return count;
        end
        word = node_table[lane][pointer];
        if (!mult_written[lane][word[4:1]]) begin
          problem = $sformatf("node %0d of lane %0d uses unwritten multiplier %0d", pointer, lane, word[4:1]);
          return count;
        end
        if (halted_series && word[0]) begin
          halted_flag[lane] = 1;
          pointer = int'(word[38:28]);
          continue;
        end
        item = new();
        item.lane = lane;
        item.destination = int'(word[11:9]);
        item.node_index = pointer;
        item.code = int'(word[4:1]);
        item.message_number = int'(accepted_messages);
        item.tag = message[107:96];
        item.price = message[95:64];
        item.scale = head[4:0];
        item.add_node_word(word);
        if (node_unsettled[lane][pointer]) begin
          if (node_before[lane][pointer][38:28] !== word[38:28] || node_before[lane][pointer][11:9] !== word[11:9]
              || (halted_series && node_before[lane][pointer][0] !== word[0]))
            problem = $sformatf("walk of lane %0d through node %0d whose write changes the walk", lane, pointer);
          item.add_node_word(node_before[lane][pointer]);
        end
        if (node_either[lane][pointer]) begin
          if (node_before[lane][pointer][38:28] !== word[38:28] || node_before[lane][pointer][11:9] !== word[11:9])
            problem = $sformatf("cut write to node %0d of lane %0d changes the walk", pointer, lane);
          item.add_node_word(node_before[lane][pointer]);
          item.either = 1;
        end
        item.add_multiplier(mult_table[lane][word[4:1]]);
        if (mult_unsettled[lane][word[4:1]]) item.add_multiplier(mult_before[lane][word[4:1]]);
        if (mult_either[lane][word[4:1]]) begin
          item.add_multiplier(mult_before[lane][word[4:1]]);
          item.either = 1;
        end
        expected[lane][item.destination].push_back(item);
        events[lane]++;
        predicted_events++;
        count++;
        pointer = int'(word[38:28]);
      end
      return count;
    endfunction

    // match an event against the oldest expected event of each lane
    function int match(int destination, logic [63:0] data);
      for (int lane = 0; lane < lanes; lane++) begin
        if (expected[lane][destination].size() > 0 && expected[lane][destination][0].accepts(data)) begin
          if (expected[lane][destination][0].either) learn_either(expected[lane][destination][0], data);
          void'(expected[lane][destination].pop_front());
          matched_events++;
          return lane;
        end
      end
      return -1;
    endfunction

    function int unsigned outstanding();
      int unsigned total;
      total = 0;
      for (int lane = 0; lane < MAX_LANES; lane++)
        for (int destination = 0; destination < DESTINATIONS; destination++)
          total += expected[lane][destination].size();
      return total;
    endfunction

    function int unsigned outstanding_at(int destination);
      int unsigned total;
      total = 0;
      for (int lane = 0; lane < MAX_LANES; lane++) total += expected[lane][destination].size();
      return total;
    endfunction

    function string oldest_at(int destination);
      string text;
      text = "";
      for (int lane = 0; lane < lanes; lane++)
        if (expected[lane][destination].size() > 0)
          text = {text, "\n      ", expected[lane][destination][0].describe()};
      if (text == "") text = " none";
      return text;
    endfunction

    // give the value a status read must return
    function logic [31:0] read_value(logic [16:0] address, output bit known);
      register_t target;
      target = decode_address(address, lanes);
      known = 1;
      case (target.kind)
        REG_CTRL: return {31'd0, ingress_enable};
        REG_NODE_HI: begin
          known = node_high_written;
          return {25'd0, node_high};
        end
        REG_MALFORMED: return malformed;
        REG_SEQ_GAPS: return sequence_gaps;
        REG_CREDIT_ERR: return {24'd0, credit_error};
        REG_CONFIG: return lanes;
        REG_DISPATCHED: return dispatched[target.lane];
        REG_RETIRED: return retired[target.lane];
        REG_EVENTS: return events[target.lane];
        REG_EMPTY: return empty[target.lane];
        REG_LANE_FLAGS: return {31'd0, halted_flag[target.lane]};
        default: begin
          known = 0;
          return '0;
        end
      endcase
    endfunction
  endclass

  // pricing cluster behind one destination port
  class sxe_cluster;
    int destination;
    int capacity;
    int shrink_pending;
    int occupancy;
    int credits_held;
    int credits_owed;
    bit link_seen;
    int unsigned received;
    int unsigned credits_sent;
    int unsigned rise_credits;

    function new(int port, int entries);
      destination = port;
      capacity = entries;
      shrink_pending = 0;
      occupancy = 0;
      credits_held = 0;
      credits_owed = 0;
      link_seen = 0;
      received = 0;
      credits_sent = 0;
      rise_credits = 0;
    endfunction

    // resize the buffer
    // While the link is up, entries whose credits the block holds are taken back as they drain.
    function void resize(int entries);
      int take;
      if (!link_seen) begin
        capacity = entries;
        shrink_pending = 0;
        return;
      end
      if (entries >= capacity - shrink_pending) begin
        credits_owed += entries - (capacity - shrink_pending);
        capacity = entries + shrink_pending;
        return;
      end
      take = (capacity - shrink_pending) - entries;
      shrink_pending += take;
      take = shrink_pending < credits_owed ? shrink_pending : credits_owed;
      credits_owed -= take;
      shrink_pending -= take;
      capacity -= take;
    endfunction

    // step one core cycle and return the credit to drive
    function bit cycle(bit link, bit event_valid, bit drain, bit credit_slot, output string problem);
      int take;
      problem = "";
      if (event_valid) begin
        received++;
        occupancy++;
        if (!link) problem = "event while dst_link_up is low";
        else if (credits_held == 0) problem = "event with no credit held (overflow)";
        else credits_held--;
        if (occupancy > capacity) problem = $sformatf("buffer overflow (%0d of %0d entries)", occupancy, capacity);
      end

      // clear on a fall, return every free entry after a rise
      if (link_seen && !link) begin
        credits_owed = 0;
        credits_held = 0;
      end
      if (!link_seen && link) begin
        take = capacity - occupancy;
        if (take > shrink_pending) take = shrink_pending;
        capacity -= take;
        shrink_pending -= take;
        credits_owed = capacity - occupancy - shrink_pending;
        if (credits_owed < 0) credits_owed = 0;
        rise_credits = credits_owed;
      end
      link_seen = link;

      if (drain && occupancy > 0) begin
        occupancy--;
        if (shrink_pending > 0) begin
          shrink_pending--;
          capacity--;
        end else if (link) credits_owed++;
      end

      if (link && credit_slot && credits_owed > 0) begin
        credits_owed--;
        credits_held++;
        credits_sent++;
        return 1;
      end
      return 0;
    endfunction
  endclass

endpackage

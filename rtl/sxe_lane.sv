// Expansion lane

module sxe_lane #(
  parameter int MSG_FIFO_DEPTH = 8,
  parameter int XBAR_FIFO_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        msg_valid,
  input  logic [71:0] msg,
  output logic        msg_credit,
  input  logic        node_we,
  input  logic [10:0] node_index,
  input  logic [38:0] node_wdata,
  input  logic        mult_we,
  input  logic [3:0]  mult_code,
  input  logic [15:0] mult_wdata,
  output logic        ev_valid,
  output logic [2:0]  ev_dest,
  output logic [63:0] ev_data,
  input  logic        ev_credit,
  input  logic [2:0]  stat_sel,
  output logic [31:0] stat_rdata
);

  import sxe_pkg::*;

  localparam int FIFO_AW = (MSG_FIFO_DEPTH > 1) ? $clog2(MSG_FIFO_DEPTH) : 1;
  localparam int FREE_W = $clog2(XBAR_FIFO_DEPTH + 1);
  localparam logic [FIFO_AW-1:0] FIFO_LAST = FIFO_AW'(MSG_FIFO_DEPTH - 1);
  localparam logic [FREE_W-1:0] FREE_RESET = FREE_W'(XBAR_FIFO_DEPTH);

  // host write inputs

  logic                 node_write;
  logic [NODE_AW-1:0]   node_write_address;
  logic [NODE_W-1:0]    node_write_data;
  logic                 mult_write;
  logic [3:0]           mult_write_code;
  logic [15:0]          mult_write_data;

  // register the host strobes at the lane
  always_ff @(posedge clk) begin
    if (rst) begin
      node_write <= 1'b0;
      mult_write <= 1'b0;
    end
    else begin
      node_write <= node_we;
      mult_write <= mult_we;
    end
  end

  always_ff @(posedge clk) begin
    if (node_we) begin
      node_write_address <= node_index;
      node_write_data <= node_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (mult_we) begin
      mult_write_code <= mult_code;
      mult_write_data <= mult_wdata;
    end
  end

  // multiplier table

  logic [15:0] mult_table [16];

  // Each entry sits behind its own gate, opened only by its write strobe.
  // The strobe is held low in reset so that a core reset keeps the table.
  for (genvar code = 0; code < 16; code++) begin : g_mult
    logic        entry_write;
    logic        entry_clk;
    logic [15:0] entry_value;

    assign entry_write = mult_write && (mult_write_code == 4'(code)) && !rst;

    sxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= mult_write_data;
    end

    assign mult_table[code] = entry_value;
  end

  // message FIFO and staged list

  logic [MSG_W-1:0]     fifo_entry [MSG_FIFO_DEPTH];
  logic [FIFO_AW-1:0]   fifo_read_ptr;
  logic [FIFO_AW-1:0]   fifo_write_ptr;
  logic [FIFO_AW:0]     fifo_count;
  logic                 fifo_empty;
  logic                 fifo_push;
  logic                 fifo_pop;
  logic [MSG_W-1:0]     fifo_head;

  logic                 stage_valid;
  logic [NODE_AW-1:0]   stage_head;
  logic [11:0]          stage_length;
  logic [4:0]           stage_scale;
  logic [31:0]          stage_price;
  logic [11:0]          stage_tag;
  logic                 stage_empty;
  logic                 stage_single;
  logic                 stage_double;
  logic                 stage_free;
  logic                 stage_load;
  logic                 stage_bypass;
  logic [MSG_W-1:0]     stage_msg;

  logic                 walk_issue;
  logic                 head_issue;
  logic                 empty_retire;
  logic                 walk_busy;

  assign fifo_empty = (fifo_count == '0);
  assign fifo_head = fifo_entry[fifo_read_ptr];

  // take the next list when the staged one leaves
  assign empty_retire = stage_valid && stage_empty && !walk_busy;
  assign stage_free = !stage_valid || head_issue || empty_retire;
  assign stage_bypass = stage_free && fifo_empty && msg_valid;
  assign stage_load = stage_free && (!fifo_empty || msg_valid);
  assign stage_msg = fifo_empty ? msg : fifo_head;
  assign fifo_push = msg_valid && !stage_bypass;
  assign fifo_pop = stage_free && !fifo_empty;

  // Write every arriving message at the tail, so that the write enable does
  // not wait for the walk. The tail only advances when it was not bypassed.
  always_ff @(posedge clk) begin
    if (msg_valid) begin
      fifo_entry[fifo_write_ptr] <= msg;
    end
  end

  // advance the FIFO pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_read_ptr <= '0;
      fifo_write_ptr <= '0;
      fifo_count <= '0;
    end
    else begin
      if (fifo_push) begin
        fifo_write_ptr <= (fifo_write_ptr == FIFO_LAST) ? '0 : fifo_write_ptr + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= (fifo_read_ptr == FIFO_LAST) ? '0 : fifo_read_ptr + 1'b1;
      end
      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 1'b1;
      end
      else if (fifo_pop && !fifo_push) begin
        fifo_count <= fifo_count - 1'b1;
      end
    end
  end

  // stage the next list
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end
    else if (stage_load) begin
      stage_valid <= 1'b1;
    end
    else if (stage_free) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_head <= stage_msg[LMSG_HEAD_HI:LMSG_HEAD_LO];
      stage_length <= stage_msg[LMSG_LEN_HI:LMSG_LEN_LO];
      stage_scale <= stage_msg[LMSG_SCALE_HI:LMSG_SCALE_LO];
      stage_price <= stage_msg[LMSG_PRICE_HI:LMSG_PRICE_LO];
      stage_tag <= stage_msg[LMSG_TAG_HI:LMSG_TAG_LO];
      stage_empty <= (stage_msg[LMSG_LEN_HI:LMSG_LEN_LO] == 12'd0);
      stage_single <= (stage_msg[LMSG_LEN_HI:LMSG_LEN_LO] == 12'd1);
      stage_double <= (stage_msg[LMSG_LEN_HI:LMSG_LEN_LO] == 12'd2);
    end
  end

  // return one dispatch credit per list taken
  always_ff @(posedge clk) begin
    if (rst) begin
      msg_credit <= 1'b0;
    end
    else begin
      msg_credit <= stage_load;
    end
  end

  // walk controller

  logic [11:0]          walk_left;
  logic                 walk_last;
  logic                 walk_pending;
  logic                 list_done;
  logic                 select_next;
  logic                 select_stage;
  logic                 select_held;
  logic [NODE_AW-1:0]   held_address;
  logic [NODE_AW-1:0]   walk_address;
  logic [NODE_AW-1:0]   ram_address;
  logic                 ram_enable;
  // The reserved bit of the node word is left unread in this revision.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NODE_W-1:0]    read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NODE_AW-1:0]   read_next;

  logic [FREE_W-1:0]    credit_free;
  logic [2:0]           in_flight;
  logic                 credit_room;
  logic                 credit_return;
  logic                 read_valid;
  logic                 node_valid;
  logic                 product_valid;
  logic                 sum_valid;

  logic [31:0]          list_price;
  logic [4:0]           list_scale;
  logic [11:0]          list_tag;

  // issue when a node is due, the cycle is free and the crossbar FIFO has room
  assign walk_pending = walk_busy || (stage_valid && !stage_empty);
  assign walk_issue = walk_pending && !node_write && credit_room;
  assign head_issue = walk_issue && !walk_busy;
  assign list_done = walk_issue && (walk_busy ? walk_last : stage_single);

  // count the nodes left in the current list
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_busy <= 1'b0;
      walk_last <= 1'b0;
      walk_left <= '0;
    end
    else if (head_issue) begin
      walk_busy <= !stage_single;
      walk_last <= stage_double;
      walk_left <= stage_length - 1'b1;
    end
    else if (walk_issue) begin
      walk_busy <= !walk_last;
      walk_last <= (walk_left == 12'd2);
      walk_left <= walk_left - 1'b1;
    end
  end

  // keep the list attributes of the node last issued
  always_ff @(posedge clk) begin
    if (head_issue) begin
      list_price <= stage_price;
      list_scale <= stage_scale;
      list_tag <= stage_tag;
    end
  end

  // Address selects come from flops only, so that the loop from the read
  // data back to the address pins is a single mux.
  always_ff @(posedge clk) begin
    if (rst) begin
      select_next <= 1'b0;
      select_stage <= 1'b1;
      select_held <= 1'b0;
    end
    else begin
      select_next <= walk_issue && !list_done;
      select_stage <= list_done || !walk_pending;
      select_held <= !walk_issue && walk_pending;
    end
  end

  assign read_next = read_word[NODE_NEXT_HI:NODE_NEXT_LO];

  always_comb begin
    walk_address = ({NODE_AW{select_next}} & read_next)
                 | ({NODE_AW{select_stage}} & stage_head)
                 | ({NODE_AW{select_held}} & held_address);
  end

  // Hold the address the walk meant to issue whenever it does not issue.
  // The read data is undefined after such a cycle, and a list boundary
  // must resume at the staged head rather than the last node's next field.
  always_ff @(posedge clk) begin
    if (!walk_issue) begin
      held_address <= walk_address;
    end
  end

  // give the host write its memory cycle
  assign ram_address = node_write ? node_write_address : walk_address;
  assign ram_enable = walk_issue || node_write;

  sxe_node_ram u_node_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (node_write),
    .address    (ram_address),
    .write_data (node_write_data),
    .read_data  (read_word)
  );

  // crossbar credits

  // Every stage valid bit from the read to the event register holds a
  // crossbar FIFO slot, so a leg dropped in between frees its slot at once.
  assign in_flight = 3'(read_valid) + 3'(node_valid) + 3'(product_valid) + 3'(sum_valid) + 3'(ev_valid);
  assign credit_room = (credit_free > FREE_W'(in_flight));

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      credit_free <= FREE_RESET;
    end
    else begin
      credit_return <= ev_credit;
      if (credit_return && !ev_valid) begin
        credit_free <= credit_free + 1'b1;
      end
      else if (ev_valid && !credit_return) begin
        credit_free <= credit_free - 1'b1;
      end
    end
  end

  // node stage and scaling pipeline

  logic [15:0]          node_series;
  logic [2:0]           node_dest;
  logic [3:0]           node_ratio;
  logic [15:0]          node_multiplier;
  logic [31:0]          node_price;
  logic [4:0]           node_scale;
  logic [11:0]          node_tag;
  logic [15:0]          product_series;
  logic [2:0]           product_dest;
  logic [3:0]           product_ratio;
  logic [11:0]          product_tag;
  logic [15:0]          sum_series;
  logic [2:0]           sum_dest;
  logic [3:0]           sum_ratio;
  logic [11:0]          sum_tag;
  logic [31:0]          scaled_price;
  logic [15:0]          ev_series;
  logic [3:0]           ev_ratio;
  logic [11:0]          ev_tag;

  // advance the stage valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      node_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      ev_valid <= 1'b0;
    end
    else begin
      read_valid <= walk_issue;
      node_valid <= read_valid;
      product_valid <= node_valid;
      sum_valid <= product_valid;
      ev_valid <= sum_valid;
    end
  end

  // register the node word and its multiplier
  always_ff @(posedge clk) begin
    if (read_valid) begin
      node_series <= read_word[NODE_SERIES_HI:NODE_SERIES_LO];
      node_dest <= read_word[NODE_DEST_HI:NODE_DEST_LO];
      node_ratio <= read_word[NODE_RATIO_HI:NODE_RATIO_LO];
      node_multiplier <= mult_table[read_word[NODE_CODE_HI:NODE_CODE_LO]];
      node_price <= list_price;
      node_scale <= list_scale;
      node_tag <= list_tag;
    end
  end

  sxe_scaler u_scaler (
    .clk        (clk),
    .price      (node_price),
    .multiplier (node_multiplier),
    .scale      (node_scale),
    .result     (scaled_price)
  );

  // carry the event fields beside the scaler
  always_ff @(posedge clk) begin
    if (node_valid) begin
      product_series <= node_series;
      product_dest <= node_dest;
      product_ratio <= node_ratio;
      product_tag <= node_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_series <= product_series;
      sum_dest <= product_dest;
      sum_ratio <= product_ratio;
      sum_tag <= product_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      ev_series <= sum_series;
      ev_dest <= sum_dest;
      ev_ratio <= sum_ratio;
      ev_tag <= sum_tag;
    end
  end

  assign ev_data = {ev_series, scaled_price, ev_ratio, ev_tag};

  // lane counters and status

  logic                 retire_pulse;
  logic                 empty_pulse;
  logic [31:0]          retired_count;
  logic [31:0]          event_count;
  logic [31:0]          empty_count;
  logic [2:0]           stat_select;

  // register the count strobes before the adders
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_pulse <= 1'b0;
      empty_pulse <= 1'b0;
    end
    else begin
      retire_pulse <= list_done || empty_retire;
      empty_pulse <= empty_retire;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retired_count <= '0;
      event_count <= '0;
      empty_count <= '0;
    end
    else begin
      if (retire_pulse) begin
        retired_count <= retired_count + 1'b1;
      end
      if (ev_valid) begin
        event_count <= event_count + 1'b1;
      end
      if (empty_pulse) begin
        empty_count <= empty_count + 1'b1;
      end
    end
  end

  // read one counter
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_select <= '0;
      stat_rdata <= '0;
    end
    else begin
      stat_select <= stat_sel;
      case (stat_select)
        STAT_RETIRED: stat_rdata <= retired_count;
        STAT_EVENTS:  stat_rdata <= event_count;
        STAT_EMPTY:   stat_rdata <= empty_count;
        STAT_FLAGS:   stat_rdata <= '0;
        default:      stat_rdata <= '0;
      endcase
    end
  end

endmodule

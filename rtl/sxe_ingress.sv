// Message ingress and dispatch

module sxe_ingress #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [127:0]        in_data,
  input  logic                ingress_enable,
  input  logic                head_we,
  input  logic [2:0]          head_lane,
  input  logic [7:0]          head_index,
  input  logic [31:0]         head_wdata,
  output logic [LANES-1:0]    disp_valid,
  output logic [LANES*72-1:0] disp_msg,
  input  logic [LANES-1:0]    disp_credit,
  output logic [LANES*32-1:0] dispatched,
  output logic [31:0]         malformed,
  output logic [31:0]         seq_gaps
);

  import sxe_pkg::*;

  localparam int CREDIT_BITS = $clog2(MSG_FIFO_DEPTH + 1);

  // keep the checked fields
  typedef struct packed {
    logic             bad;
    logic [LANES-1:0] lane;
    logic [7:0]       index;
    logic [11:0]      tag;
    logic [31:0]      price;
    logic [63:0]      seq;
  } entry_t;

  // check the format at the port
  logic [1:0] port_kind;
  logic [3:0] port_lane;
  logic       port_kind_ok;
  logic       port_bad;
  entry_t     port_entry;

  assign port_kind = in_data[MSG_KIND_HI:MSG_KIND_LO];
  assign port_lane = in_data[MSG_LANE_HI:MSG_LANE_LO];
  assign port_kind_ok = (port_kind == KIND_UNDERLYING) || (port_kind == KIND_STRATEGY);
  assign port_bad = !port_kind_ok || (in_data[MSG_RSVD_HI:MSG_RSVD_LO] != '0) || (32'(port_lane) >= LANES);

  always_comb begin
    port_entry.bad = port_bad;
    for (int lane = 0; lane < LANES; lane++) begin
      port_entry.lane[lane] = !port_bad && (32'(port_lane) == lane);
    end
    port_entry.index = in_data[MSG_INDEX_HI:MSG_INDEX_LO];
    port_entry.tag = in_data[MSG_TAG_HI:MSG_TAG_LO];
    port_entry.price = in_data[MSG_PRICE_HI:MSG_PRICE_LO];
    port_entry.seq = in_data[MSG_SEQ_HI:MSG_SEQ_LO];
  end

  // hold the input and skid registers
  logic       ready_q;
  logic       accept;
  logic       input_valid_q;
  entry_t     input_q;
  logic       skid_valid_q;
  entry_t     skid_q;
  logic       input_free;
  logic       input_go;
  logic       skid_valid_next;

  assign in_ready = ready_q;
  assign accept = in_valid && ready_q;
  assign input_free = !input_valid_q || input_go;
  assign skid_valid_next = (skid_valid_q || accept) && !input_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      input_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end
    else begin
      ready_q <= ingress_enable && !skid_valid_next;
      if (input_free) begin
        input_valid_q <= skid_valid_q || accept;
      end
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (input_free) begin
      input_q <= skid_valid_q ? skid_q : port_entry;
    end
    if (accept && !input_free) begin
      skid_q <= port_entry;
    end
  end

  // count message FIFO credits per lane
  logic [LANES-1:0]       credit_return_q;
  logic [CREDIT_BITS-1:0] credits [LANES];
  logic [LANES-1:0]       credit_held;
  logic [LANES-1:0]       write_lane;
  logic [LANES-1:0]       read_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return_q <= '0;
    end
    else begin
      credit_return_q <= disp_credit;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit
    assign credit_held[lane] = credits[lane] != '0;
    assign write_lane[lane] = head_we && !rst && (32'(head_lane) == lane);

    // A host write owns the head table for its cycle, so a message for that
    // lane waits one cycle and then reads the whole new entry.
    assign read_lane[lane] = input_valid_q && input_q.lane[lane] && credit_held[lane] && !write_lane[lane];

    always_ff @(posedge clk) begin
      if (rst) begin
        credits[lane] <= CREDIT_BITS'(MSG_FIFO_DEPTH);
      end
      else begin
        credits[lane] <= credits[lane] - CREDIT_BITS'(read_lane[lane]) + CREDIT_BITS'(credit_return_q[lane]);
      end
    end
  end

  // leave the input register on a head read or a drop
  assign input_go = input_valid_q && (input_q.bad || (read_lane != '0));

  // read the head tables
  logic [31:0] head_entry [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_head
    sxe_head_ram u_head_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (read_lane[lane] || write_lane[lane]),
      .write      (write_lane[lane]),
      .address    (write_lane[lane] ? head_index : input_q.index),
      .write_data (head_wdata),
      .read_data  (head_entry[lane])
    );
  end

  // stage the message beside the head tables
  logic [LANES-1:0] head_read_q;
  logic             drop_q;
  logic [11:0]      tag_q;
  logic [31:0]      price_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_read_q <= '0;
      drop_q <= 1'b0;
    end
    else begin
      head_read_q <= read_lane;
      drop_q <= input_go && input_q.bad;
    end
  end

  always_ff @(posedge clk) begin
    if (input_go) begin
      tag_q <= input_q.tag;
      price_q <= input_q.price;
    end
  end

  // register the message for its lane
  logic [MSG_W-1:0] message_q [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid <= '0;
    end
    else begin
      disp_valid <= head_read_q;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_dispatch
    always_ff @(posedge clk) begin
      if (head_read_q[lane]) begin
        message_q[lane] <= {head_entry[lane][HEAD_PTR_HI:HEAD_PTR_LO],
                            head_entry[lane][HEAD_LEN_HI:HEAD_LEN_LO],
                            head_entry[lane][HEAD_SCALE_HI:HEAD_SCALE_LO],
                            price_q,
                            tag_q};
      end
    end

    assign disp_msg[lane*MSG_W +: MSG_W] = message_q[lane];
  end

  // check the sequence in acceptance order
  logic        seq_valid_q;
  logic [63:0] seq_q;
  logic        expect_held_q;
  logic [63:0] expect_q;
  logic        gap_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_valid_q <= 1'b0;
      expect_held_q <= 1'b0;
      gap_q <= 1'b0;
    end
    else begin
      seq_valid_q <= input_go;
      gap_q <= seq_valid_q && expect_held_q && (seq_q != expect_q);
      if (seq_valid_q) begin
        expect_held_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_go) begin
      seq_q <= input_q.seq;
    end
    if (seq_valid_q) begin
      expect_q <= seq_q + 64'd1;
    end
  end

  // count dispatches, drops and gaps
  always_ff @(posedge clk) begin
    if (rst) begin
      malformed <= '0;
      seq_gaps <= '0;
    end
    else begin
      malformed <= malformed + 32'(drop_q);
      seq_gaps <= seq_gaps + 32'(gap_q);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_count
    logic [31:0] count_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q <= '0;
      end
      else begin
        count_q <= count_q + 32'(head_read_q[lane]);
      end
    end

    assign dispatched[lane*32 +: 32] = count_q;
  end

endmodule

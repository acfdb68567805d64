// Host table writer and status registers

module sxe_host_regs #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // bridged access
  input  logic                req,
  input  logic                req_write,
  input  logic [14:0]         req_addr,
  input  logic [31:0]         req_wdata,
  output logic                done,
  output logic [31:0]         rdata,

  // head table write
  output logic                head_we,
  output logic [2:0]          head_lane,
  output logic [7:0]          head_index,
  output logic [31:0]         head_wdata,

  // node memory write
  output logic [LANES-1:0]    node_we,
  output logic [10:0]         node_index,
  output logic [38:0]         node_wdata,

  // multiplier table write
  output logic [LANES-1:0]    mult_we,
  output logic [3:0]          mult_code,
  output logic [15:0]         mult_wdata,

  // control and status
  output logic                ingress_enable,
  output logic [2:0]          stat_sel,
  input  logic [LANES*32-1:0] stat_rdata,
  input  logic [LANES*32-1:0] dispatched,
  input  logic [31:0]         malformed,
  input  logic [31:0]         seq_gaps,
  input  logic [7:0]          credit_error
);

  import sxe_pkg::*;

  typedef enum logic [1:0] {
    S_IDLE,
    S_STROBE,
    S_READ,
    S_DONE
  } state_t;

  // word offsets in the control block
  localparam logic [5:0] REG_CTRL = 6'd0;
  localparam logic [5:0] REG_NODE_HI = 6'd1;
  localparam logic [5:0] REG_MALFORMED = 6'd2;
  localparam logic [5:0] REG_SEQ_GAPS = 6'd3;
  localparam logic [5:0] REG_CREDIT_ERR = 6'd4;
  localparam logic [5:0] REG_CONFIG = 6'd5;

  // The lane status word is registered twice inside the lane after stat_sel
  // settles. Wait three cycles to leave one cycle of margin.
  localparam logic [1:0] READ_WAIT = 2'd2;

  localparam int NODE_HI_W = NODE_W - 32;

  state_t state;
  logic [1:0] read_count;
  logic is_node;
  logic is_head;
  logic is_mult;
  logic is_control;
  logic is_lane_status;
  logic [2:0] access_lane;
  logic [10:0] access_index;
  logic [2:0] lane_item;
  logic write_load;
  logic write_clk;
  logic write_node;
  logic write_head;
  logic write_mult;
  logic write_ctrl;
  logic write_node_hi;
  logic [2:0] write_lane;
  logic [10:0] write_index;
  logic [31:0] write_data;
  logic [NODE_HI_W-1:0] node_hi;
  logic read_lane_block;
  logic [2:0] read_lane;
  logic [5:0] read_item;
  logic [31:0] lane_word;
  logic [31:0] control_word;

  // decode the bridged word address
  assign is_node = ~req_addr[14];
  assign is_head = (req_addr[14:11] == 4'b1000);
  assign is_mult = (req_addr[14:7] == 8'h90);
  assign is_control = (req_addr[14:6] == 9'h130);
  assign is_lane_status = (req_addr[14:6] == 9'h131);

  always_comb begin
    access_lane = req_addr[6:4];
    access_index = {7'd0, req_addr[3:0]};
    if (is_node) begin
      access_lane = req_addr[13:11];
      access_index = req_addr[10:0];
    end else if (is_head) begin
      access_lane = req_addr[10:8];
      access_index = {3'd0, req_addr[7:0]};
    end
  end

  // lane status items after DISPATCHED map onto the lane's stat_sel codes
  assign lane_item = req_addr[2:0] - 3'd1;

  // sequence one access
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE: begin
          if (req && req_write) begin
            state <= S_STROBE;
          end else if (req) begin
            state <= S_READ;
          end
        end
        S_STROBE: begin
          state <= S_DONE;
        end
        S_READ: begin
          if (read_count == READ_WAIT) begin
            state <= S_DONE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign done = (state == S_DONE);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
    end else if (state == S_READ) begin
      read_count <= read_count + 2'd1;
    end else begin
      read_count <= '0;
    end
  end

  // stage the write target
  always_ff @(posedge clk) begin
    if (rst) begin
      write_node <= 1'b0;
      write_head <= 1'b0;
      write_mult <= 1'b0;
      write_ctrl <= 1'b0;
      write_node_hi <= 1'b0;
    end else if (state == S_IDLE && req && req_write) begin
      write_node <= is_node;
      write_head <= is_head;
      write_mult <= is_mult;
      write_ctrl <= is_control & (req_addr[5:0] == REG_CTRL);
      write_node_hi <= is_control & (req_addr[5:0] == REG_NODE_HI);
    end
  end

  // stage the write index and data on a gated clock
  assign write_load = (state == S_IDLE) & req & req_write;

  sxe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_lane <= '0;
      write_index <= '0;
      write_data <= '0;
    end else begin
      write_lane <= access_lane;
      write_index <= access_index;
      write_data <= req_wdata;
    end
  end

  // strobe the table writes for one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      head_we <= 1'b0;
      node_we <= '0;
      mult_we <= '0;
    end else begin
      head_we <= (state == S_STROBE) & write_head;
      for (int lane = 0; lane < LANES; lane++) begin
        node_we[lane] <= (state == S_STROBE) & write_node & (write_lane == 3'(lane));
        mult_we[lane] <= (state == S_STROBE) & write_mult & (write_lane == 3'(lane));
      end
    end
  end

  assign head_lane = write_lane;
  assign head_index = write_index[7:0];
  assign head_wdata = write_data;
  assign node_index = write_index;
  assign node_wdata = {node_hi, write_data};
  assign mult_code = write_index[3:0];
  assign mult_wdata = write_data[15:0];

  // control register
  always_ff @(posedge clk) begin
    if (rst) begin
      ingress_enable <= 1'b0;
    end else if (state == S_STROBE && write_ctrl) begin
      ingress_enable <= write_data[0];
    end
  end

  // NODE_HI keeps its value through a core reset, so its enable is masked by the reset
  always_ff @(posedge clk) begin
    if (state == S_STROBE && write_node_hi && !rst) begin
      node_hi <= write_data[NODE_HI_W-1:0];
    end
  end

  // select the status word
  always_ff @(posedge clk) begin
    if (rst) begin
      read_lane_block <= 1'b0;
      read_lane <= '0;
      read_item <= '0;
      stat_sel <= '0;
    end else if (state == S_IDLE && req && !req_write) begin
      read_lane_block <= is_lane_status;
      read_lane <= req_addr[5:3];
      read_item <= req_addr[5:0];
      stat_sel <= lane_item;
    end
  end

  // multiplex the read data
  always_comb begin
    lane_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_lane == 3'(lane)) begin
        if (read_item[2:0] == 3'd0) begin
          lane_word = dispatched[lane*32 +: 32];
        end else begin
          lane_word = stat_rdata[lane*32 +: 32];
        end
      end
    end
  end

  always_comb begin
    case (read_item)
      REG_CTRL: control_word = {31'd0, ingress_enable};
      REG_NODE_HI: control_word = {{(32-NODE_HI_W){1'b0}}, node_hi};
      REG_MALFORMED: control_word = malformed;
      REG_SEQ_GAPS: control_word = seq_gaps;
      REG_CREDIT_ERR: control_word = {24'd0, credit_error};
      REG_CONFIG: control_word = 32'(LANES);
      default: control_word = '0;
    endcase
  end

  assign rdata = read_lane_block ? lane_word : control_word;

endmodule

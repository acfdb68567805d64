// AHB-Lite host slave

module sxe_host_ahb #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,

  // bus
  input  logic        hsel,
  input  logic [16:0] haddr,
  input  logic        htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // bridge
  input  logic        core_alive,
  input  logic        bridge_idle,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata,
  output logic        start,
  output logic        start_write,
  output logic [14:0] start_addr,
  output logic [31:0] start_wdata
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_WRITE,
    S_READ_WAIT,
    S_READ_DATA,
    S_READ_DONE,
    S_ERROR_FIRST,
    S_ERROR_SECOND
  } state_t;

  localparam logic [7:0] LANE_PRESENT = 8'((1 << LANES) - 1);

  state_t state;
  state_t next_state;
  logic take;
  logic readable;
  logic writable;
  logic access_ok;
  logic phase_end;
  logic [14:0] addr_held;
  logic [1:0] write_age;
  logic write_aged;
  logic [31:0] wdata_held;
  logic reset_error_first;
  logic reset_error_second;

  assign take = hsel & htrans & hready;

  // decode the register map
  always_comb begin
    readable = 1'b0;
    writable = 1'b0;
    if (!haddr[16]) begin
      writable = LANE_PRESENT[haddr[15:13]];
    end else if (haddr[15:13] == 3'b000) begin
      writable = LANE_PRESENT[haddr[12:10]];
    end else if (haddr[15:9] == 7'h10) begin
      writable = LANE_PRESENT[haddr[8:6]];
    end else if (haddr[15:8] == 8'h30) begin
      case (haddr[7:2])
        6'd0,
        6'd1: begin
          readable = 1'b1;
          writable = 1'b1;
        end
        6'd2,
        6'd3,
        6'd4,
        6'd5: begin
          readable = 1'b1;
        end
        default: begin
        end
      endcase
    end else if (haddr[15:8] == 8'h31) begin
      readable = LANE_PRESENT[haddr[7:5]] & (haddr[4:2] <= 3'd4);
    end
  end

  assign access_ok = (hsize == 3'b010)
                   & (haddr[1:0] == 2'b00)
                   & core_alive
                   & (hwrite ? writable : readable);

  // end of this slave's data phase
  always_comb begin
    case (state)
      S_IDLE,
      S_READ_DONE,
      S_ERROR_SECOND: phase_end = 1'b1;
      S_WRITE: phase_end = bridge_idle & write_aged;
      default: phase_end = 1'b0;
    endcase
  end

  // next transfer state
  always_comb begin
    next_state = state;
    if (phase_end) begin
      if (!take) begin
        next_state = S_IDLE;
      end else if (!access_ok) begin
        next_state = S_ERROR_FIRST;
      end else if (hwrite) begin
        next_state = S_WRITE;
      end else begin
        next_state = S_READ_WAIT;
      end
    end else begin
      case (state)
        S_READ_WAIT: begin
          if (bridge_idle) begin
            next_state = S_READ_DATA;
          end
        end
        S_READ_DATA: begin
          if (bridge_done) begin
            next_state = S_READ_DONE;
          end
        end
        S_ERROR_FIRST: begin
          next_state = S_ERROR_SECOND;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
    end else begin
      state <= next_state;
    end
  end

  // hold the word address of the accepted transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      addr_held <= '0;
    end else if (phase_end && take) begin
      addr_held <= haddr[16:2];
    end
  end

  // Take the write data in the first cycle of the data phase, and start the bridge no earlier than three edges
  // later. A master in reset may drive any ahb_hwdata, and a fabric reset that fell before the data was taken
  // has by then reached the synchronized reset, which blocks the start.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_age <= '0;
    end else if (phase_end) begin
      write_age <= '0;
    end else if (state == S_WRITE && !write_aged) begin
      write_age <= write_age + 2'd1;
    end
  end

  assign write_aged = (write_age == 2'd3);

  always_ff @(posedge clk) begin
    if (state == S_WRITE && write_age == 2'd0 && !rst) begin
      wdata_held <= hwdata;
    end
  end

  // hand the access to the bridge
  assign start = bridge_idle & (((state == S_WRITE) & write_aged) | (state == S_READ_WAIT));
  assign start_write = (state == S_WRITE);
  assign start_addr = addr_held;
  assign start_wdata = wdata_held;

  // An address phase that arrives while the slave is held in reset still
  // gets the two-cycle ERROR response. These two flops are not reset, and
  // they settle within two cycles of a running clock.
  always_ff @(posedge clk) begin
    reset_error_first <= rst & take;
    reset_error_second <= reset_error_first;
  end

  // drive the response
  assign hreadyout = phase_end & ~reset_error_first;
  assign hresp = (state == S_ERROR_FIRST)
               | (state == S_ERROR_SECOND)
               | reset_error_first
               | reset_error_second;
  assign hrdata = bridge_rdata;

endmodule

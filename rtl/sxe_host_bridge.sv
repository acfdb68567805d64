// Host bridge between the fabric and core clocks

module sxe_host_bridge (
  // fabric side
  input  logic        fabric_clk,
  input  logic        fabric_rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        start_write,
  input  logic [14:0] start_addr,
  input  logic [31:0] start_wdata,
  output logic        idle,
  output logic        done,
  output logic [31:0] fabric_rdata,
  output logic        core_alive_sync,

  // core side
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_alive,
  output logic        core_req,
  output logic        core_write,
  output logic [14:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  logic req;
  logic req_sync;
  logic ack;
  logic ack_sync;
  logic payload_clk;
  logic payload_load;
  logic fabric_rdata_clk;
  logic fabric_rdata_load;
  logic core_rdata_clk;
  logic core_rdata_load;
  logic [31:0] core_rdata_held;

  // synchronize the handshake and the core state
  sxe_sync #(.WIDTH(1)) u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_sync)
  );

  sxe_sync #(.WIDTH(2)) u_ack_alive_sync (
    .clk (fabric_clk),
    .d   ({ack, core_alive}),
    .q   ({ack_sync, core_alive_sync})
  );

  // fabric request
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  assign idle = ~req & ~ack_sync;
  assign done = req & ack_sync;

  // The held access has no reset, so a transfer that the core is serving
  // when either domain resets keeps a stable address and write data.
  assign payload_load = start & ~fabric_rst;

  sxe_clock_gate u_payload_gate (
    .clk         (fabric_clk),
    .enable      (payload_load),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    core_write <= start_write;
    core_addr <= start_addr;
    core_wdata <= start_wdata;
  end

  // capture the returned read data
  assign fabric_rdata_load = (done & ~core_write) | fabric_rst;

  sxe_clock_gate u_fabric_rdata_gate (
    .clk         (fabric_clk),
    .enable      (fabric_rdata_load),
    .test_enable (scan_en),
    .gated_clk   (fabric_rdata_clk)
  );

  always_ff @(posedge fabric_rdata_clk) begin
    if (fabric_rst) begin
      fabric_rdata <= '0;
    end else begin
      fabric_rdata <= core_rdata_held;
    end
  end

  // core acknowledge
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ack <= 1'b0;
    end else if (core_done) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  assign core_req = req_sync & ~ack;

  // Hold the read data without reset until the fabric side has taken it.
  // A core reset after the acknowledge must not change it.
  assign core_rdata_load = core_done & ~core_write & ~core_rst;

  sxe_clock_gate u_core_rdata_gate (
    .clk         (core_clk),
    .enable      (core_rdata_load),
    .test_enable (scan_en),
    .gated_clk   (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    core_rdata_held <= core_rdata;
  end

endmodule

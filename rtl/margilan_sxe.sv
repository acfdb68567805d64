// Series expansion engine top

module margilan_sxe #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  // destination ports
  output logic [7:0]   dst_valid,
  output logic [511:0] dst_data,
  input  logic [7:0]   dst_credit,
  output logic         dst_link_up,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [16:0]  ahb_haddr,
  input  logic         ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  import sxe_pkg::*;

  logic core_rst;
  logic fabric_rst;

  logic ingress_enable;
  logic head_we;
  logic [2:0] head_lane;
  logic [HEAD_AW-1:0] head_index;
  logic [HEAD_W-1:0] head_wdata;
  logic [LANES-1:0] node_we;
  logic [NODE_AW-1:0] node_index;
  logic [NODE_W-1:0] node_wdata;
  logic [LANES-1:0] mult_we;
  logic [3:0] mult_code;
  logic [15:0] mult_wdata;
  logic [2:0] stat_sel;
  logic [LANES*32-1:0] stat_rdata;
  logic [LANES*32-1:0] dispatched;
  logic [31:0] malformed;
  logic [31:0] seq_gaps;
  logic [DESTS-1:0] credit_error;

  logic [LANES-1:0] disp_valid;
  logic [LANES*MSG_W-1:0] disp_msg;
  logic [LANES-1:0] disp_credit;

  logic [LANES-1:0] ev_valid;
  logic [LANES*3-1:0] ev_dest;
  logic [LANES*EVENT_W-1:0] ev_data;
  logic [LANES-1:0] ev_credit;

  logic [DESTS-1:0] xbar_valid;
  logic [DESTS*EVENT_W-1:0] xbar_data;
  logic [DESTS-1:0] queue_room;
  logic [DESTS-1:0] xbar_granted;

  logic host_start;
  logic host_start_write;
  logic [14:0] host_start_addr;
  logic [31:0] host_start_wdata;
  logic bridge_idle;
  logic bridge_done;
  logic [31:0] bridge_rdata;
  logic core_alive_sync;
  logic core_req;
  logic core_write;
  logic [14:0] core_addr;
  logic [31:0] core_wdata;
  logic core_done;
  logic [31:0] core_rdata;

  // synchronize the resets
  sxe_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  sxe_reset_sync u_fabric_reset_sync (
    .clk      (fabric_clk),
    .rst_n_in (fabric_rst_n),
    .rst      (fabric_rst)
  );

  // report the core domain out of reset
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      dst_link_up <= 1'b0;
    end else begin
      dst_link_up <= 1'b1;
    end
  end

  // Chains are stitched after placement, so the RTL only reserves the ports.
  assign scan_out = '0;

  // ingress and dispatch
  sxe_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .ingress_enable (ingress_enable),
    .head_we        (head_we),
    .head_lane      (head_lane),
    .head_index     (head_index),
    .head_wdata     (head_wdata),
    .disp_valid     (disp_valid),
    .disp_msg       (disp_msg),
    .disp_credit    (disp_credit),
    .dispatched     (dispatched),
    .malformed      (malformed),
    .seq_gaps       (seq_gaps)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sxe_lane #(
      .MSG_FIFO_DEPTH  (MSG_FIFO_DEPTH),
      .XBAR_FIFO_DEPTH (XBAR_FIFO_DEPTH)
    ) u_lane (
      .clk        (core_clk),
      .rst        (core_rst),
      .scan_en    (scan_en),
      .msg_valid  (disp_valid[lane]),
      .msg        (disp_msg[lane*MSG_W +: MSG_W]),
      .msg_credit (disp_credit[lane]),
      .node_we    (node_we[lane]),
      .node_index (node_index),
      .node_wdata (node_wdata),
      .mult_we    (mult_we[lane]),
      .mult_code  (mult_code),
      .mult_wdata (mult_wdata),
      .ev_valid   (ev_valid[lane]),
      .ev_dest    (ev_dest[lane*3 +: 3]),
      .ev_data    (ev_data[lane*EVENT_W +: EVENT_W]),
      .ev_credit  (ev_credit[lane]),
      .stat_sel   (stat_sel),
      .stat_rdata (stat_rdata[lane*32 +: 32])
    );
  end

  // crossbar
  sxe_crossbar #(
    .LANES           (LANES),
    .XBAR_FIFO_DEPTH (XBAR_FIFO_DEPTH)
  ) u_crossbar (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .in_valid    (ev_valid),
    .in_dest     (ev_dest),
    .in_data     (ev_data),
    .in_credit   (ev_credit),
    .out_valid   (xbar_valid),
    .out_data    (xbar_data),
    .out_granted (xbar_granted),
    .out_room    (queue_room)
  );

  // destination queues
  for (genvar dest = 0; dest < DESTS; dest++) begin : g_dest
    sxe_dest_queue u_dest_queue (
      .clk          (core_clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .in_valid     (xbar_valid[dest]),
      .in_data      (xbar_data[dest*EVENT_W +: EVENT_W]),
      .in_granted   (xbar_granted[dest]),
      .room         (queue_room[dest]),
      .dst_valid    (dst_valid[dest]),
      .dst_data     (dst_data[dest*EVENT_W +: EVENT_W]),
      .dst_credit   (dst_credit[dest]),
      .credit_error (credit_error[dest])
    );
  end

  // host slave in the fabric domain
  sxe_host_ahb #(
    .LANES (LANES)
  ) u_host_ahb (
    .clk          (fabric_clk),
    .rst          (fabric_rst),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata),
    .core_alive   (core_alive_sync),
    .bridge_idle  (bridge_idle),
    .bridge_done  (bridge_done),
    .bridge_rdata (bridge_rdata),
    .start        (host_start),
    .start_write  (host_start_write),
    .start_addr   (host_start_addr),
    .start_wdata  (host_start_wdata)
  );

  // clock crossing of host accesses
  sxe_host_bridge u_host_bridge (
    .fabric_clk      (fabric_clk),
    .fabric_rst      (fabric_rst),
    .scan_en         (scan_en),
    .start           (host_start),
    .start_write     (host_start_write),
    .start_addr      (host_start_addr),
    .start_wdata     (host_start_wdata),
    .idle            (bridge_idle),
    .done            (bridge_done),
    .fabric_rdata    (bridge_rdata),
    .core_alive_sync (core_alive_sync),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .core_alive      (dst_link_up),
    .core_req        (core_req),
    .core_write      (core_write),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_done       (core_done),
    .core_rdata      (core_rdata)
  );

  // table writes and status in the core domain
  sxe_host_regs #(
    .LANES (LANES)
  ) u_host_regs (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .req            (core_req),
    .req_write      (core_write),
    .req_addr       (core_addr),
    .req_wdata      (core_wdata),
    .done           (core_done),
    .rdata          (core_rdata),
    .head_we        (head_we),
    .head_lane      (head_lane),
    .head_index     (head_index),
    .head_wdata     (head_wdata),
    .node_we        (node_we),
    .node_index     (node_index),
    .node_wdata     (node_wdata),
    .mult_we        (mult_we),
    .mult_code      (mult_code),
    .mult_wdata     (mult_wdata),
    .ingress_enable (ingress_enable),
    .stat_sel       (stat_sel),
    .stat_rdata     (stat_rdata),
    .dispatched     (dispatched),
    .malformed      (malformed),
    .seq_gaps       (seq_gaps),
    .credit_error   (credit_error)
  );

endmodule

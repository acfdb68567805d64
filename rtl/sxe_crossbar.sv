// Event crossbar

module sxe_crossbar #(
  parameter int LANES = 8,
  parameter int XBAR_FIFO_DEPTH = 16
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [LANES-1:0]    in_valid,
  input  logic [LANES*3-1:0]  in_dest,
  input  logic [LANES*64-1:0] in_data,
  output logic [LANES-1:0]    in_credit,
  output logic [7:0]          out_valid,
  output logic [8*64-1:0]     out_data,
  output logic [7:0]          out_granted,
  input  logic [7:0]          out_room
);

  import sxe_pkg::*;

  // queue the events of each lane
  logic [LANES-1:0]        head_valid;
  logic [DESTS-1:0] head_dest [LANES];
  logic [63:0]             head_data [LANES];
  logic [LANES-1:0]        pop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sxe_crossbar_fifo #(
      .DEPTH (XBAR_FIFO_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .in_valid   (in_valid[lane]),
      .in_dest    (in_dest[lane*3 +: 3]),
      .in_data    (in_data[lane*64 +: 64]),
      .head_valid (head_valid[lane]),
      .head_dest  (head_dest[lane]),
      .head_data  (head_data[lane]),
      .pop        (pop[lane])
    );
  end

  // arbitrate per destination
  logic [LANES-1:0] grant [DESTS];

  for (genvar dest = 0; dest < DESTS; dest++) begin : g_dest
    logic [LANES-1:0] request;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_request
      assign request[lane] = head_valid[lane] && head_dest[lane][dest];
    end

    sxe_crossbar_arbiter #(
      .WIDTH (LANES)
    ) u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .enable  (out_room[dest]),
      .request (request),
      .grant   (grant[dest])
    );
  end

  // pop every granted head and return its credit
  always_comb begin
    pop = '0;
    for (int dest = 0; dest < DESTS; dest++) begin
      pop = pop | grant[dest];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_credit <= '0;
    end
    else begin
      in_credit <= pop;
    end
  end

  // select and register the granted event, and tell each queue of its grant
  logic [DESTS-1:0] granted;

  assign out_granted = granted;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end
    else begin
      out_valid <= granted;
    end
  end

  for (genvar dest = 0; dest < DESTS; dest++) begin : g_output
    logic [63:0] selected;
    logic        data_clk;
    logic [63:0] data_q;

    assign granted[dest] = grant[dest] != '0;

    always_comb begin
      selected = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        selected = selected | (head_data[lane] & {64{grant[dest][lane]}});
      end
    end

    sxe_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (granted[dest] && !rst),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= selected;
    end

    assign out_data[dest*64 +: 64] = data_q;
  end

endmodule

// Round-robin arbiter

module sxe_crossbar_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  // requesters after the last grant come first
  logic [WIDTH-1:0] after_last_q;
  logic [WIDTH-1:0] request_after;
  logic [WIDTH-1:0] first_after;
  logic [WIDTH-1:0] first_any;

  assign request_after = request & after_last_q;

  always_comb begin
    logic seen_after;
    logic seen_any;
    seen_after = 1'b0;
    seen_any = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      first_after[index] = request_after[index] && !seen_after;
      first_any[index] = request[index] && !seen_any;
      seen_after = seen_after || request_after[index];
      seen_any = seen_any || request[index];
    end
  end

  assign grant = !enable ? '0 : (request_after != '0) ? first_after : first_any;

  // move the priority past the granted requester
  always_ff @(posedge clk) begin
    if (rst) begin
      after_last_q <= '1;
    end
    else if (grant != '0) begin
      for (int index = 0; index < WIDTH; index++) begin
        after_last_q[index] <= (grant & ((WIDTH'(1) << index) - WIDTH'(1))) != '0;
      end
    end
  end

endmodule

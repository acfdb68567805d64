// Two-flop synchronizer

module sxe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // sample the other domain, then settle
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule

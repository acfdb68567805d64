// Node memory simulation model

module fakeram7_2048x39 (
  output reg  [38:0] rd_out,
  input  wire [10:0] addr_in,
  input  wire        we_in,
  input  wire [38:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  localparam WORDS = 2048;

  reg [38:0] memory [0:WORDS-1];

  integer index;

  always @(posedge clk) begin

    // read or write when enabled
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end
    else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
      rd_out <= {39{1'bx}};
    end

    // corrupt the addressed word, or every word, when a control input is unknown
    else if (ce_in !== 1'b0) begin
      rd_out <= {39{1'bx}};
      if (we_in !== 1'b0) begin
        if (^addr_in === 1'bx) begin
          for (index = 0; index < WORDS; index = index + 1) begin
            memory[index] <= {39{1'bx}};
          end
        end
        else begin
          memory[addr_in] <= {39{1'bx}};
        end
      end
    end

    // an idle cycle leaves the output undefined
    else begin
      rd_out <= {39{1'bx}};
    end
  end

endmodule

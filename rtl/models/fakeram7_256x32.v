// Head table simulation model

module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  localparam WORDS = 256;

  reg [31:0] words [0:WORDS-1];

  integer position;

  always @(posedge clk) begin

    // read a word
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= words[addr_in];
    end

    // write a word, replacing it whole
    else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      words[addr_in] <= wd_in;
      rd_out <= {32{1'bx}};
    end

    // poison the target when a control input is unknown
    else if (ce_in !== 1'b0) begin
      rd_out <= {32{1'bx}};
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (position = 0; position < WORDS; position = position + 1) begin
            words[position] <= {32{1'bx}};
          end
        end
        else begin
          words[addr_in] <= {32{1'bx}};
        end
      end
    end

    // leave the output undefined after an idle cycle
    else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule

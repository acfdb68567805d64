// Queue register file simulation model

module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  localparam WORDS = 64;

  reg [63:0] words [0:WORDS-1];

  integer position;

  // write the masked bits
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    else if (wen_in !== 1'b0) begin
      for (position = 0; position < WORDS; position = position + 1) begin
        words[position] <= {64{1'bx}};
      end
    end
  end

  // Return X for a read of the word written at the same edge, because the
  // macro does not define it. The check assumes both ports share one clock.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      if (wen_in !== 1'b0 && waddr_in === raddr_in) begin
        rdata_out <= {64{1'bx}};
      end
      else begin
        rdata_out <= words[raddr_in];
      end
    end
    else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule

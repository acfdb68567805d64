// Price scaler

module sxe_scaler (
  input  logic               clk,
  input  logic signed [31:0] price,
  input  logic signed [15:0] multiplier,
  input  logic        [4:0]  scale,
  output logic signed [31:0] result
);

  logic signed [31:0] product_high;
  logic signed [32:0] product_low;
  logic        [30:0] round_1;
  logic        [4:0]  scale_1;
  logic signed [47:0] sum;
  logic        [4:0]  scale_2;
  logic        [15:0] fit_mask;
  logic        [31:0] shifted;
  logic        [15:0] sign_differs;
  logic               overflow;

  // form two partial products and the rounding constant
  always_ff @(posedge clk) begin
    product_high <= $signed(price[31:16]) * multiplier;
    product_low <= $signed({1'b0, price[15:0]}) * multiplier;
    round_1 <= (scale == 5'd0) ? 31'd0 : (31'd1 << (scale - 5'd1));
    scale_1 <= scale;
  end

  // add the partial products and half an output LSB
  always_ff @(posedge clk) begin
    sum <= $signed({product_high, 16'd0}) + 48'(product_low) + $signed({17'd0, round_1});
    scale_2 <= scale_1;
    fit_mask <= 16'hffff << scale_1;
  end

  // shift to 32 bits
  assign shifted = 32'(sum >>> scale_2);

  // The shifted value fits when sum bits 31 + scale to 46 all equal the sign.
  // Checking the sum directly keeps the test beside the shifter, not after it.
  assign sign_differs = sum[46:31] ^ {16{sum[47]}};
  assign overflow = |(sign_differs & fit_mask);

  always_ff @(posedge clk) begin
    if (overflow) begin
      result <= sum[47] ? 32'sh8000_0000 : 32'sh7fff_ffff;
    end
    else begin
      result <= shifted;
    end
  end

endmodule

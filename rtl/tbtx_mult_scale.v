module tbtx_mult_scale (
  input  wire               clk,
  input  wire               rst,
  input  wire               scan_en,
  input  wire [2:0]         load,
  input  wire signed [19:0] x_in,
  input  wire signed [19:0] y_in,
  input  wire [15:0]        scale,
  output reg  signed [35:0] x_out,
  output reg  signed [35:0] y_out
);

  wire gclk_part;
  wire gclk_pair;
  wire gclk_sum;

  tbtx_clock_gate u_cg_part (
    .clk     (clk),
    .en      (load[0] | rst),
    .test_en (scan_en),
    .gclk    (gclk_part)
  );

  tbtx_clock_gate u_cg_pair (
    .clk     (clk),
    .en      (load[1] | rst),
    .test_en (scan_en),
    .gclk    (gclk_pair)
  );

  tbtx_clock_gate u_cg_sum (
    .clk     (clk),
    .en      (load[2] | rst),
    .test_en (scan_en),
    .gclk    (gclk_sum)
  );

  // partial products, two scale bits each
  reg signed [21:0] x_part [0:7];
  reg signed [21:0] y_part [0:7];

  integer pair;

  always @(posedge gclk_part) begin
    for (pair = 0; pair < 8; pair = pair + 1) begin
      x_part[pair] <= x_in * $signed({1'b0, scale[2*pair +: 2]});
      y_part[pair] <= y_in * $signed({1'b0, scale[2*pair +: 2]});
    end
  end

  // byte sums
  reg signed [27:0] x_low;
  reg signed [27:0] x_high;
  reg signed [27:0] y_low;
  reg signed [27:0] y_high;

  always @(posedge gclk_pair) begin
    x_low <= x_part[0] + (x_part[1] <<< 2) + (x_part[2] <<< 4) + (x_part[3] <<< 6);
    x_high <= x_part[4] + (x_part[5] <<< 2) + (x_part[6] <<< 4) + (x_part[7] <<< 6);
    y_low <= y_part[0] + (y_part[1] <<< 2) + (y_part[2] <<< 4) + (y_part[3] <<< 6);
    y_high <= y_part[4] + (y_part[5] <<< 2) + (y_part[6] <<< 4) + (y_part[7] <<< 6);
  end

  always @(posedge gclk_sum) begin
    x_out <= x_low + (x_high <<< 8);
    y_out <= y_low + (y_high <<< 8);
  end

endmodule

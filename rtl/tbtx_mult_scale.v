module tbtx_mult_scale (
  input  wire               clk,
  input  wire               rst,
  input  wire               scan_en,
  input  wire [3:0]         load,
  input  wire signed [19:0] x_in,
  input  wire signed [19:0] y_in,
  input  wire [15:0]        scale,
  output reg  signed [35:0] x_out,
  output reg  signed [35:0] y_out
);

  wire gclk_part;
  wire gclk_pair;
  wire gclk_byte;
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

  tbtx_clock_gate u_cg_byte (
    .clk     (clk),
    .en      (load[2] | rst),
    .test_en (scan_en),
    .gclk    (gclk_byte)
  );

  tbtx_clock_gate u_cg_sum (
    .clk     (clk),
    .en      (load[3] | rst),
    .test_en (scan_en),
    .gclk    (gclk_sum)
  );

  // partial products, two scale bits each
  // The triple is formed once and the scale bits only select, so they
  // reach the end of the stage and not the adder inputs.
  function signed [21:0] multiple;
    input [1:0]  bits;
    input [19:0] value;
    input [21:0] triple;
    begin
      case (bits)
        2'd1: multiple = {{2{value[19]}}, value};
        2'd2: multiple = {value[19], value, 1'b0};
        2'd3: multiple = triple;
        default: multiple = 22'd0;
      endcase
    end
  endfunction

  wire signed [21:0] x_triple = x_in + (x_in <<< 1);
  wire signed [21:0] y_triple = y_in + (y_in <<< 1);

  reg signed [21:0] x_part [0:7];
  reg signed [21:0] y_part [0:7];

  integer pair;

  always @(posedge gclk_part) begin
    for (pair = 0; pair < 8; pair = pair + 1) begin
      x_part[pair] <= multiple(scale[2*pair +: 2], x_in, x_triple);
      y_part[pair] <= multiple(scale[2*pair +: 2], y_in, y_triple);
    end
  end

  // nibble sums
  reg signed [23:0] x_nibble [0:3];
  reg signed [23:0] y_nibble [0:3];

  integer nibble;

  always @(posedge gclk_pair) begin
    for (nibble = 0; nibble < 4; nibble = nibble + 1) begin
      x_nibble[nibble] <= x_part[2*nibble] + (x_part[2*nibble+1] <<< 2);
      y_nibble[nibble] <= y_part[2*nibble] + (y_part[2*nibble+1] <<< 2);
    end
  end

  // byte sums
  reg signed [27:0] x_low;
  reg signed [27:0] x_high;
  reg signed [27:0] y_low;
  reg signed [27:0] y_high;

  always @(posedge gclk_byte) begin
    x_low <= x_nibble[0] + (x_nibble[1] <<< 4);
    x_high <= x_nibble[2] + (x_nibble[3] <<< 4);
    y_low <= y_nibble[0] + (y_nibble[1] <<< 4);
    y_high <= y_nibble[2] + (y_nibble[3] <<< 4);
  end

  always @(posedge gclk_sum) begin
    x_out <= x_low + (x_high <<< 8);
    y_out <= y_low + (y_high <<< 8);
  end

endmodule

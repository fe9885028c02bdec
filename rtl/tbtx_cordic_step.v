module tbtx_cordic_step #(
  parameter SHIFT = 0,
  parameter ANGLE = 0,
  parameter ZIN   = 18,
  parameter ZOUT  = 18
) (
  input  wire                   clk,
  input  wire                   rst,
  input  wire                   scan_en,
  input  wire                   load,
  input  wire signed [19:0]     x_in,
  input  wire signed [19:0]     y_in,
  input  wire signed [ZIN-1:0]  z_in,
  input  wire                   forward_in,
  output reg  signed [19:0]     x_out,
  output reg  signed [19:0]     y_out,
  output reg  signed [ZOUT-1:0] z_out,
  output reg                    forward_out
);

  wire gclk;

  tbtx_clock_gate u_cg_step (
    .clk     (clk),
    .en      (load | rst),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // z >= 0 turns the pair forward
  // The direction reaches x and the angle from its own register and y from
  // the sign of z, so neither copy drives all three adders.
  wire backward = z_in[ZIN-1];

  wire signed [19:0] x_shift = x_in >>> SHIFT;
  wire signed [19:0] y_shift = y_in >>> SHIFT;
  wire signed [ZIN:0] z_wide = {z_in[ZIN-1], z_in};

  wire signed [19:0] x_next = forward_in ? x_in - y_shift : x_in + y_shift;
  wire signed [19:0] y_next = backward ? y_in - x_shift : y_in + x_shift;
  wire signed [ZIN:0] z_next = forward_in ? z_wide - ANGLE : z_wide + ANGLE;

  always @(posedge gclk) begin
    x_out <= x_next;
    y_out <= y_next;
    z_out <= z_next[ZOUT-1:0];
    forward_out <= ~z_next[ZOUT-1];
  end

endmodule

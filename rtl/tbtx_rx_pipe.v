module tbtx_rx_pipe (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         rx_in_valid,
  input  wire [127:0] rx_in_data,
  output reg          rx_out_valid,
  output reg  [127:0] rx_out_data
);

  reg         middle_valid;
  reg [127:0] middle_data;

  // valid stages
  always @(posedge clk) begin
    middle_valid <= rx_in_valid;
    rx_out_valid <= middle_valid;
  end

  // data stages, loaded only by a valid beat
  wire gclk_first;
  wire gclk_second;

  tbtx_clock_gate u_cg_first (
    .clk    (clk),
    .en     (rx_in_valid),
    .test_en(scan_en),
    .gclk   (gclk_first)
  );

  tbtx_clock_gate u_cg_second (
    .clk    (clk),
    .en     (middle_valid),
    .test_en(scan_en),
    .gclk   (gclk_second)
  );

  always @(posedge gclk_first) begin
    middle_data <= rx_in_data;
  end

  always @(posedge gclk_second) begin
    rx_out_data <= middle_data;
  end

endmodule

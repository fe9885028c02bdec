module tbtx_rotator #(
  parameter LANES = 1
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        sq_valid,
  input  wire        sq_stream,
  input  wire        sq_first,
  input  wire        sq_last,
  input  wire [31:0] sq_data,
  input  wire [31:0] act_cfo,
  input  wire        go,
  input  wire [1:0]  tbl_we_sine,
  input  wire [7:0]  tbl_wrow,
  input  wire [63:0] tbl_wdata,
  output reg  [1:0]  fe_valid,
  output reg  [1:0]  fe_first,
  output wire [63:0] fe_data,
  output reg         fe_last
);

  // phase accumulators
  wire step0 = sq_valid & ~sq_stream;
  wire step1 = sq_valid & sq_stream;
  wire gclk_phase0;
  wire gclk_phase1;
  reg [31:0] phase0;
  reg [31:0] phase1;

  tbtx_clock_gate u_cg_phase0 (
    .clk    (clk),
    .en     (step0 | go | rst),
    .test_en(scan_en),
    .gclk   (gclk_phase0)
  );

  tbtx_clock_gate u_cg_phase1 (
    .clk    (clk),
    .en     (step1 | go | rst),
    .test_en(scan_en),
    .gclk   (gclk_phase1)
  );

  always @(posedge gclk_phase0) begin
    if (rst | go)
      phase0 <= 32'd0;
    else
      phase0 <= phase0 + act_cfo;
  end

  always @(posedge gclk_phase1) begin
    if (rst | go)
      phase1 <= 32'd0;
    else
      phase1 <= phase1 + act_cfo;
  end

  // lanes
  wire [LANES-1:0]    lane_valid;
  wire [LANES-1:0]    lane_stream;
  wire [LANES-1:0]    lane_first;
  wire [LANES-1:0]    lane_last;
  wire [32*LANES-1:0] lane_data;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire        lane_in_valid;
      wire [10:0] lane_in_phase;

      if (LANES == 1) begin : g_shared
        assign lane_in_valid = sq_valid;
        assign lane_in_phase = sq_stream ? phase1[31:21] : phase0[31:21];
      end else begin : g_own
        assign lane_in_valid = lane ? step1 : step0;
        assign lane_in_phase = lane ? phase1[31:21] : phase0[31:21];
      end

      tbtx_rot_lane u_lane (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (lane_in_valid),
        .in_stream (sq_stream),
        .in_first  (sq_first),
        .in_last   (sq_last),
        .in_data   (sq_data),
        .in_phase  (lane_in_phase),
        .tbl_we    (tbl_we_sine[lane]),
        .tbl_wrow  (tbl_wrow),
        .tbl_wdata (tbl_wdata),
        .out_valid (lane_valid[lane]),
        .out_stream(lane_stream[lane]),
        .out_first (lane_first[lane]),
        .out_last  (lane_last[lane]),
        .out_data  (lane_data[32*lane+31:32*lane])
      );
    end
  endgenerate

  // lane results by stream
  wire [1:0]  stream_valid;
  wire [1:0]  stream_first;
  wire [1:0]  stream_last;
  wire [63:0] stream_data;

  generate
    if (LANES == 1) begin : g_untag
      assign stream_valid = {lane_valid[0] & lane_stream[0], lane_valid[0] & ~lane_stream[0]};
      assign stream_first = {2{lane_first[0]}};
      assign stream_last = {2{lane_last[0]}};
      assign stream_data = {2{lane_data[31:0]}};
    end else begin : g_direct
      assign stream_valid = lane_valid[1:0];
      assign stream_first = lane_first[1:0];
      assign stream_last = lane_last[1:0];
      assign stream_data = lane_data[63:0];
    end
  endgenerate

  // front-end output
  wire gclk_front;
  wire gclk_data0;
  wire gclk_data1;

  tbtx_clock_gate u_cg_front (
    .clk    (clk),
    .en     ((|stream_valid) | (|fe_valid) | rst),
    .test_en(scan_en),
    .gclk   (gclk_front)
  );

  tbtx_clock_gate u_cg_data0 (
    .clk    (clk),
    .en     (stream_valid[0] | rst),
    .test_en(scan_en),
    .gclk   (gclk_data0)
  );

  tbtx_clock_gate u_cg_data1 (
    .clk    (clk),
    .en     (stream_valid[1] | rst),
    .test_en(scan_en),
    .gclk   (gclk_data1)
  );

  always @(posedge gclk_front) begin
    if (rst) begin
      fe_valid <= 2'b00;
      fe_first <= 2'b00;
      fe_last <= 1'b0;
    end else begin
      fe_valid <= stream_valid;
      fe_first <= stream_valid & stream_first;
      fe_last <= |(stream_valid & stream_last);
    end
  end

  reg [31:0] fe_data0;
  reg [31:0] fe_data1;

  always @(posedge gclk_data0) begin
    fe_data0 <= stream_data[31:0];
  end

  always @(posedge gclk_data1) begin
    fe_data1 <= stream_data[63:32];
  end

  assign fe_data = {fe_data1, fe_data0};

endmodule

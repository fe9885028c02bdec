module tbtx_precorr_lane #(
  parameter SHARED = 1
) (
  input  wire        clk,
  input  wire        tag_clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire        in_stream,
  input  wire [1:0]  in_kind,
  input  wire [11:0] in_k,
  input  wire        in_null,
  input  wire        in_last,
  input  wire [31:0] in_value,
  input  wire [2:0]  in_pphase,
  input  wire [15:0] delay_stf0,
  input  wire [15:0] delay_stf1,
  input  wire [15:0] delay_sym0,
  input  wire [15:0] delay_sym1,
  input  wire [15:0] scale0,
  input  wire [15:0] scale1,
  output wire        out_valid,
  output wire        out_stream,
  output wire        out_last,
  output wire [31:0] out_data,
  output wire        busy
);

  localparam DEPTH = 26;

  // tag pipeline, one bit per stage
  reg [DEPTH-1:0] valid;
  reg [DEPTH-1:0] live;
  reg [DEPTH-1:0] stream;
  reg [DEPTH-1:0] last;

  wire in_live = in_valid & ~in_null;

  always @(posedge tag_clk) begin
    if (rst) begin
      valid <= {DEPTH{1'b0}};
      live <= {DEPTH{1'b0}};
    end else begin
      valid <= {valid[DEPTH-2:0], in_valid};
      live <= {live[DEPTH-2:0], in_live};
    end
  end

  always @(posedge tag_clk) begin
    stream <= {stream[DEPTH-2:0], in_stream};
    last <= {last[DEPTH-2:0], in_last};
  end

  assign busy = |valid;

  // stage gates, each loaded by the live tag of the stage before
  wire [DEPTH-1:0] load = {live[DEPTH-2:0], in_live};

  wire gclk_capture;
  wire gclk_product;
  wire gclk_ramp;
  wire gclk_turn;
  wire gclk_coarse;
  wire gclk_round;

  tbtx_clock_gate u_cg_capture (
    .clk     (clk),
    .en      (load[0] | rst),
    .test_en (scan_en),
    .gclk    (gclk_capture)
  );

  tbtx_clock_gate u_cg_product (
    .clk     (clk),
    .en      (load[1] | rst),
    .test_en (scan_en),
    .gclk    (gclk_product)
  );

  tbtx_clock_gate u_cg_ramp (
    .clk     (clk),
    .en      (load[2] | rst),
    .test_en (scan_en),
    .gclk    (gclk_ramp)
  );

  tbtx_clock_gate u_cg_turn (
    .clk     (clk),
    .en      (load[3] | rst),
    .test_en (scan_en),
    .gclk    (gclk_turn)
  );

  tbtx_clock_gate u_cg_coarse (
    .clk     (clk),
    .en      (load[4] | rst),
    .test_en (scan_en),
    .gclk    (gclk_coarse)
  );

  tbtx_clock_gate u_cg_round (
    .clk     (clk),
    .en      (load[25] | rst),
    .test_en (scan_en),
    .gclk    (gclk_round)
  );

  // capture
  wire is_stf = in_kind == 2'd0;
  wire is_ltf = in_kind == 2'd1;

  reg [15:0] delay;

  always @(*) begin
    case ({in_stream, is_stf})
      2'b00: delay = delay_sym0;
      2'b01: delay = delay_stf0;
      2'b10: delay = delay_sym1;
      default: delay = delay_stf1;
    endcase
  end

  reg [11:0] cap_k;
  reg [15:0] cap_delay;
  reg [15:0] cap_triple;
  reg [2:0]  cap_pphase;
  reg [31:0] cap_value;

  always @(posedge gclk_capture) begin
    cap_k <= in_k;
    cap_delay <= delay;
    cap_triple <= delay + (delay << 1);
    cap_pphase <= is_ltf ? in_pphase : 3'd0;
    cap_value <= in_value;
  end

  // ramp partial products
  // The delay registers hold -d, so no negation is needed here. k is
  // sign-extended to 16 bits and taken a nibble at a time, each nibble as
  // two digits that select a multiple of the delay.
  wire [15:0] k_wide = {{4{cap_k[11]}}, cap_k};

  function [15:0] multiple;
    input [1:0]  digit;
    input [15:0] value;
    input [15:0] triple;
    begin
      case (digit)
        2'd1: multiple = value;
        2'd2: multiple = value << 1;
        2'd3: multiple = triple;
        default: multiple = 16'd0;
      endcase
    end
  endfunction

  wire [15:0] digit_sum0 = multiple(k_wide[1:0], cap_delay, cap_triple) + (multiple(k_wide[3:2], cap_delay, cap_triple) << 2);
  wire [15:0] digit_sum1 = multiple(k_wide[5:4], cap_delay, cap_triple) + (multiple(k_wide[7:6], cap_delay, cap_triple) << 2);
  wire [15:0] digit_sum2 = multiple(k_wide[9:8], cap_delay, cap_triple) + (multiple(k_wide[11:10], cap_delay, cap_triple) << 2);
  wire [15:0] digit_sum3 = multiple(k_wide[13:12], cap_delay, cap_triple) + (multiple(k_wide[15:14], cap_delay, cap_triple) << 2);

  reg [15:0] prod_part0;
  reg [15:0] prod_part1;
  reg [15:0] prod_part2;
  reg [15:0] prod_part3;
  reg [2:0]  prod_pphase;
  reg [31:0] prod_value;

  always @(posedge gclk_product) begin
    prod_part0 <= digit_sum0;
    prod_part1 <= digit_sum1 << 4;
    prod_part2 <= digit_sum2 << 8;
    prod_part3 <= digit_sum3 << 12;
    prod_pphase <= cap_pphase;
    prod_value <= cap_value;
  end

  // P phase plus the 2^17 coarse-turn offset, unused codes as 0
  reg [19:0] pphase_turn;

  always @(*) begin
    case (prod_pphase)
      3'd1: pphase_turn = 20'd305835;
      3'd2: pphase_turn = 20'd480597;
      3'd3: pphase_turn = 20'd655360;
      3'd4: pphase_turn = 20'd830123;
      3'd5: pphase_turn = 20'd1004885;
      default: pphase_turn = 20'd131072;
    endcase
  end

  // ramp sums
  reg [15:0] ramp_low;
  reg [15:0] ramp_high;
  reg [3:0]  ramp_fraction;
  reg [31:0] ramp_value;

  always @(posedge gclk_ramp) begin
    ramp_low <= prod_part0 + prod_part1;
    ramp_high <= prod_part2 + prod_part3 + pphase_turn[19:4];
    ramp_fraction <= pphase_turn[3:0];
    ramp_value <= prod_value;
  end

  reg [19:0] turn;
  reg [31:0] turn_value;

  always @(posedge gclk_turn) begin
    turn[19:4] <= ramp_low + ramp_high;
    turn[3:0] <= ramp_fraction;
    turn_value <= ramp_value;
  end

  // coarse quarter turn
  wire signed [19:0] value_i = {{2{turn_value[31]}}, turn_value[31:16], 2'b00};
  wire signed [19:0] value_q = {{2{turn_value[15]}}, turn_value[15:0], 2'b00};

  reg signed [19:0] coarse_x;
  reg signed [19:0] coarse_y;
  reg signed [17:0] coarse_z;
  reg               coarse_forward;

  always @(posedge gclk_coarse) begin
    case (turn[19:18])
      2'd0: begin
        coarse_x <= value_i;
        coarse_y <= value_q;
      end
      2'd1: begin
        coarse_x <= -value_q;
        coarse_y <= value_i;
      end
      2'd2: begin
        coarse_x <= -value_i;
        coarse_y <= -value_q;
      end
      default: begin
        coarse_x <= value_q;
        coarse_y <= -value_i;
      end
    endcase
    coarse_z <= {~turn[17], turn[16:0]};
    coarse_forward <= turn[17];
  end

  // iterations
  wire signed [19:0] cordic_x;
  wire signed [19:0] cordic_y;

  tbtx_cordic u_cordic (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .load       (load[20:5]),
    .x_in       (coarse_x),
    .y_in       (coarse_y),
    .z_in       (coarse_z),
    .forward_in (coarse_forward),
    .x_out      (cordic_x),
    .y_out      (cordic_y)
  );

  // power scale
  // A shared lane picks the scale one stage ahead of the multiplier, so the
  // stream mux stays off the partial-product path. In a lane of its own the
  // stream tag is constant and the mux folds away.
  wire [15:0] scale;

  generate
    if (SHARED) begin : g_scale
      wire gclk_scale;
      reg  [15:0] scale_held;

      tbtx_clock_gate u_cg_scale (
        .clk     (clk),
        .en      (load[20] | rst),
        .test_en (scan_en),
        .gclk    (gclk_scale)
      );

      always @(posedge gclk_scale)
        scale_held <= stream[19] ? scale1 : scale0;

      assign scale = scale_held;
    end else begin : g_scale
      assign scale = stream[20] ? scale1 : scale0;
    end
  endgenerate

  wire signed [35:0] scaled_x;
  wire signed [35:0] scaled_y;

  tbtx_mult_scale u_mult (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (load[24:21]),
    .x_in    (cordic_x),
    .y_in    (cordic_y),
    .scale   (scale),
    .x_out   (scaled_x),
    .y_out   (scaled_y)
  );

  // round to 16 fractional bits, ties away from zero, then saturate
  wire signed [35:0] bias_x = scaled_x[35] ? 36'sd32767 : 36'sd32768;
  wire signed [35:0] bias_y = scaled_y[35] ? 36'sd32767 : 36'sd32768;
  wire signed [35:0] sum_x = scaled_x + bias_x;
  wire signed [35:0] sum_y = scaled_y + bias_y;
  wire signed [19:0] round_x = sum_x[35:16];
  wire signed [19:0] round_y = sum_y[35:16];

  reg [15:0] tone_i;
  reg [15:0] tone_q;

  always @(posedge gclk_round) begin
    if (round_x > 20'sd32767)
      tone_i <= 16'h7fff;
    else if (round_x < -20'sd32768)
      tone_i <= 16'h8000;
    else
      tone_i <= round_x[15:0];
    if (round_y > 20'sd32767)
      tone_q <= 16'h7fff;
    else if (round_y < -20'sd32768)
      tone_q <= 16'h8000;
    else
      tone_q <= round_y[15:0];
  end

  assign out_valid = valid[DEPTH-1];
  assign out_stream = stream[DEPTH-1];
  assign out_last = last[DEPTH-1];
  assign out_data = live[DEPTH-1] ? {tone_i, tone_q} : 32'd0;

endmodule

module tbtx_precorr #(
  parameter LANES = 1
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        tr_valid,
  input  wire        tr_stream,
  input  wire [1:0]  tr_kind,
  input  wire [11:0] tr_k,
  input  wire        tr_null,
  input  wire        tr_last,
  input  wire [31:0] tr_value,
  input  wire [2:0]  tr_pphase,
  input  wire        go,
  input  wire [1:0]  act_gi,
  input  wire [2:0]  act_i0,
  input  wire [15:0] act_toff,
  input  wire [15:0] act_pow0,
  input  wire [15:0] act_pow1,
  output wire [1:0]  ifft_tone_valid,
  input  wire [1:0]  ifft_tone_ready,
  output wire [1:0]  ifft_tone_last,
  output wire [63:0] ifft_tone_data,
  output wire [1:0]  tone_pop
);

  // 16 times the cyclic shift of a space-time stream, negated
  function [11:0] shift_of;
    input [2:0] index;
    case (index)
      3'd1: shift_of = 12'd2048;
      3'd2: shift_of = 12'd1024;
      3'd3: shift_of = 12'd3072;
      3'd4: shift_of = 12'd1792;
      3'd5: shift_of = 12'd3328;
      3'd6: shift_of = 12'd512;
      3'd7: shift_of = 12'd3840;
      default: shift_of = 12'd0;
    endcase
  endfunction

  // 16 times the guard interval, negated, in bits [15:12]
  function [3:0] guard_of;
    input [1:0] gi;
    case (gi)
      2'd0: guard_of = 4'hf;
      2'd1: guard_of = 4'he;
      default: guard_of = 4'hc;
    endcase
  endfunction

  // unit gate
  wire [1:0] lane_busy;
  wire [1:0] fifo_filled;
  wire [1:0] offer_valid;

  wire unit_busy = tr_valid | go | (|lane_busy) | (|fifo_filled) | (|offer_valid) | (|tone_pop);

  wire gclk_unit;

  tbtx_clock_gate u_cg_unit (
    .clk     (clk),
    .en      (unit_busy | rst),
    .test_en (scan_en),
    .gclk    (gclk_unit)
  );

  // per-PPDU delays and scales
  // Each delay register holds -d mod 2^16. G is a multiple of 4096 and the
  // cyclic shift is below 4096, so their sum is a concatenation.
  wire gclk_set;

  tbtx_clock_gate u_cg_set (
    .clk     (clk),
    .en      (go | rst),
    .test_en (scan_en),
    .gclk    (gclk_set)
  );

  wire [2:0] stream1_index = act_i0 + 3'd1;

  reg [15:0] delay_stf0;
  reg [15:0] delay_stf1;
  reg [15:0] delay_sym0;
  reg [15:0] delay_sym1;
  reg [15:0] scale0;
  reg [15:0] scale1;

  always @(posedge gclk_set) begin
    delay_stf0 <= {4'h0, shift_of(act_i0)} - act_toff;
    delay_stf1 <= {4'h0, shift_of(stream1_index)} - act_toff;
    delay_sym0 <= {guard_of(act_gi), shift_of(act_i0)} - act_toff;
    delay_sym1 <= {guard_of(act_gi), shift_of(stream1_index)} - act_toff;
    scale0 <= act_pow0;
    scale1 <= act_pow1;
  end

  // lanes
  wire [1:0]  lane_valid;
  wire [1:0]  lane_last;
  wire [63:0] lane_data;
  wire [1:0]  fifo_write;

  genvar lane;
  generate
    if (LANES == 2) begin : g_two
      for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
        tbtx_precorr_lane #(
          .SHARED (0)
        ) u_lane (
          .clk        (clk),
          .tag_clk    (gclk_unit),
          .rst        (rst),
          .scan_en    (scan_en),
          .in_valid   (tr_valid & (tr_stream == lane)),
          .in_stream  (lane == 1),
          .in_kind    (tr_kind),
          .in_k       (tr_k),
          .in_null    (tr_null),
          .in_last    (tr_last),
          .in_value   (tr_value),
          .in_pphase  (tr_pphase),
          .delay_stf0 (delay_stf0),
          .delay_stf1 (delay_stf1),
          .delay_sym0 (delay_sym0),
          .delay_sym1 (delay_sym1),
          .scale0     (scale0),
          .scale1     (scale1),
          .out_valid  (lane_valid[lane]),
          .out_stream (),
          .out_last   (lane_last[lane]),
          .out_data   (lane_data[32*lane +: 32]),
          .busy       (lane_busy[lane])
        );

        assign fifo_write[lane] = lane_valid[lane];
      end
    end else begin : g_one
      wire lane_stream;

      tbtx_precorr_lane #(
        .SHARED (1)
      ) u_lane (
        .clk        (clk),
        .tag_clk    (gclk_unit),
        .rst        (rst),
        .scan_en    (scan_en),
        .in_valid   (tr_valid),
        .in_stream  (tr_stream),
        .in_kind    (tr_kind),
        .in_k       (tr_k),
        .in_null    (tr_null),
        .in_last    (tr_last),
        .in_value   (tr_value),
        .in_pphase  (tr_pphase),
        .delay_stf0 (delay_stf0),
        .delay_stf1 (delay_stf1),
        .delay_sym0 (delay_sym0),
        .delay_sym1 (delay_sym1),
        .scale0     (scale0),
        .scale1     (scale1),
        .out_valid  (lane_valid[0]),
        .out_stream (lane_stream),
        .out_last   (lane_last[0]),
        .out_data   (lane_data[31:0]),
        .busy       (lane_busy[0])
      );

      assign lane_valid[1] = 1'b0;
      assign lane_last[1] = 1'b0;
      assign lane_data[63:32] = 32'd0;
      assign lane_busy[1] = 1'b0;
      assign fifo_write[0] = lane_valid[0] & ~lane_stream;
      assign fifo_write[1] = lane_valid[0] & lane_stream;
    end
  endgenerate

  // output fifos and the tone link
  // The ready pin loads only the offer register, its skid entry and its own
  // port register. The pop is formed from the registered ready and offer,
  // so it comes in the cycle after the transfer as before.
  genvar stream;
  generate
    for (stream = 0; stream < 2; stream = stream + 1) begin : g_link
      localparam SOURCE = (LANES == 2) ? stream : 0;

      wire [32:0] head;
      wire        ready = ifft_tone_ready[stream];
      reg         valid;
      reg         last;
      reg  [31:0] data;
      reg         held;
      reg  [32:0] held_tone;
      reg         offered;
      reg         ready_port;

      wire push = fifo_filled[stream] & ~held;
      wire free = ~valid | ready;

      tbtx_fifo_tone u_fifo (
        .clk        (clk),
        .tag_clk    (gclk_unit),
        .rst        (rst),
        .scan_en    (scan_en),
        .write      (fifo_write[stream]),
        .write_data ({lane_last[SOURCE], lane_data[32*SOURCE +: 32]}),
        .read       (push),
        .read_data  (head),
        .filled     (fifo_filled[stream])
      );

      always @(posedge gclk_unit) begin
        if (rst) begin
          valid <= 1'b0;
          last <= 1'b0;
          held <= 1'b0;
          offered <= 1'b0;
        end else begin
          offered <= valid;
          if (free) begin
            valid <= held | push;
            held <= 1'b0;
            if (held)
              last <= held_tone[32];
            else if (push)
              last <= head[32];
          end else if (push) begin
            held <= 1'b1;
          end
        end
      end

      always @(posedge gclk_unit) begin
        ready_port <= ready;
      end

      always @(posedge gclk_unit) begin
        if (free & held)
          data <= held_tone[31:0];
        else if (free & push)
          data <= head[31:0];
        if (~free & push)
          held_tone <= head;
      end

      assign offer_valid[stream] = valid;
      assign tone_pop[stream] = offered & ready_port;
      assign ifft_tone_valid[stream] = valid;
      assign ifft_tone_last[stream] = last;
      assign ifft_tone_data[32*stream +: 32] = data;
    end
  endgenerate

endmodule

module tbtx_seq (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire [1:0]  ifft_smp_valid,
  output wire [1:0]  ifft_smp_ready,
  input  wire [63:0] ifft_smp_data,
  input  wire        link_hold,
  input  wire        go,
  input  wire        act_two,
  input  wire        act_ltf4x,
  input  wire [3:0]  act_nltf,
  input  wire [1:0]  act_gi,
  input  wire [11:0] act_nsym,
  output reg         sq_valid,
  output reg         sq_stream,
  output reg         sq_first,
  output reg         sq_last,
  output reg  [31:0] sq_data
);

  reg       waiting;
  reg       running;
  reg [6:0] frame;

  // streams
  wire [1:0]  accept;
  wire [1:0]  emit;
  wire [63:0] emit_data;
  wire [1:0]  emit_first;
  wire [1:0]  emit_final;
  wire [1:0]  done;

  // slots at frame cycles 0 and 4 for stream 0, 1 and 5 for stream 1
  // Frame cycle 0 of a PPDU is the cycle in which the first stream-0
  // transfer shows in the skid buffer's port flops, so the pacer start comes
  // from flops and not from the valid pin.
  wire       start = waiting & accept[0];
  wire [1:0] slot = {running & (frame[1] | frame[5]), start | (running & (frame[0] | frame[4]))};

  genvar stream;
  generate
    for (stream = 0; stream < 2; stream = stream + 1) begin : g_stream
      tbtx_seq_stream u_stream (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .smp_valid (ifft_smp_valid[stream]),
        .smp_ready (ifft_smp_ready[stream]),
        .smp_data  (ifft_smp_data[32*stream+31:32*stream]),
        .link_hold (link_hold),
        .go        (go),
        .used      (stream == 0 ? 1'b1 : act_two),
        .act_ltf4x (act_ltf4x),
        .act_nltf  (act_nltf),
        .act_gi    (act_gi),
        .act_nsym  (act_nsym),
        .slot      (slot[stream]),
        .accept    (accept[stream]),
        .emit      (emit[stream]),
        .emit_data (emit_data[32*stream+31:32*stream]),
        .emit_first(emit_first[stream]),
        .emit_final(emit_final[stream]),
        .done      (done[stream])
      );
    end
  endgenerate

  // the last sample of the PPDU is the final one of the stream that finishes second
  wire last = (emit_final[0] & done[1]) | (emit_final[1] & done[0]);

  // pacer and forward register
  wire gclk_control;
  wire gclk_data;

  tbtx_clock_gate u_cg_control (
    .clk    (clk),
    .en     (go | waiting | running | sq_valid | rst),
    .test_en(scan_en),
    .gclk   (gclk_control)
  );

  tbtx_clock_gate u_cg_data (
    .clk    (clk),
    .en     ((|emit) | rst),
    .test_en(scan_en),
    .gclk   (gclk_data)
  );

  always @(posedge gclk_control) begin
    if (rst) begin
      waiting <= 1'b0;
      running <= 1'b0;
      frame <= 7'd0;
      sq_valid <= 1'b0;
      sq_stream <= 1'b0;
      sq_first <= 1'b0;
      sq_last <= 1'b0;
    end else begin
      sq_valid <= |emit;
      sq_stream <= emit[1];
      sq_first <= |emit_first;
      sq_last <= last;

      if (go) begin
        waiting <= 1'b1;
        running <= 1'b0;
      end else if (start) begin
        waiting <= 1'b0;
        running <= 1'b1;
        frame <= 7'b0000010;
      end else if (running) begin
        running <= ~last;
        frame <= {frame[5:0], frame[6]};
      end
    end
  end

  always @(posedge gclk_data) begin
    sq_data <= emit[1] ? emit_data[63:32] : emit_data[31:0];
  end

endmodule

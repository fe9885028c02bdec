module tbtx_seq_stream (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        smp_valid,
  output wire        smp_ready,
  input  wire [31:0] smp_data,
  input  wire        link_hold,
  input  wire        go,
  input  wire        used,
  input  wire        act_ltf4x,
  input  wire [3:0]  act_nltf,
  input  wire [1:0]  act_gi,
  input  wire [11:0] act_nsym,
  input  wire        slot,
  output wire        accept,
  output wire        emit,
  output wire [31:0] emit_data,
  output wire        emit_first,
  output wire        emit_final,
  output reg         done
);

  localparam KIND_STF = 2'd0;
  localparam KIND_LTF = 2'd1;
  localparam KIND_DATA = 2'd2;

  reg        active;
  reg        replay;
  reg [1:0]  kind;
  reg [11:0] block;
  reg [11:0] index;
  reg [10:0] repeat_index;
  reg        request_valid;
  reg        request_write;
  reg        request_bank;
  reg [7:0]  request_row;
  reg [1:0]  read_done;

  // skid buffer at the port
  wire        allow;
  wire        buffered;
  wire [31:0] pop_sample;
  wire        pop;
  wire        taken;

  tbtx_skid #(
    .WIDTH (32)
  ) u_skid (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .on          (go | active),
    .in_valid    (smp_valid),
    .in_ready    (smp_ready),
    .in_data     (smp_data),
    .allow       (allow),
    .out_valid   (buffered),
    .out_data    (pop_sample),
    .out_pop     (pop),
    .taken       (taken),
    .ready_state ()
  );

  assign accept = taken;

  // block sizes
  wire [11:0] forward_last = (kind == KIND_STF) ? 12'd511 : (kind == KIND_LTF && !act_ltf4x) ? 12'd2047 : 12'd4095;
  wire [10:0] guard_last = (act_gi == 2'd0) ? 11'd255 : (act_gi == 2'd1) ? 11'd511 : 11'd1023;
  wire [10:0] replay_last = (kind == KIND_STF) ? 11'd2047 : guard_last;
  wire        capture = (kind == KIND_STF) || (index[11:10] == 2'b00 && index[9:0] <= guard_last[9:0]);

  // slot actions
  wire slot_forward = slot & active & ~replay & buffered;
  wire slot_replay = slot & active & replay;
  wire forward_end = slot_forward & (index == forward_last);
  wire replay_end = slot_replay & (repeat_index == replay_last);
  wire [11:0] block_next = block + 12'd1;
  wire ltf_end = (kind == KIND_LTF) & (block_next[3:0] == act_nltf);
  wire data_end = (kind == KIND_DATA) & (block_next == act_nsym);
  assign pop = slot_forward;

  // replayed samples come from the word that the previous read brought in
  reg  [63:0] bank_word0;
  reg  [63:0] bank_word1;
  wire [9:0]  replay_position = (kind == KIND_STF) ? {1'b0, repeat_index[8:0]} : repeat_index[9:0];
  wire [63:0] replay_word = replay_position[9] ? bank_word1 : bank_word0;
  wire [31:0] replay_sample = replay_position[0] ? replay_word[63:32] : replay_word[31:0];
  wire [10:0] repeat_next = repeat_index + 11'd1;

  assign emit = slot_forward | slot_replay;
  assign emit_data = replay ? replay_sample : pop_sample;
  assign emit_first = slot_forward & (kind == KIND_STF) & (index == 12'd0);
  assign emit_final = replay_end & data_end;

  // buffer requests, at most one a slot
  // word 0 is fetched at the third sample and held, because the STF writes
  // its last word in the slot just before its replay begins
  wire capture_low = slot_forward & capture & ~index[0];
  wire capture_high = slot_forward & capture & index[0];
  wire prefetch = slot_forward & (index == 12'd2);
  wire replay_read = slot_replay & replay_position[0] & ~replay_end;

  // next state
  wire       active_next = go ? used : active & ~emit_final;
  wire       replay_next = ~go & (replay ? ~replay_end : forward_end);

  assign allow = active_next & ~replay_next & ~link_hold;

  // control registers
  wire gclk_control;

  tbtx_clock_gate u_cg_control (
    .clk    (clk),
    .en     (go | active | request_valid | (|read_done) | rst),
    .test_en(scan_en),
    .gclk   (gclk_control)
  );

  always @(posedge gclk_control) begin
    if (rst) begin
      active <= 1'b0;
      done <= 1'b0;
      replay <= 1'b0;
      kind <= KIND_STF;
      block <= 12'd0;
      index <= 12'd0;
      repeat_index <= 11'd0;
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_bank <= 1'b0;
      request_row <= 8'd0;
      read_done <= 2'b00;
    end else begin
      active <= active_next;
      replay <= replay_next;
      read_done[0] <= request_valid & ~request_write & ~request_bank;
      read_done[1] <= request_valid & ~request_write & request_bank;

      if (go) begin
        done <= ~used;
        kind <= KIND_STF;
        block <= 12'd0;
        index <= 12'd0;
        repeat_index <= 11'd0;
      end else begin
        if (emit_final)
          done <= 1'b1;

        if (slot_forward) begin
          if (forward_end)
            index <= 12'd0;
          else
            index <= index + 12'd1;
        end

        if (forward_end)
          repeat_index <= 11'd0;
        else if (slot_replay)
          repeat_index <= repeat_next;

        if (replay_end) begin
          if (kind == KIND_STF) begin
            kind <= KIND_LTF;
            block <= 12'd0;
          end else if (ltf_end) begin
            kind <= KIND_DATA;
            block <= 12'd0;
          end else begin
            block <= block_next;
          end
        end
      end

      request_valid <= ~go & (capture_high | prefetch | replay_read);
      if (capture_high) begin
        request_write <= 1'b1;
        request_bank <= index[9];
        request_row <= index[8:1];
      end else if (prefetch) begin
        request_write <= 1'b0;
        request_bank <= 1'b0;
        request_row <= 8'd0;
      end else if (replay_read) begin
        request_write <= 1'b0;
        request_bank <= (kind != KIND_STF) & repeat_next[9];
        request_row <= repeat_next[8:1];
      end
    end
  end

  // capture word, even sample low and odd sample high
  reg [31:0] write_low;
  reg [31:0] write_high;
  wire gclk_write_low;
  wire gclk_write_high;

  tbtx_clock_gate u_cg_write_low (
    .clk    (clk),
    .en     (capture_low | rst),
    .test_en(scan_en),
    .gclk   (gclk_write_low)
  );

  tbtx_clock_gate u_cg_write_high (
    .clk    (clk),
    .en     (capture_high | rst),
    .test_en(scan_en),
    .gclk   (gclk_write_high)
  );

  always @(posedge gclk_write_low) begin
    write_low <= pop_sample;
  end

  always @(posedge gclk_write_high) begin
    write_high <= pop_sample;
  end

  // guard buffers, samples 0 to 511 and 512 to 1023
  wire [63:0] bank_rdata0;
  wire [63:0] bank_rdata1;

  tbtx_sram_256x64 u_buffer0 (
    .clk  (clk),
    .ce   (request_valid & ~request_bank),
    .we   (request_write),
    .addr (request_row),
    .wdata({write_high, write_low}),
    .rdata(bank_rdata0)
  );

  tbtx_sram_256x64 u_buffer1 (
    .clk  (clk),
    .ce   (request_valid & request_bank),
    .we   (request_write),
    .addr (request_row),
    .wdata({write_high, write_low}),
    .rdata(bank_rdata1)
  );

  // buffer output registers
  wire gclk_bank0;
  wire gclk_bank1;

  tbtx_clock_gate u_cg_bank0 (
    .clk    (clk),
    .en     (read_done[0] | rst),
    .test_en(scan_en),
    .gclk   (gclk_bank0)
  );

  tbtx_clock_gate u_cg_bank1 (
    .clk    (clk),
    .en     (read_done[1] | rst),
    .test_en(scan_en),
    .gclk   (gclk_bank1)
  );

  always @(posedge gclk_bank0) begin
    bank_word0 <= bank_rdata0;
  end

  always @(posedge gclk_bank1) begin
    bank_word1 <= bank_rdata1;
  end

endmodule

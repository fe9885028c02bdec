module tbtx_rot_lane (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire        in_stream,
  input  wire        in_first,
  input  wire        in_last,
  input  wire [31:0] in_data,
  input  wire [10:0] in_phase,
  input  wire        tbl_we,
  input  wire [7:0]  tbl_wrow,
  input  wire [63:0] tbl_wdata,
  output wire        out_valid,
  output wire        out_stream,
  output wire        out_first,
  output wire        out_last,
  output wire [31:0] out_data
);

  reg addr_valid;
  reg read_valid;
  reg table_valid;
  reg part_valid;
  reg slice_valid;
  reg half_valid;
  reg full_valid;
  reg round_valid;

  // stage valids
  wire busy = in_valid | addr_valid | read_valid | table_valid | part_valid | slice_valid | half_valid | full_valid | round_valid;
  wire gclk_valid;

  tbtx_clock_gate u_cg_valid (
    .clk    (clk),
    .en     (busy | rst),
    .test_en(scan_en),
    .gclk   (gclk_valid)
  );

  always @(posedge gclk_valid) begin
    if (rst) begin
      addr_valid <= 1'b0;
      read_valid <= 1'b0;
      table_valid <= 1'b0;
      part_valid <= 1'b0;
      slice_valid <= 1'b0;
      half_valid <= 1'b0;
      full_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      addr_valid <= in_valid;
      read_valid <= addr_valid;
      table_valid <= read_valid;
      part_valid <= table_valid;
      slice_valid <= part_valid;
      half_valid <= slice_valid;
      full_valid <= half_valid;
      round_valid <= full_valid;
    end
  end

  // stage clock gates
  wire gclk_addr;
  wire gclk_read;
  wire gclk_table;
  wire gclk_part;
  wire gclk_slice;
  wire gclk_half;
  wire gclk_full;
  wire gclk_round;

  tbtx_clock_gate u_cg_addr (
    .clk    (clk),
    .en     (in_valid | rst),
    .test_en(scan_en),
    .gclk   (gclk_addr)
  );

  tbtx_clock_gate u_cg_read (
    .clk    (clk),
    .en     (addr_valid | rst),
    .test_en(scan_en),
    .gclk   (gclk_read)
  );

  tbtx_clock_gate u_cg_table (
    .clk    (clk),
    .en     (read_valid | rst),
    .test_en(scan_en),
    .gclk   (gclk_table)
  );

  tbtx_clock_gate u_cg_part (
    .clk    (clk),
    .en     (table_valid | rst),
    .test_en(scan_en),
    .gclk   (gclk_part)
  );

  tbtx_clock_gate u_cg_slice (
    .clk    (clk),
    .en     (part_valid | rst),
    .test_en(scan_en),
    .gclk   (gclk_slice)
  );

  tbtx_clock_gate u_cg_half (
    .clk    (clk),
    .en     (slice_valid | rst),
    .test_en(scan_en),
    .gclk   (gclk_half)
  );

  tbtx_clock_gate u_cg_full (
    .clk    (clk),
    .en     (half_valid | rst),
    .test_en(scan_en),
    .gclk   (gclk_full)
  );

  tbtx_clock_gate u_cg_round (
    .clk    (clk),
    .en     (full_valid | rst),
    .test_en(scan_en),
    .gclk   (gclk_round)
  );

  // table address
  reg [2:0]  addr_tag;
  reg [31:0] addr_sample;
  reg [10:0] addr_phase;

  always @(posedge gclk_addr) begin
    addr_tag <= {in_stream, in_first, in_last};
    addr_sample <= in_data;
    addr_phase <= in_phase;
  end

  // sine table read
  wire [63:0] table_rdata;

  tbtx_sram_256x64 u_sine (
    .clk  (clk),
    .ce   (addr_valid | tbl_we),
    .we   (tbl_we),
    .addr (tbl_we ? tbl_wrow : addr_phase[8:1]),
    .wdata(tbl_wdata),
    .rdata(table_rdata)
  );

  reg [2:0]  read_tag;
  reg [31:0] read_sample;
  reg [1:0]  read_quadrant;
  reg        read_pair;

  always @(posedge gclk_read) begin
    read_tag <= addr_tag;
    read_sample <= addr_sample;
    read_quadrant <= addr_phase[10:9];
    read_pair <= addr_phase[0];
  end

  // table output register, with the sample multiples for the multiply
  // The pair select is held in both polarities, so that each copy drives
  // only the cosine or only the sine half.
  wire signed [15:0] read_i = read_sample[31:16];
  wire signed [15:0] read_q = read_sample[15:0];

  reg [2:0]         table_tag;
  reg [31:0]        table_sample;
  reg signed [17:0] table_triple_i;
  reg signed [17:0] table_triple_q;
  reg signed [16:0] table_negated_i;
  reg signed [16:0] table_negated_q;
  reg [1:0]         table_quadrant;
  reg               table_pair;
  reg               table_even;
  reg [63:0]        table_word;

  always @(posedge gclk_table) begin
    table_tag <= read_tag;
    table_sample <= read_sample;
    table_triple_i <= read_i + (read_i <<< 1);
    table_triple_q <= read_q + (read_q <<< 1);
    table_negated_i <= -read_i;
    table_negated_q <= -read_q;
    table_quadrant <= read_quadrant;
    table_pair <= read_pair;
    table_even <= ~read_pair;
    table_word <= table_rdata;
  end

  // partial products on 4-bit slices of the raw entry
  // The quadrant's swap and negation are applied after rounding instead of
  // here, which is exact because rounding is symmetric about zero. That keeps
  // the operand select off the multiplier inputs.
  wire [15:0] entry_cos = table_pair ? table_word[63:48] : table_word[31:16];
  wire [15:0] entry_sin = table_even ? table_word[15:0] : table_word[47:32];
  wire [15:0] sample_i = table_sample[31:16];
  wire [15:0] sample_q = table_sample[15:0];

  // sample times one radix-4 digit of the entry, the top digit signed
  function signed [17:0] multiple;
    input [1:0]  digit;
    input        top;
    input [15:0] sample;
    input [17:0] triple;
    input [16:0] negated;
    begin
      case ({top, digit})
        3'b001, 3'b101: multiple = {{2{sample[15]}}, sample};
        3'b010: multiple = {sample[15], sample, 1'b0};
        3'b011: multiple = triple;
        3'b110: multiple = {negated, 1'b0};
        3'b111: multiple = {negated[16], negated};
        default: multiple = 18'd0;
      endcase
    end
  endfunction

  reg [2:0]         part_tag;
  reg [1:0]         part_quadrant;
  reg signed [19:0] part_ic [0:3];
  reg signed [19:0] part_qs [0:3];
  reg signed [19:0] part_is [0:3];
  reg signed [19:0] part_qc [0:3];

  integer slice;

  always @(posedge gclk_part) begin
    part_tag <= table_tag;
    part_quadrant <= table_quadrant;
    for (slice = 0; slice < 4; slice = slice + 1) begin
      part_ic[slice] <= multiple(entry_cos[4*slice +: 2], 1'b0, sample_i, table_triple_i, table_negated_i)
                        + (multiple(entry_cos[4*slice+2 +: 2], slice == 3, sample_i, table_triple_i, table_negated_i) <<< 2);
      part_qs[slice] <= multiple(entry_sin[4*slice +: 2], 1'b0, sample_q, table_triple_q, table_negated_q)
                        + (multiple(entry_sin[4*slice+2 +: 2], slice == 3, sample_q, table_triple_q, table_negated_q) <<< 2);
      part_is[slice] <= multiple(entry_sin[4*slice +: 2], 1'b0, sample_i, table_triple_i, table_negated_i)
                        + (multiple(entry_sin[4*slice+2 +: 2], slice == 3, sample_i, table_triple_i, table_negated_i) <<< 2);
      part_qc[slice] <= multiple(entry_cos[4*slice +: 2], 1'b0, sample_q, table_triple_q, table_negated_q)
                        + (multiple(entry_cos[4*slice+2 +: 2], slice == 3, sample_q, table_triple_q, table_negated_q) <<< 2);
    end
  end

  // slice sums, swapped for odd quadrants
  reg [2:0]         slice_tag;
  reg               slice_negate_i;
  reg               slice_negate_q;
  reg signed [20:0] slice_i [0:3];
  reg signed [20:0] slice_q [0:3];

  always @(posedge gclk_slice) begin
    slice_tag <= part_tag;
    slice_negate_i <= part_quadrant[1] ^ part_quadrant[0];
    slice_negate_q <= part_quadrant[1];
    for (slice = 0; slice < 4; slice = slice + 1) begin
      if (part_quadrant[0]) begin
        slice_i[slice] <= part_is[slice] + part_qc[slice];
        slice_q[slice] <= part_ic[slice] - part_qs[slice];
      end else begin
        slice_i[slice] <= part_ic[slice] - part_qs[slice];
        slice_q[slice] <= part_is[slice] + part_qc[slice];
      end
    end
  end

  // byte sums
  reg [2:0]         half_tag;
  reg               half_negate_i;
  reg               half_negate_q;
  reg signed [25:0] half_i_low;
  reg signed [25:0] half_i_high;
  reg signed [25:0] half_q_low;
  reg signed [25:0] half_q_high;

  always @(posedge gclk_half) begin
    half_tag <= slice_tag;
    half_negate_i <= slice_negate_i;
    half_negate_q <= slice_negate_q;
    half_i_low <= slice_i[0] + (slice_i[1] <<< 4);
    half_i_high <= slice_i[2] + (slice_i[3] <<< 4);
    half_q_low <= slice_q[0] + (slice_q[1] <<< 4);
    half_q_high <= slice_q[2] + (slice_q[3] <<< 4);
  end

  // full products
  reg [2:0]         full_tag;
  reg               full_negate_i;
  reg               full_negate_q;
  reg signed [32:0] full_i;
  reg signed [32:0] full_q;

  always @(posedge gclk_full) begin
    full_tag <= half_tag;
    full_negate_i <= half_negate_i;
    full_negate_q <= half_negate_q;
    full_i <= half_i_low + (half_i_high <<< 8);
    full_q <= half_q_low + (half_q_high <<< 8);
  end

  // round, negate and saturate
  // rnd(-p) is formed as (~p + 2^14 + sign(p)) >>> 15, so the negation costs
  // an inversion and a different bias rather than a second carry chain.
  function [15:0] round_saturate;
    input [32:0] value;
    input        negate;
    reg   [32:0] operand;
    reg   [32:0] bias;
    reg   [32:0] biased;
    begin
      operand = negate ? ~value : value;
      if (negate)
        bias = value[32] ? 33'd16385 : 33'd16384;
      else
        bias = value[32] ? 33'd16383 : 33'd16384;
      biased = operand + bias;
      if (biased[32:30] == 3'b000 || biased[32:30] == 3'b111)
        round_saturate = biased[30:15];
      else if (biased[32])
        round_saturate = 16'h8000;
      else
        round_saturate = 16'h7fff;
    end
  endfunction

  reg [2:0]  round_tag;
  reg [31:0] round_data;

  always @(posedge gclk_round) begin
    round_tag <= full_tag;
    round_data <= {round_saturate(full_i, full_negate_i), round_saturate(full_q, full_negate_q)};
  end

  assign out_valid = round_valid;
  assign out_stream = round_tag[2];
  assign out_first = round_tag[1];
  assign out_last = round_tag[0];
  assign out_data = round_data;

endmodule

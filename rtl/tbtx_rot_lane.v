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
  reg fold_valid;
  reg mul1_valid;
  reg mul2_valid;
  reg mul3_valid;
  reg round_valid;

  // stage valids
  wire busy = in_valid | addr_valid | read_valid | table_valid | fold_valid | mul1_valid | mul2_valid | mul3_valid | round_valid;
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
      fold_valid <= 1'b0;
      mul1_valid <= 1'b0;
      mul2_valid <= 1'b0;
      mul3_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      addr_valid <= in_valid;
      read_valid <= addr_valid;
      table_valid <= read_valid;
      fold_valid <= table_valid;
      mul1_valid <= fold_valid;
      mul2_valid <= mul1_valid;
      mul3_valid <= mul2_valid;
      round_valid <= mul3_valid;
    end
  end

  // stage clock gates
  wire gclk_addr;
  wire gclk_read;
  wire gclk_table;
  wire gclk_fold;
  wire gclk_mul1;
  wire gclk_mul2;
  wire gclk_mul3;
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

  tbtx_clock_gate u_cg_fold (
    .clk    (clk),
    .en     (table_valid | rst),
    .test_en(scan_en),
    .gclk   (gclk_fold)
  );

  tbtx_clock_gate u_cg_mul1 (
    .clk    (clk),
    .en     (fold_valid | rst),
    .test_en(scan_en),
    .gclk   (gclk_mul1)
  );

  tbtx_clock_gate u_cg_mul2 (
    .clk    (clk),
    .en     (mul1_valid | rst),
    .test_en(scan_en),
    .gclk   (gclk_mul2)
  );

  tbtx_clock_gate u_cg_mul3 (
    .clk    (clk),
    .en     (mul2_valid | rst),
    .test_en(scan_en),
    .gclk   (gclk_mul3)
  );

  tbtx_clock_gate u_cg_round (
    .clk    (clk),
    .en     (mul3_valid | rst),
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

  // table output register
  reg [2:0]  table_tag;
  reg [31:0] table_sample;
  reg [1:0]  table_quadrant;
  reg        table_pair;
  reg [63:0] table_word;

  always @(posedge gclk_table) begin
    table_tag <= read_tag;
    table_sample <= read_sample;
    table_quadrant <= read_quadrant;
    table_pair <= read_pair;
    table_word <= table_rdata;
  end

  // quadrant fold
  wire [31:0]        pair_word = table_pair ? table_word[63:32] : table_word[31:0];
  wire signed [16:0] cos_entry = {pair_word[31], pair_word[31:16]};
  wire signed [16:0] sin_entry = {pair_word[15], pair_word[15:0]};
  wire signed [16:0] cos_negated = -cos_entry;
  wire signed [16:0] sin_negated = -sin_entry;

  reg [2:0]         fold_tag;
  reg signed [15:0] fold_i;
  reg signed [15:0] fold_q;
  reg signed [16:0] fold_cos;
  reg signed [16:0] fold_sin;

  always @(posedge gclk_fold) begin
    fold_tag <= table_tag;
    fold_i <= table_sample[31:16];
    fold_q <= table_sample[15:0];
    case (table_quadrant)
      2'd0: begin
        fold_cos <= cos_entry;
        fold_sin <= sin_entry;
      end
      2'd1: begin
        fold_cos <= sin_negated;
        fold_sin <= cos_entry;
      end
      2'd2: begin
        fold_cos <= cos_negated;
        fold_sin <= sin_negated;
      end
      default: begin
        fold_cos <= sin_entry;
        fold_sin <= cos_negated;
      end
    endcase
  end

  // multiply, partial products
  // each 17-bit factor is split at bit 8 so that a stage holds only 16 x 9 products
  wire signed [8:0] cos_low = {1'b0, fold_cos[7:0]};
  wire signed [8:0] cos_high = fold_cos[16:8];
  wire signed [8:0] sin_low = {1'b0, fold_sin[7:0]};
  wire signed [8:0] sin_high = fold_sin[16:8];

  reg [2:0]         mul1_tag;
  reg signed [23:0] mul1_ic_low;
  reg signed [23:0] mul1_ic_high;
  reg signed [23:0] mul1_qs_low;
  reg signed [23:0] mul1_qs_high;
  reg signed [23:0] mul1_is_low;
  reg signed [23:0] mul1_is_high;
  reg signed [23:0] mul1_qc_low;
  reg signed [23:0] mul1_qc_high;

  always @(posedge gclk_mul1) begin
    mul1_tag <= fold_tag;
    mul1_ic_low <= fold_i * cos_low;
    mul1_ic_high <= fold_i * cos_high;
    mul1_qs_low <= fold_q * sin_low;
    mul1_qs_high <= fold_q * sin_high;
    mul1_is_low <= fold_i * sin_low;
    mul1_is_high <= fold_i * sin_high;
    mul1_qc_low <= fold_q * cos_low;
    mul1_qc_high <= fold_q * cos_high;
  end

  // multiply, real and imaginary halves
  reg [2:0]         mul2_tag;
  reg signed [24:0] mul2_real_low;
  reg signed [24:0] mul2_real_high;
  reg signed [24:0] mul2_imag_low;
  reg signed [24:0] mul2_imag_high;

  always @(posedge gclk_mul2) begin
    mul2_tag <= mul1_tag;
    mul2_real_low <= mul1_ic_low - mul1_qs_low;
    mul2_real_high <= mul1_ic_high - mul1_qs_high;
    mul2_imag_low <= mul1_is_low + mul1_qc_low;
    mul2_imag_high <= mul1_is_high + mul1_qc_high;
  end

  // multiply, final sums
  reg [2:0]         mul3_tag;
  reg signed [32:0] mul3_real;
  reg signed [32:0] mul3_imag;

  always @(posedge gclk_mul3) begin
    mul3_tag <= mul2_tag;
    mul3_real <= (mul2_real_high <<< 8) + {{8{mul2_real_low[24]}}, mul2_real_low};
    mul3_imag <= (mul2_imag_high <<< 8) + {{8{mul2_imag_low[24]}}, mul2_imag_low};
  end

  // round and saturate
  function [15:0] round_saturate;
    input [32:0] value;
    reg   [32:0] biased;
    begin
      biased = value + (value[32] ? 33'd16383 : 33'd16384);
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
    round_tag <= mul3_tag;
    round_data <= {round_saturate(mul3_real), round_saturate(mul3_imag)};
  end

  assign out_valid = round_valid;
  assign out_stream = round_tag[2];
  assign out_first = round_tag[1];
  assign out_last = round_tag[0];
  assign out_data = round_data;

endmodule

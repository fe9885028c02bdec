module tbtx_train (
    input             clk,
    input             rst,
    input             scan_en,
    input             tm_valid,
    input             tm_stream,
    input      [1:0]  tm_kind,
    input      [2:0]  tm_ltf_n,
    input      [11:0] tm_j,
    input      [11:0] tm_k,
    input      [1:0]  tm_class,
    input             tm_last,
    input      [31:0] tm_value,
    input             act_ltf4x,
    input      [3:0]  act_nltf,
    input      [2:0]  act_i0,
    input             tbl_we_train,
    input      [7:0]  tbl_wrow,
    input      [31:0] tbl_wdata,
    output reg        tr_valid,
    output reg        tr_stream,
    output reg [1:0]  tr_kind,
    output reg [11:0] tr_k,
    output reg        tr_null,
    output reg        tr_last,
    output reg [31:0] tr_value,
    output reg [2:0]  tr_pphase
);

    localparam KIND_STF = 2'd0;
    localparam KIND_LTF = 2'd1;
    localparam KIND_DATA = 2'd2;
    localparam CLASS_NULL = 2'd0;
    localparam CLASS_PILOT = 2'd2;

    localparam [31:0] LTF_PLUS = {16'd8192, 16'd0};
    localparam [31:0] LTF_MINUS = {-16'sd8192, 16'd0};
    localparam [31:0] STF_PLUS = {16'd5793, 16'd5793};
    localparam [31:0] STF_MINUS = {-16'sd5793, -16'sd5793};

    // P4 holds -1 where the column follows the row, cyclically
    function p4_negative;
        input [1:0] row;
        input [1:0] column;
        begin
            p4_negative = column == (row + 2'd1);
        end
    endfunction

    // P6 entry w^(rc), w = exp(-j 2 pi / 6), negated in columns 1 and 5
    function [2:0] p6_phase;
        input [2:0] row;
        input [2:0] column;
        reg [5:0] product;
        reg [5:0] remainder;
        reg [2:0] turn;
        begin
            product = row * column;
            remainder = product % 6'd6;
            turn = remainder[2:0];
            if (turn != 3'd0) begin
                turn = 3'd6 - turn;
            end
            if ((column == 3'd1) | (column == 3'd5)) begin
                turn = (turn >= 3'd3) ? turn - 3'd3 : turn + 3'd3;
            end
            p6_phase = turn;
        end
    endfunction

    // entry of P as sixths of a turn, rows beyond the matrix give 0
    function [2:0] p_phase;
        input [3:0] nltf;
        input [3:0] row;
        input [2:0] column;
        begin
            if ((row >= nltf) | (nltf <= 4'd1)) begin
                p_phase = 3'd0;
            end else if (nltf == 4'd2) begin
                p_phase = ((row == 4'd0) & (column == 3'd1)) ? 3'd3 : 3'd0;
            end else if (nltf <= 4'd4) begin
                p_phase = p4_negative(row[1:0], column[1:0]) ? 3'd3 : 3'd0;
            end else if (nltf <= 4'd6) begin
                p_phase = p6_phase(row[2:0], column);
            end else begin
                p_phase = (p4_negative(row[1:0], column[1:0]) ^ (row[2] & column[2])) ? 3'd3 : 3'd0;
            end
        end
    endfunction

    reg         t1_valid;
    reg         t1_stream;
    reg  [1:0]  t1_kind;
    reg  [2:0]  t1_ltf_n;
    reg  [11:0] t1_k;
    reg  [4:0]  t1_bit;
    reg         t1_null;
    reg         t1_pilot;
    reg         t1_last;
    reg  [31:0] t1_value;

    reg         t2_valid;
    reg         t2_stream;
    reg  [1:0]  t2_kind;
    reg  [11:0] t2_k;
    reg  [4:0]  t2_bit;
    reg         t2_null;
    reg         t2_last;
    reg  [31:0] t2_value;
    reg  [2:0]  t2_pphase;
    reg  [31:0] t2_word;

    wire gclk_unit;
    wire gclk_t1;
    wire gclk_t2;
    wire gclk_out;
    wire [31:0] table_data;

    wire unit_en = tm_valid | t1_valid | t2_valid | tr_valid;

    tbtx_clock_gate u_cg_unit (
        .clk     (clk),
        .en      (unit_en | rst),
        .test_en (scan_en),
        .gclk    (gclk_unit)
    );

    always @(posedge gclk_unit) begin
        if (rst) begin
            t1_valid <= 1'b0;
            t2_valid <= 1'b0;
            tr_valid <= 1'b0;
        end else begin
            t1_valid <= tm_valid;
            t2_valid <= t1_valid;
            tr_valid <= t2_valid;
        end
    end

    // table read for training tones that are not null
    wire tm_null = tm_class == CLASS_NULL;
    wire table_read = tm_valid & (tm_kind != KIND_DATA) & ~tm_null;

    wire [7:0] row_stf = {3'b110, ~tm_j[8], tm_j[7:4]};
    wire [7:0] row_ltf4x = {1'b0, ~tm_j[11], tm_j[10:5]};
    wire [7:0] row_ltf2x = {2'b10, ~tm_j[10], tm_j[9:5]};
    wire [7:0] read_row = (tm_kind == KIND_STF) ? row_stf : act_ltf4x ? row_ltf4x : row_ltf2x;

    // Loads come only while no PPDU is active, so they never meet a read.
    wire table_ce = table_read | tbl_we_train;
    wire [7:0] table_addr = tbl_we_train ? tbl_wrow : read_row;

    tbtx_sram_256x32 u_table (
        .clk   (clk),
        .ce    (table_ce),
        .we    (tbl_we_train),
        .addr  (table_addr),
        .wdata (tbl_wdata),
        .rdata (table_data)
    );

    // stage 1: table read
    tbtx_clock_gate u_cg_t1 (
        .clk     (clk),
        .en      (tm_valid | rst),
        .test_en (scan_en),
        .gclk    (gclk_t1)
    );

    always @(posedge gclk_t1) begin
        t1_stream <= tm_stream;
        t1_kind <= tm_kind;
        t1_ltf_n <= tm_ltf_n;
        t1_k <= tm_k;
        t1_bit <= tm_j[4:0];
        t1_null <= tm_null;
        t1_pilot <= tm_class == CLASS_PILOT;
        t1_last <= tm_last;
        t1_value <= tm_value;
    end

    // stage 2: table word and P entry
    tbtx_clock_gate u_cg_t2 (
        .clk     (clk),
        .en      (t1_valid | rst),
        .test_en (scan_en),
        .gclk    (gclk_t2)
    );

    wire [3:0] p_row = t1_pilot ? 4'd0 : {1'b0, act_i0} + {3'd0, t1_stream};
    wire t1_ltf_tone = (t1_kind == KIND_LTF) & ~t1_null;

    always @(posedge gclk_t2) begin
        t2_stream <= t1_stream;
        t2_kind <= t1_kind;
        t2_k <= t1_k;
        t2_bit <= t1_bit;
        t2_null <= t1_null;
        t2_last <= t1_last;
        t2_value <= t1_value;
        t2_pphase <= t1_ltf_tone ? p_phase(act_nltf, p_row, t1_ltf_n) : 3'd0;
        t2_word <= table_data;
    end

    // stage 3: training value and output
    tbtx_clock_gate u_cg_out (
        .clk     (clk),
        .en      (t2_valid | rst),
        .test_en (scan_en),
        .gclk    (gclk_out)
    );

    wire ltf_bit = t2_word[t2_bit];
    wire [31:0] stf_pair = t2_word >> {t2_bit[3:0], 1'b0};
    wire [31:0] ltf_value = ltf_bit ? LTF_MINUS : LTF_PLUS;
    wire [31:0] stf_value = (stf_pair[1:0] == 2'd2) ? STF_PLUS : (stf_pair[1:0] == 2'd3) ? STF_MINUS : 32'd0;
    wire [31:0] training_value = t2_null ? 32'd0 : (t2_kind == KIND_LTF) ? ltf_value : stf_value;

    always @(posedge gclk_out) begin
        tr_stream <= t2_stream;
        tr_kind <= t2_kind;
        tr_k <= t2_k;
        tr_null <= t2_null;
        tr_last <= t2_last;
        tr_value <= (t2_kind == KIND_DATA) ? t2_value : training_value;
        tr_pphase <= t2_pphase;
    end

endmodule

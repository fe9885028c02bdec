module tbtx_tone_map (
    input             clk,
    input             rst,
    input             scan_en,
    input      [1:0]  enc_valid,
    output     [1:0]  enc_ready,
    input      [23:0] enc_data,
    input             go,
    input      [2:0]  act_ru_size,
    input      [7:0]  act_ru_index,
    input             act_two,
    input             act_ltf4x,
    input      [3:0]  act_nltf,
    input      [2:0]  act_const,
    input      [11:0] act_nsym,
    input      [1:0]  tone_pop,
    output reg        tm_valid,
    output reg        tm_stream,
    output reg [1:0]  tm_kind,
    output reg [2:0]  tm_ltf_n,
    output reg [11:0] tm_j,
    output reg [11:0] tm_k,
    output reg [1:0]  tm_class,
    output reg        tm_last,
    output reg [31:0] tm_value
);

    localparam KIND_STF = 2'd0;
    localparam KIND_LTF = 2'd1;
    localparam KIND_DATA = 2'd2;
    localparam CLASS_DATA = 2'd1;
    localparam CLASS_PILOT = 2'd2;
    localparam MODE_ZERO = 2'd0;
    localparam MODE_QAM = 2'd1;
    localparam MODE_PILOT = 2'd2;

    function [11:0] data_tones;
        input [2:0] size;
        begin
            case (size)
                3'd0: data_tones = 12'd24;
                3'd1: data_tones = 12'd48;
                3'd2: data_tones = 12'd102;
                3'd3: data_tones = 12'd234;
                3'd4: data_tones = 12'd468;
                3'd5: data_tones = 12'd980;
                3'd6: data_tones = 12'd1960;
                default: data_tones = 12'd3920;
            endcase
        end
    endfunction

    function [13:0] qam_scale;
        input [2:0] constellation;
        begin
            case (constellation)
                3'd0: qam_scale = 14'd8192;
                3'd1: qam_scale = 14'd5793;
                3'd2: qam_scale = 14'd2591;
                3'd3: qam_scale = 14'd1264;
                3'd4: qam_scale = 14'd628;
                3'd5: qam_scale = 14'd314;
                default: qam_scale = 14'd157;
            endcase
        end
    endfunction

    reg         go_d1;
    reg         go_d2;
    reg         ltf4x;
    reg         two;
    reg  [2:0]  nltf_last;
    reg  [11:0] nsym_last;
    reg  [11:0] ndata;
    reg  [2:0]  constellation;
    reg  [2:0]  half;
    reg  [2:0]  unused_bits;
    reg  [7:0]  full_scale;
    reg         last_pick;

    wire gclk_unit;
    wire gclk_set;
    wire gclk_s1;
    wire gclk_s2;
    wire gclk_s3;
    wire gclk_s4;
    wire gclk_out;

    wire [3:0]  ru_blocks;
    wire [9:0]  ru_lo1;
    wire [9:0]  ru_hi1;
    wire [9:0]  ru_lo2;
    wire [9:0]  ru_hi2;
    wire [2:0]  ru_pilots;

    wire [1:0]  can_go;
    wire [1:0]  busy;
    wire [1:0]  kind0;
    wire [1:0]  kind1;
    wire [2:0]  ltf_n0;
    wire [2:0]  ltf_n1;
    wire [11:0] k0;
    wire [11:0] k1;
    wire [1:0]  class0;
    wire [1:0]  class1;
    wire [1:0]  last;
    wire [11:0] group0;
    wire [11:0] group1;
    wire [1:0]  pilot_neg;

    reg         s1_valid;
    reg         s1_stream;
    reg  [1:0]  s1_kind;
    reg  [2:0]  s1_ltf_n;
    reg  [11:0] s1_k;
    reg  [1:0]  s1_class;
    reg         s1_last;
    reg  [11:0] s1_group;
    reg         s1_pilot_neg;

    reg         s2_valid;
    reg         s2_stream;
    reg  [1:0]  s2_kind;
    reg  [2:0]  s2_ltf_n;
    reg  [11:0] s2_k;
    reg  [1:0]  s2_class;
    reg         s2_last;
    reg  [1:0]  s2_mode;
    reg  [5:0]  s2_bits_i;
    reg  [5:0]  s2_bits_q;
    reg         s2_pilot_neg;

    reg         s3_valid;
    reg         s3_stream;
    reg  [1:0]  s3_kind;
    reg  [2:0]  s3_ltf_n;
    reg  [11:0] s3_k;
    reg  [1:0]  s3_class;
    reg         s3_last;
    reg  [7:0]  s3_level_i;
    reg  [7:0]  s3_level_q;
    reg  [13:0] s3_scale;

    reg         s4_valid;
    reg         s4_stream;
    reg  [1:0]  s4_kind;
    reg  [2:0]  s4_ltf_n;
    reg  [11:0] s4_k;
    reg  [1:0]  s4_class;
    reg         s4_last;
    reg  [11:0] s4_part_i [0:3];
    reg  [11:0] s4_part_q [0:3];

    // unit gate
    wire unit_en = go | go_d1 | go_d2 | (|busy) | s1_valid | s2_valid | s3_valid | s4_valid | tm_valid;

    tbtx_clock_gate u_cg_unit (
        .clk     (clk),
        .en      (unit_en | rst),
        .test_en (scan_en),
        .gclk    (gclk_unit)
    );

    // active set copy
    tbtx_clock_gate u_cg_set (
        .clk     (clk),
        .en      (go | rst),
        .test_en (scan_en),
        .gclk    (gclk_set)
    );

    // bits per axis, with BPSK on I alone
    wire [2:0] const_taken = (act_const > 3'd6) ? 3'd6 : act_const;
    wire [2:0] const_half = (const_taken == 3'd0) ? 3'd1 : const_taken;

    always @(posedge gclk_set) begin
        ltf4x <= act_ltf4x;
        two <= act_two;
        nltf_last <= act_nltf[2:0] - 3'd1;
        nsym_last <= act_nsym - 12'd1;
        ndata <= data_tones(act_ru_size);
        constellation <= const_taken;
        half <= const_half;
        unused_bits <= 3'd6 - const_half;
        full_scale <= 8'd1 << const_half;
    end

    // The RU plan settles two cycles after go, so the streams start with
    // go_d2 and first classify a tone in the cycle after it.
    always @(posedge gclk_unit) begin
        if (rst) begin
            go_d1 <= 1'b0;
            go_d2 <= 1'b0;
        end else begin
            go_d1 <= go;
            go_d2 <= go_d1;
        end
    end

    tbtx_tone_ru u_ru (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .go       (go),
        .go_d1    (go_d1),
        .go_d2    (go_d2),
        .ru_size  (act_ru_size),
        .ru_index (act_ru_index),
        .blocks   (ru_blocks),
        .lo1      (ru_lo1),
        .hi1      (ru_hi1),
        .lo2      (ru_lo2),
        .hi2      (ru_hi2),
        .pilots   (ru_pilots)
    );

    // stream choice
    wire pick0 = can_go[0] & (~can_go[1] | last_pick);
    wire pick1 = can_go[1] & ~pick0;
    wire issue = pick0 | pick1;

    always @(posedge gclk_unit) begin
        if (rst) begin
            last_pick <= 1'b0;
        end else if (issue) begin
            last_pick <= pick1;
        end
    end

    tbtx_tone_stream u_stream0 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .start      (go_d2),
        .ltf4x      (ltf4x),
        .nltf_last  (nltf_last),
        .nsym_last  (nsym_last),
        .ndata      (ndata),
        .ru_blocks  (ru_blocks),
        .ru_lo1     (ru_lo1),
        .ru_hi1     (ru_hi1),
        .ru_lo2     (ru_lo2),
        .ru_hi2     (ru_hi2),
        .ru_pilots  (ru_pilots),
        .enc_valid  (enc_valid[0]),
        .enc_ready  (enc_ready[0]),
        .enc_data   (enc_data[11:0]),
        .issue      (pick0),
        .tone_pop   (tone_pop[0]),
        .can_go     (can_go[0]),
        .busy       (busy[0]),
        .kind       (kind0),
        .ltf_n      (ltf_n0),
        .k          (k0),
        .tone_class (class0),
        .last       (last[0]),
        .group      (group0),
        .pilot_neg  (pilot_neg[0])
    );

    tbtx_tone_stream u_stream1 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .start      (go_d2 & two),
        .ltf4x      (ltf4x),
        .nltf_last  (nltf_last),
        .nsym_last  (nsym_last),
        .ndata      (ndata),
        .ru_blocks  (ru_blocks),
        .ru_lo1     (ru_lo1),
        .ru_hi1     (ru_hi1),
        .ru_lo2     (ru_lo2),
        .ru_hi2     (ru_hi2),
        .ru_pilots  (ru_pilots),
        .enc_valid  (enc_valid[1]),
        .enc_ready  (enc_ready[1]),
        .enc_data   (enc_data[23:12]),
        .issue      (pick1),
        .tone_pop   (tone_pop[1]),
        .can_go     (can_go[1]),
        .busy       (busy[1]),
        .kind       (kind1),
        .ltf_n      (ltf_n1),
        .k          (k1),
        .tone_class (class1),
        .last       (last[1]),
        .group      (group1),
        .pilot_neg  (pilot_neg[1])
    );

    // stage 1: issued tone
    tbtx_clock_gate u_cg_s1 (
        .clk     (clk),
        .en      (issue | rst),
        .test_en (scan_en),
        .gclk    (gclk_s1)
    );

    always @(posedge gclk_unit) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            tm_valid <= 1'b0;
        end else begin
            s1_valid <= issue;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            tm_valid <= s4_valid;
        end
    end

    always @(posedge gclk_s1) begin
        s1_stream <= pick1;
        s1_kind <= pick1 ? kind1 : kind0;
        s1_ltf_n <= pick1 ? ltf_n1 : ltf_n0;
        s1_k <= pick1 ? k1 : k0;
        s1_class <= pick1 ? class1 : class0;
        s1_last <= pick1 ? last[1] : last[0];
        s1_group <= pick1 ? group1 : group0;
        s1_pilot_neg <= pick1 ? pilot_neg[1] : pilot_neg[0];
    end

    // stage 2: Gray decode
    tbtx_clock_gate u_cg_s2 (
        .clk     (clk),
        .en      (s1_valid | rst),
        .test_en (scan_en),
        .gclk    (gclk_s2)
    );

    wire [11:0] group_q = s1_group >> half;

    // prefix parity turns a Gray code, first bit as MSB, into binary
    wire [5:0] parity_i;
    wire [5:0] parity_q;

    assign parity_i[0] = s1_group[0];
    assign parity_i[1] = parity_i[0] ^ s1_group[1];
    assign parity_i[2] = parity_i[1] ^ s1_group[2];
    assign parity_i[3] = parity_i[2] ^ s1_group[3];
    assign parity_i[4] = parity_i[3] ^ s1_group[4];
    assign parity_i[5] = parity_i[4] ^ s1_group[5];

    assign parity_q[0] = group_q[0];
    assign parity_q[1] = parity_q[0] ^ group_q[1];
    assign parity_q[2] = parity_q[1] ^ group_q[2];
    assign parity_q[3] = parity_q[2] ^ group_q[3];
    assign parity_q[4] = parity_q[3] ^ group_q[4];
    assign parity_q[5] = parity_q[4] ^ group_q[5];

    wire [5:0] reversed_i = {parity_i[0], parity_i[1], parity_i[2], parity_i[3], parity_i[4], parity_i[5]};
    wire [5:0] reversed_q = {parity_q[0], parity_q[1], parity_q[2], parity_q[3], parity_q[4], parity_q[5]};

    wire s1_data_block = s1_kind == KIND_DATA;
    wire [1:0] s1_mode = ~s1_data_block ? MODE_ZERO : (s1_class == CLASS_DATA) ? MODE_QAM : (s1_class == CLASS_PILOT) ? MODE_PILOT : MODE_ZERO;

    always @(posedge gclk_s2) begin
        s2_stream <= s1_stream;
        s2_kind <= s1_kind;
        s2_ltf_n <= s1_ltf_n;
        s2_k <= s1_k;
        s2_class <= s1_class;
        s2_last <= s1_last;
        s2_mode <= s1_mode;
        s2_bits_i <= reversed_i >> unused_bits;
        s2_bits_q <= reversed_q >> unused_bits;
        s2_pilot_neg <= s1_pilot_neg;
    end

    // stage 3: levels and scale
    tbtx_clock_gate u_cg_s3 (
        .clk     (clk),
        .en      (s2_valid | rst),
        .test_en (scan_en),
        .gclk    (gclk_s3)
    );

    // level 2v + 1 - 2^h for an h-bit binary value v
    wire [7:0] level_i = {1'b0, s2_bits_i, 1'b1} - full_scale;
    wire [7:0] level_q = {1'b0, s2_bits_q, 1'b1} - full_scale;

    always @(posedge gclk_s3) begin
        s3_stream <= s2_stream;
        s3_kind <= s2_kind;
        s3_ltf_n <= s2_ltf_n;
        s3_k <= s2_k;
        s3_class <= s2_class;
        s3_last <= s2_last;
        case (s2_mode)
            MODE_QAM: begin
                s3_level_i <= level_i;
                s3_level_q <= (constellation == 3'd0) ? 8'd0 : level_q;
                s3_scale <= qam_scale(constellation);
            end
            MODE_PILOT: begin
                s3_level_i <= s2_pilot_neg ? 8'hff : 8'h01;
                s3_level_q <= 8'd0;
                s3_scale <= 14'd8192;
            end
            default: begin
                s3_level_i <= 8'd0;
                s3_level_q <= 8'd0;
                s3_scale <= 14'd0;
            end
        endcase
    end

    // stage 4: partial products on the nibbles of the scale
    tbtx_clock_gate u_cg_s4 (
        .clk     (clk),
        .en      (s3_valid | rst),
        .test_en (scan_en),
        .gclk    (gclk_s4)
    );

    wire [15:0] scale_wide = {2'b00, s3_scale};

    integer nibble;

    always @(posedge gclk_s4) begin
        s4_stream <= s3_stream;
        s4_kind <= s3_kind;
        s4_ltf_n <= s3_ltf_n;
        s4_k <= s3_k;
        s4_class <= s3_class;
        s4_last <= s3_last;
        for (nibble = 0; nibble < 4; nibble = nibble + 1) begin
            s4_part_i[nibble] <= $signed(s3_level_i) * $signed({1'b0, scale_wide[4*nibble +: 4]});
            s4_part_q[nibble] <= $signed(s3_level_q) * $signed({1'b0, scale_wide[4*nibble +: 4]});
        end
    end

    // stage 5: sum, tone index and output
    tbtx_clock_gate u_cg_out (
        .clk     (clk),
        .en      (s4_valid | rst),
        .test_en (scan_en),
        .gclk    (gclk_out)
    );

    wire [11:0] s4_j = (s4_kind == KIND_STF) ? {{3{s4_k[11]}}, s4_k[11:3]} : ((s4_kind == KIND_LTF) & ~ltf4x) ? {s4_k[11], s4_k[11:1]} : s4_k;

    wire [15:0] value_i = {{4{s4_part_i[0][11]}}, s4_part_i[0]} + {s4_part_i[1], 4'd0} + {s4_part_i[2][7:0], 8'd0} + {s4_part_i[3][3:0], 12'd0};
    wire [15:0] value_q = {{4{s4_part_q[0][11]}}, s4_part_q[0]} + {s4_part_q[1], 4'd0} + {s4_part_q[2][7:0], 8'd0} + {s4_part_q[3][3:0], 12'd0};

    always @(posedge gclk_out) begin
        tm_stream <= s4_stream;
        tm_kind <= s4_kind;
        tm_ltf_n <= s4_ltf_n;
        tm_j <= s4_j;
        tm_k <= s4_k;
        tm_class <= s4_class;
        tm_last <= s4_last;
        tm_value <= {value_i, value_q};
    end

endmodule

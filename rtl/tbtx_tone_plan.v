module tbtx_tone_plan (
    input  [11:0] k,
    input  [3:0]  blocks,
    input  [9:0]  lo1,
    input  [9:0]  hi1,
    input  [9:0]  lo2,
    input  [9:0]  hi2,
    input  [2:0]  pilots,
    output [1:0]  tone_class
);

    localparam PILOTS_996 = 3'd0;
    localparam PILOTS_242 = 3'd1;
    localparam PILOTS_26 = 3'd2;
    localparam PILOTS_52 = 3'd3;
    localparam PILOTS_106 = 3'd4;

    // subblock and local index: k + 2048 = 1024 b + m + 512
    wire [1:0] block = {~k[11], k[10]};
    wire signed [9:0] m = {~k[9], k[8:0]};

    wire in_first = (m >= $signed(lo1)) & (m <= $signed(hi1));
    wire in_second = (m >= $signed(lo2)) & (m <= $signed(hi2));
    wire in_ru = blocks[block] & (in_first | in_second);

    // pilots of the large RUs at m and -m
    // m is compared with both signs of each position, which keeps a negation
    // off the path from the tone counter.
    wire [9:0] m_bits = m;

    reg pilot_996;
    reg pilot_242_extra;

    always @(*) begin
        case (m_bits)
            10'd24, -10'd24, 10'd92, -10'd92, 10'd158, -10'd158, 10'd226, -10'd226, 10'd266, -10'd266, 10'd334, -10'd334, 10'd400, -10'd400, 10'd468, -10'd468: pilot_996 = 1'b1;
            default: pilot_996 = 1'b0;
        endcase
    end

    always @(*) begin
        case (m_bits)
            10'd50, -10'd50, 10'd118, -10'd118, 10'd184, -10'd184, 10'd252, -10'd252, 10'd292, -10'd292, 10'd360, -10'd360, 10'd426, -10'd426, 10'd494, -10'd494: pilot_242_extra = 1'b1;
            default: pilot_242_extra = 1'b0;
        endcase
    end

    // pilots of the small RUs by offset from the RU's first tone
    wire [9:0] offset = m - $signed(lo1);

    reg pilot_small;

    always @(*) begin
        case (pilots)
            PILOTS_26: pilot_small = (offset == 10'd6) | (offset == 10'd19);
            PILOTS_52: pilot_small = (offset == 10'd6) | (offset == 10'd19) | (offset == 10'd32) | (offset == 10'd45);
            PILOTS_106: pilot_small = (offset == 10'd6) | (offset == 10'd32) | (offset == 10'd73) | (offset == 10'd99);
            default: pilot_small = 1'b0;
        endcase
    end

    wire pilot = (pilots == PILOTS_996) ? pilot_996 : (pilots == PILOTS_242) ? (pilot_996 | pilot_242_extra) : pilot_small;

    assign tone_class = in_ru ? (pilot ? 2'd2 : 2'd1) : 2'd0;

endmodule

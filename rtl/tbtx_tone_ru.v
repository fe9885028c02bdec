module tbtx_tone_ru (
    input            clk,
    input            rst,
    input            scan_en,
    input            go,
    input            go_d1,
    input            go_d2,
    input      [2:0] ru_size,
    input      [7:0] ru_index,
    output reg [3:0] blocks,
    output reg [9:0] lo1,
    output reg [9:0] hi1,
    output reg [9:0] lo2,
    output reg [9:0] hi2,
    output reg [2:0] pilots
);

    localparam PILOTS_996 = 3'd0;
    localparam PILOTS_242 = 3'd1;
    localparam PILOTS_26 = 3'd2;

    // edges of the four 242-tone quarters of a subblock
    function [9:0] quarter_lo;
        input [1:0] quarter;
        begin
            case (quarter)
                2'd0: quarter_lo = -10'sd500;
                2'd1: quarter_lo = -10'sd253;
                2'd2: quarter_lo = 10'sd12;
                default: quarter_lo = 10'sd259;
            endcase
        end
    endfunction

    function [9:0] quarter_hi;
        input [1:0] quarter;
        begin
            case (quarter)
                2'd0: quarter_hi = -10'sd259;
                2'd1: quarter_hi = -10'sd12;
                2'd2: quarter_hi = 10'sd253;
                default: quarter_hi = 10'sd500;
            endcase
        end
    endfunction

    // first and last offset of a small RU from the quarter's lowest tone
    function [7:0] small_first;
        input [2:0] size;
        input [3:0] position;
        begin
            case ({size[1:0], position})
                6'h00: small_first = 8'd1;
                6'h01: small_first = 8'd27;
                6'h02: small_first = 8'd55;
                6'h03: small_first = 8'd81;
                6'h04: small_first = 8'd108;
                6'h05: small_first = 8'd134;
                6'h06: small_first = 8'd162;
                6'h07: small_first = 8'd188;
                6'h08: small_first = 8'd216;
                6'h10: small_first = 8'd1;
                6'h11: small_first = 8'd55;
                6'h12: small_first = 8'd108;
                6'h13: small_first = 8'd162;
                6'h20: small_first = 8'd1;
                6'h21: small_first = 8'd108;
                default: small_first = 8'd1;
            endcase
        end
    endfunction

    function [7:0] small_last;
        input [2:0] size;
        input [3:0] position;
        begin
            case ({size[1:0], position})
                6'h00: small_last = 8'd26;
                6'h01: small_last = 8'd52;
                6'h02: small_last = 8'd80;
                6'h03: small_last = 8'd106;
                6'h04: small_last = 8'd133;
                6'h05: small_last = 8'd159;
                6'h06: small_last = 8'd187;
                6'h07: small_last = 8'd213;
                6'h08: small_last = 8'd241;
                6'h10: small_last = 8'd52;
                6'h11: small_last = 8'd106;
                6'h12: small_last = 8'd159;
                6'h13: small_last = 8'd213;
                6'h20: small_last = 8'd106;
                6'h21: small_last = 8'd213;
                default: small_last = 8'd26;
            endcase
        end
    endfunction

    reg [2:0] size_a;
    reg [7:0] index_a;
    reg [3:0] ninth_a;
    reg [2:0] size_b;
    reg [1:0] index_b;
    reg [3:0] quarter_b;
    reg [3:0] position_b;

    wire gclk_a;
    wire gclk_b;
    wire gclk_c;

    tbtx_clock_gate u_cg_a (
        .clk     (clk),
        .en      (go | rst),
        .test_en (scan_en),
        .gclk    (gclk_a)
    );

    tbtx_clock_gate u_cg_b (
        .clk     (clk),
        .en      (go_d1 | rst),
        .test_en (scan_en),
        .gclk    (gclk_b)
    );

    tbtx_clock_gate u_cg_c (
        .clk     (clk),
        .en      (go_d2 | rst),
        .test_en (scan_en),
        .gclk    (gclk_c)
    );

    // index divided by nine, exact for indices below 144
    wire [13:0] index_x57 = {ru_index, 6'd0} - {3'd0, ru_index, 3'd0} + {6'd0, ru_index};

    always @(posedge gclk_a) begin
        size_a <= ru_size;
        index_a <= ru_index;
        ninth_a <= index_x57[12:9];
    end

    // quarter of the grid and position of a small RU inside it
    wire [7:0] ninth_x9 = {1'b0, ninth_a, 3'd0} + {4'd0, ninth_a};
    wire [7:0] ninth_rest = index_a - ninth_x9;

    reg [3:0] quarter_a;
    reg [3:0] position_a;

    always @(*) begin
        case (size_a)
            3'd0: begin
                quarter_a = ninth_a;
                position_a = ninth_rest[3:0];
            end
            3'd1: begin
                quarter_a = index_a[5:2];
                position_a = {2'd0, index_a[1:0]};
            end
            3'd2: begin
                quarter_a = index_a[4:1];
                position_a = {3'd0, index_a[0]};
            end
            3'd3: begin
                quarter_a = index_a[3:0];
                position_a = 4'd0;
            end
            default: begin
                quarter_a = {index_a[2:0], 1'b0};
                position_a = 4'd0;
            end
        endcase
    end

    always @(posedge gclk_b) begin
        size_b <= size_a;
        index_b <= index_a[1:0];
        quarter_b <= quarter_a;
        position_b <= position_a;
    end

    // tone ranges and pilot set
    wire [9:0] base_lo = quarter_lo(quarter_b[1:0]);
    wire [9:0] base_hi = quarter_hi(quarter_b[1:0]);
    wire [9:0] upper_lo = quarter_lo(quarter_b[1:0] + 2'd1);
    wire [9:0] upper_hi = quarter_hi(quarter_b[1:0] + 2'd1);
    wire [9:0] small_lo = base_lo + {2'd0, small_first(size_b, position_b)};
    wire [9:0] small_hi = base_lo + {2'd0, small_last(size_b, position_b)};
    wire [3:0] quarter_block = 4'd1 << quarter_b[3:2];

    always @(posedge gclk_c) begin
        case (size_b)
            3'd0, 3'd1, 3'd2: begin
                blocks <= quarter_block;
                lo1 <= small_lo;
                hi1 <= small_hi;
                lo2 <= small_lo;
                hi2 <= small_hi;
                pilots <= PILOTS_26 + size_b;
            end
            3'd3: begin
                blocks <= quarter_block;
                lo1 <= base_lo;
                hi1 <= base_hi;
                lo2 <= base_lo;
                hi2 <= base_hi;
                pilots <= PILOTS_242;
            end
            3'd4: begin
                blocks <= quarter_block;
                lo1 <= base_lo;
                hi1 <= base_hi;
                lo2 <= upper_lo;
                hi2 <= upper_hi;
                pilots <= PILOTS_242;
            end
            default: begin
                if (size_b == 3'd5) begin
                    blocks <= 4'd1 << index_b;
                end else if (size_b == 3'd6) begin
                    blocks <= index_b[0] ? 4'b1100 : 4'b0011;
                end else begin
                    blocks <= 4'b1111;
                end
                lo1 <= -10'sd500;
                hi1 <= -10'sd3;
                lo2 <= 10'sd3;
                hi2 <= 10'sd500;
                pilots <= PILOTS_996;
            end
        endcase
    end

endmodule

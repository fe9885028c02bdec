module tbtx_tone_stream (
    input             clk,
    input             rst,
    input             scan_en,
    input             start,
    input             ltf4x,
    input      [2:0]  nltf_last,
    input      [11:0] nsym_last,
    input      [11:0] ndata,
    input      [3:0]  ru_blocks,
    input      [9:0]  ru_lo1,
    input      [9:0]  ru_hi1,
    input      [9:0]  ru_lo2,
    input      [9:0]  ru_hi2,
    input      [2:0]  ru_pilots,
    input             enc_valid,
    output            enc_ready,
    input      [11:0] enc_data,
    input             issue,
    input             tone_pop,
    output            can_go,
    output            busy,
    output reg [1:0]  kind,
    output reg [2:0]  ltf_n,
    output reg [11:0] k,
    output reg [1:0]  tone_class,
    output            last,
    output     [11:0] group,
    output            pilot_neg
);

    localparam KIND_STF = 2'd0;
    localparam KIND_LTF = 2'd1;
    localparam KIND_DATA = 2'd2;
    localparam CLASS_NULL = 2'd0;
    localparam CLASS_DATA = 2'd1;
    localparam CLASS_PILOT = 2'd2;
    localparam [5:0] FIFO_DEPTH = 6'd32;

    // x7..x1 of the pilot scrambler four steps after all ones, so that
    // data symbol 0 takes polarity 4 of the sequence
    localparam [6:0] POLARITY_START = 7'b1110000;

    reg         active;
    reg         need_group;
    reg  [11:0] k_next;
    reg  [11:0] symbol;
    reg  [2:0]  pilot_count;
    reg  [6:0]  polarity;
    reg  [5:0]  credit;
    reg         credit_ok;
    reg  [11:0] groups_left;
    reg  [11:0] symbols_left;

    wire gclk_tone;
    wire gclk_link;
    wire skid_valid;
    wire taken;
    wire ready_state;
    wire [1:0] plan_class;

    // next tone and block
    wire [3:0] step = (kind == KIND_STF) ? 4'd8 : ((kind == KIND_LTF) & ~ltf4x) ? 4'd2 : 4'd1;
    wire final_ltf = ltf_n == nltf_last;
    wire final_symbol = symbol == nsym_last;
    wire [1:0] kind_after = ((kind == KIND_STF) | ((kind == KIND_LTF) & ~final_ltf)) ? KIND_LTF : KIND_DATA;
    wire [3:0] step_after = ((kind_after == KIND_LTF) & ~ltf4x) ? 4'd2 : 4'd1;

    // every block ends where the grid index wraps to -2048
    assign last = k_next == 12'h800;

    tbtx_tone_plan u_plan (
        .k          (k_next),
        .blocks     (ru_blocks),
        .lo1        (ru_lo1),
        .hi1        (ru_hi1),
        .lo2        (ru_lo2),
        .hi2        (ru_hi2),
        .pilots     (ru_pilots),
        .tone_class (plan_class)
    );

    // issue condition, from flops only
    wire pop = issue & need_group;

    assign can_go = active & credit_ok & (~need_group | skid_valid);
    assign busy = active | (credit != FIFO_DEPTH);

    // pilot sign
    wire [2:0] psi_index = symbol[2:0] + pilot_count;
    wire psi_negative = (psi_index == 3'd3) | (psi_index == 3'd4);
    assign pilot_neg = polarity[6] ^ polarity[3] ^ psi_negative;

    tbtx_clock_gate u_cg_tone (
        .clk     (clk),
        .en      (start | issue | rst),
        .test_en (scan_en),
        .gclk    (gclk_tone)
    );

    tbtx_clock_gate u_cg_link (
        .clk     (clk),
        .en      (start | issue | tone_pop | taken | rst),
        .test_en (scan_en),
        .gclk    (gclk_link)
    );

    // Tone and block counters. Their clock runs only for start, issue and
    // reset, so issue does not appear in the next-state logic.
    always @(posedge gclk_tone) begin
        if (rst) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (last & (kind == KIND_DATA) & final_symbol) begin
            active <= 1'b0;
        end
    end

    always @(posedge gclk_tone) begin
        if (start) begin
            kind <= KIND_STF;
            ltf_n <= 3'd0;
            symbol <= 12'd0;
            k <= 12'h800;
            k_next <= 12'h808;
            tone_class <= CLASS_NULL;
            need_group <= 1'b0;
            pilot_count <= 3'd0;
            polarity <= POLARITY_START;
        end else begin
            k <= k_next;
            tone_class <= plan_class;
            need_group <= ~last & (kind == KIND_DATA) & (plan_class == CLASS_DATA);
            if (last) begin
                kind <= kind_after;
                k_next <= 12'h800 + {8'd0, step_after};
                pilot_count <= 3'd0;
                if ((kind == KIND_LTF) & ~final_ltf) begin
                    ltf_n <= ltf_n + 3'd1;
                end
                if (kind == KIND_DATA) begin
                    symbol <= symbol + 12'd1;
                    polarity <= {polarity[5:0], polarity[6] ^ polarity[3]};
                end
            end else begin
                k_next <= k_next + {8'd0, step};
                if ((kind == KIND_DATA) & (tone_class == CLASS_PILOT)) begin
                    pilot_count <= pilot_count + 3'd1;
                end
            end
        end
    end

    // credits against the output FIFO
    wire [5:0] credit_down = credit - 6'd1;
    wire [5:0] credit_up = credit + 6'd1;

    always @(posedge gclk_link) begin
        if (rst) begin
            credit <= FIFO_DEPTH;
            credit_ok <= 1'b1;
        end else if (issue) begin
            credit <= tone_pop ? credit : credit_down;
            credit_ok <= tone_pop ? credit_ok : (credit != 6'd1);
        end else if (tone_pop) begin
            credit <= credit_up;
            credit_ok <= 1'b1;
        end
    end

    // Bit groups still to be taken, as whole symbols plus a remainder. Ready
    // is raised only while the groups left cover the transfer that may be in
    // flight, so the link never takes a group of the next PPDU.
    always @(posedge gclk_link) begin
        if (rst) begin
            groups_left <= 12'd0;
            symbols_left <= 12'd0;
        end else if (start) begin
            groups_left <= ndata;
            symbols_left <= nsym_last;
        end else if (taken) begin
            if ((groups_left == 12'd1) & (symbols_left != 12'd0)) begin
                groups_left <= ndata;
                symbols_left <= symbols_left - 12'd1;
            end else begin
                groups_left <= groups_left - 12'd1;
            end
        end
    end

    wire more_one = groups_left != 12'd0;
    wire more_two = (symbols_left != 12'd0) | (groups_left > 12'd1);
    wire more_three = (symbols_left != 12'd0) | (groups_left > 12'd2);
    wire allow = (taken & ready_state) ? more_three : (taken | ready_state) ? more_two : more_one;

    tbtx_skid #(
        .WIDTH (12)
    ) u_skid (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .on          (busy),
        .in_valid    (enc_valid),
        .in_ready    (enc_ready),
        .in_data     (enc_data),
        .allow       (allow),
        .out_valid   (skid_valid),
        .out_data    (group),
        .out_pop     (pop),
        .taken       (taken),
        .ready_state (ready_state)
    );

endmodule

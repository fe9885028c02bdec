module tbtx_skid #(
    parameter WIDTH = 12
) (
    input              clk,
    input              rst,
    input              scan_en,
    input              on,
    input              in_valid,
    output             in_ready,
    input  [WIDTH-1:0] in_data,
    input              allow,
    output             out_valid,
    output [WIDTH-1:0] out_data,
    input              out_pop,
    output             taken,
    output             ready_state
);

    reg             ready_q;
    reg             port_valid;
    reg             port_ready;
    reg [WIDTH-1:0] port_data;
    reg [1:0]       count;
    reg             read_ptr;
    reg             write_ptr;
    reg [WIDTH-1:0] entry0;
    reg [WIDTH-1:0] entry1;

    wire gclk_ctl;
    wire gclk_port;
    wire gclk_entry0;
    wire gclk_entry1;

    // ready leaves through the reset gate only
    assign in_ready = ready_q & ~rst;
    assign ready_state = ready_q;

    // a transfer seen one cycle late from the port flops
    assign taken = port_valid & port_ready;

    // head of the buffer, or the port register while the buffer is empty
    wire stored = count != 2'd0;
    wire [WIDTH-1:0] head = read_ptr ? entry1 : entry0;
    assign out_valid = stored | taken;
    assign out_data = stored ? head : port_data;

    // Both outcomes of a pop are formed ahead and out_pop selects late,
    // because it arrives at the end of the issue path.
    wire [1:0] count_hold = count + {1'b0, taken};
    wire [1:0] count_pop = stored ? count - 2'd1 + {1'b0, taken} : count;
    wire [1:0] count_next = out_pop ? count_pop : count_hold;
    wire push = taken & (stored | ~out_pop);
    wire pull = out_pop & stored;

    // Ready is raised only if the buffer can also hold the transfer that
    // may already be in flight, because the port flops add a cycle to the loop.
    wire room_hold = (count_hold == 2'd0) | ((count_hold == 2'd1) & ~ready_q);
    wire room_pop = (count_pop == 2'd0) | ((count_pop == 2'd1) & ~ready_q);
    wire room = out_pop ? room_pop : room_hold;

    wire ctl_en = on | ready_q | port_ready;

    tbtx_clock_gate u_cg_ctl (
        .clk     (clk),
        .en      (ctl_en | rst),
        .test_en (scan_en),
        .gclk    (gclk_ctl)
    );

    tbtx_clock_gate u_cg_port (
        .clk     (clk),
        .en      (ready_q | rst),
        .test_en (scan_en),
        .gclk    (gclk_port)
    );

    tbtx_clock_gate u_cg_entry0 (
        .clk     (clk),
        .en      ((push & ~write_ptr) | rst),
        .test_en (scan_en),
        .gclk    (gclk_entry0)
    );

    tbtx_clock_gate u_cg_entry1 (
        .clk     (clk),
        .en      ((push & write_ptr) | rst),
        .test_en (scan_en),
        .gclk    (gclk_entry1)
    );

    // port flops
    always @(posedge gclk_port) begin
        port_data <= in_data;
    end

    always @(posedge gclk_ctl) begin
        port_valid <= in_valid;
    end

    always @(posedge gclk_ctl) begin
        if (rst) begin
            port_ready <= 1'b0;
        end else begin
            port_ready <= ready_q;
        end
    end

    // buffer control
    always @(posedge gclk_ctl) begin
        if (rst) begin
            ready_q <= 1'b0;
            count <= 2'd0;
            read_ptr <= 1'b0;
            write_ptr <= 1'b0;
        end else begin
            ready_q <= room & allow;
            count <= count_next;
            if (pull) begin
                read_ptr <= ~read_ptr;
            end
            if (push) begin
                write_ptr <= ~write_ptr;
            end
        end
    end

    // entries
    always @(posedge gclk_entry0) begin
        entry0 <= port_data;
    end

    always @(posedge gclk_entry1) begin
        entry1 <= port_data;
    end

endmodule

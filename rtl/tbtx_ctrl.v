module tbtx_ctrl (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        ppdu_start,
  output wire        ppdu_busy,
  output reg         ifft_flush,
  input  wire        ifft_flush_ack,

  input  wire [2:0]  sh_ru_size,
  input  wire [7:0]  sh_ru_index,
  input  wire        sh_two,
  input  wire [2:0]  sh_i0,
  input  wire        sh_ltf4x,
  input  wire [3:0]  sh_nltf,
  input  wire [1:0]  sh_gi,
  input  wire [2:0]  sh_const,
  input  wire [11:0] sh_nsym,
  input  wire [31:0] sh_cfo,
  input  wire [15:0] sh_toff,
  input  wire [15:0] sh_pow0,
  input  wire [15:0] sh_pow1,

  input  wire        arm_req,
  output reg         arm_ack,
  output reg         arm_hold,
  input  wire        tbl_req,
  output reg         tbl_ack,
  output reg         tbl_open,
  input  wire [1:0]  tbl_sel,
  input  wire [7:0]  tbl_row,
  input  wire [63:0] tbl_data,
  output reg         cnt_req,
  input  wire        cnt_ack,
  output reg  [15:0] cnt_data,

  output reg         go,
  output reg  [2:0]  act_ru_size,
  output reg  [7:0]  act_ru_index,
  output reg         act_two,
  output reg  [2:0]  act_i0,
  output reg         act_ltf4x,
  output reg  [3:0]  act_nltf,
  output reg  [1:0]  act_gi,
  output reg  [2:0]  act_const,
  output reg  [11:0] act_nsym,
  output reg  [31:0] act_cfo,
  output reg  [15:0] act_toff,
  output reg  [15:0] act_pow0,
  output reg  [15:0] act_pow1,

  output reg         link_hold,
  output reg         tbl_we_train,
  output reg  [1:0]  tbl_we_sine,
  output reg  [7:0]  tbl_wrow,
  output reg  [63:0] tbl_wdata,
  output reg         tx_clock_on,

  input  wire        fe_last
);

  localparam [1:0] FLUSH_START = 2'd0;
  localparam [1:0] FLUSH_REQ   = 2'd1;
  localparam [1:0] FLUSH_DRAIN = 2'd2;
  localparam [1:0] FLUSH_DONE  = 2'd3;

  // port registers
  reg start_q;
  reg flush_ack_q;

  always @(posedge clk) begin
    start_q <= ppdu_start;
    flush_ack_q <= ifft_flush_ack;
  end

  // crossings from pclk
  wire arm_seen;
  wire tbl_req_seen;
  wire cnt_ack_seen;

  tbtx_sync #(
    .WIDTH (2)
  ) u_sync_levels (
    .clk (clk),
    .rst (rst),
    .d   ({arm_req, tbl_req}),
    .q   ({arm_seen, tbl_req_seen})
  );

  // Keeps tracking through a clk reset, so that a batch in flight is
  // finished and its data is never changed while pclk may read it.
  tbtx_sync #(
    .WIDTH (1)
  ) u_sync_cnt (
    .clk (clk),
    .rst (1'b0),
    .d   (cnt_ack),
    .q   (cnt_ack_seen)
  );

  // start and busy
  reg busy;
  reg busy_seen;
  reg [1:0] flush_state;

  // A start taken in the previous cycle has already raised arm_ack, which
  // refuses the next one before busy is seen.
  wire take = start_q & ~busy_seen & arm_seen & arm_hold & ~arm_ack & ~rst;
  wire refuse = start_q & ~take & ~rst;
  wire flush_done = (flush_state == FLUSH_DRAIN) & ~flush_ack_q;

  reg busy_next;

  always @(*) begin
    busy_next = busy;
    if (rst)
      busy_next = 1'b1;
    else if (take)
      busy_next = 1'b1;
    else if (flush_done | fe_last)
      busy_next = 1'b0;
  end

  always @(posedge clk) begin
    busy <= busy_next;
    busy_seen <= busy | rst;
    if (rst) begin
      go <= 1'b0;
      tbl_open <= 1'b0;
    end else begin
      go <= take;
      tbl_open <= ~busy_next;
    end
  end

  // the one output with logic after its flop
  assign ppdu_busy = busy | rst;

  // IFFT flush after reset
  always @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_START;
      ifft_flush <= 1'b0;
      link_hold <= 1'b1;
    end else begin
      case (flush_state)
        FLUSH_START: begin
          flush_state <= FLUSH_REQ;
          ifft_flush <= 1'b1;
        end
        FLUSH_REQ: begin
          if (flush_ack_q) begin
            flush_state <= FLUSH_DRAIN;
            ifft_flush <= 1'b0;
          end
        end
        FLUSH_DRAIN: begin
          if (!flush_ack_q) begin
            flush_state <= FLUSH_DONE;
            link_hold <= 1'b0;
          end
        end
        default: begin
          flush_state <= FLUSH_DONE;
        end
      endcase
    end
  end

  // arm handshake
  // arm_ack tells whether the armed set was taken, and is kept until a new
  // arm is seen, so pclk can still read it after a disarm. arm_hold rises a
  // cycle after the clear and falls two cycles after the last cycle in which
  // a start could be taken, which orders the two levels for the pclk side.
  reg  arm_last;
  wire arm_rise = arm_seen & ~arm_last;

  always @(posedge clk) begin
    if (rst) begin
      arm_last <= 1'b0;
      arm_hold <= 1'b0;
    end else begin
      arm_last <= arm_seen;
      arm_hold <= arm_last & (arm_seen | arm_hold);
    end
  end

  always @(posedge clk) begin
    if (rst | arm_rise)
      arm_ack <= 1'b0;
    else if (take)
      arm_ack <= 1'b1;
  end

  // normalized copy of the shadow set
  reg [7:0] ru_index_norm;
  reg [3:0] nltf_norm;

  always @(*) begin
    case (sh_ru_size)
      3'd0: ru_index_norm = (sh_ru_index >= 8'd144) ? sh_ru_index - 8'd144 : sh_ru_index;
      3'd1: ru_index_norm = {2'd0, sh_ru_index[5:0]};
      3'd2: ru_index_norm = {3'd0, sh_ru_index[4:0]};
      3'd3: ru_index_norm = {4'd0, sh_ru_index[3:0]};
      3'd4: ru_index_norm = {5'd0, sh_ru_index[2:0]};
      3'd5: ru_index_norm = {6'd0, sh_ru_index[1:0]};
      3'd6: ru_index_norm = {7'd0, sh_ru_index[0]};
      default: ru_index_norm = 8'd0;
    endcase
  end

  // N_LTF is raised to the next listed value, and 9 to 15 are taken as 8
  always @(*) begin
    case (sh_nltf)
      4'd0, 4'd1: nltf_norm = 4'd1;
      4'd2: nltf_norm = 4'd2;
      4'd3, 4'd4: nltf_norm = 4'd4;
      4'd5, 4'd6: nltf_norm = 4'd6;
      default: nltf_norm = 4'd8;
    endcase
  end

  // Shadow writes are refused while the set is locked, so the copy is
  // enabled by the synchronized arm alone.
  wire gclk_active;

  tbtx_clock_gate u_cg_active (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (gclk_active)
  );

  always @(posedge gclk_active) begin
    act_ru_size <= sh_ru_size;
    act_ru_index <= ru_index_norm;
    act_two <= sh_two;
    act_i0 <= sh_i0;
    act_ltf4x <= sh_ltf4x;
    act_nltf <= nltf_norm;
    act_gi <= (sh_gi == 2'd3) ? 2'd2 : sh_gi;
    act_const <= (sh_const == 3'd7) ? 3'd6 : sh_const;
    act_nsym <= (sh_nsym == 12'd0) ? 12'd1 : sh_nsym;
    act_cfo <= sh_cfo;
    act_toff <= sh_toff;
    act_pow0 <= sh_pow0;
    act_pow1 <= sh_pow1;
  end

  // table loads
  // A request is written only between PPDUs and after the flush, and never
  // in the cycle of a taken start.
  wire tbl_write = tbl_req_seen & ~tbl_ack & ~busy & ~take & ~rst;

  always @(posedge clk) begin
    if (rst) begin
      tbl_ack <= 1'b0;
      tbl_we_train <= 1'b0;
      tbl_we_sine <= 2'd0;
    end else begin
      tbl_ack <= tbl_write | (tbl_ack & tbl_req_seen);
      tbl_we_train <= tbl_write & (tbl_sel == 2'd0);
      tbl_we_sine[0] <= tbl_write & (tbl_sel == 2'd1);
      tbl_we_sine[1] <= tbl_write & (tbl_sel == 2'd2);
    end
  end

  wire gclk_table;

  tbtx_clock_gate u_cg_table (
    .clk     (clk),
    .en      (tbl_write),
    .test_en (scan_en),
    .gclk    (gclk_table)
  );

  always @(posedge gclk_table) begin
    tbl_wrow <= tbl_row;
    tbl_wdata <= tbl_data;
  end

  // transmit clock
  // The transmit units' clock stops between PPDUs. It runs in reset, from
  // a taken start to the last front-end sample, and while a table row is
  // requested, and then for TX_DRAIN more cycles, so that every stage
  // behind it has emptied and closed its own gate before the clock stops.
  localparam [3:0] TX_DRAIN = 4'd8;

  wire tx_work = rst | take | busy | tbl_req_seen | tbl_ack;
  reg [3:0] tx_drain;
  wire gclk_drain;

  // The drain is never nonzero with tx_clock_on low, so both registers can
  // stop once the transmit gate has closed.
  tbtx_clock_gate u_cg_drain (
    .clk     (clk),
    .en      (tx_work | tx_clock_on),
    .test_en (scan_en),
    .gclk    (gclk_drain)
  );

  always @(posedge gclk_drain) begin
    if (tx_work)
      tx_drain <= TX_DRAIN;
    else if (tx_drain != 4'd0)
      tx_drain <= tx_drain - 4'd1;
  end

  always @(posedge gclk_drain)
    tx_clock_on <= tx_work | (tx_drain != 4'd0);

  // refused starts
  reg  [15:0] refused_pending;
  wire launch = ~cnt_req & ~cnt_ack_seen & (refused_pending != 16'd0) & ~rst;
  wire [15:0] pending_base = launch ? 16'd0 : refused_pending;
  wire [15:0] pending_next = (refuse & (pending_base != 16'hFFFF)) ? pending_base + 16'd1 : pending_base;
  wire gclk_pending;

  tbtx_clock_gate u_cg_pending (
    .clk     (clk),
    .en      (refuse | launch | rst),
    .test_en (scan_en),
    .gclk    (gclk_pending)
  );

  always @(posedge gclk_pending) begin
    if (rst)
      refused_pending <= 16'd0;
    else
      refused_pending <= pending_next;
  end

  // The request has no reset, so a clk reset lets a batch in flight finish.
  // pclk holds cnt_ack high in its own reset, which clears the request at
  // power-up and drops a batch that pclk has not yet added.
  always @(posedge clk)
    cnt_req <= (cnt_req & ~cnt_ack_seen) | launch;

  wire gclk_batch;

  tbtx_clock_gate u_cg_batch (
    .clk     (clk),
    .en      (launch),
    .test_en (scan_en),
    .gclk    (gclk_batch)
  );

  always @(posedge gclk_batch)
    cnt_data <= refused_pending;

endmodule

module tbtx_apb #(
  parameter LANES = 1
) (
  input  wire        pclk,
  input  wire        prst,
  input  wire        scan_en,

  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:2] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output wire        apb_pready,
  output reg         apb_pslverr,

  output reg  [2:0]  sh_ru_size,
  output reg  [7:0]  sh_ru_index,
  output reg         sh_two,
  output reg  [2:0]  sh_i0,
  output reg         sh_ltf4x,
  output reg  [3:0]  sh_nltf,
  output reg  [1:0]  sh_gi,
  output reg  [2:0]  sh_const,
  output reg  [11:0] sh_nsym,
  output reg  [31:0] sh_cfo,
  output reg  [15:0] sh_toff,
  output reg  [15:0] sh_pow0,
  output reg  [15:0] sh_pow1,

  output reg         arm_req,
  input  wire        arm_ack,
  input  wire        arm_hold,

  output reg         tbl_req,
  input  wire        tbl_ack,
  input  wire        tbl_open,
  output reg  [1:0]  tbl_sel,
  output reg  [7:0]  tbl_row,
  output wire [63:0] tbl_data,

  input  wire        cnt_req,
  output reg         cnt_ack,
  input  wire [15:0] cnt_data
);

  // register word addresses
  localparam [9:0] ADDR_CTRL      = 10'h000;
  localparam [9:0] ADDR_STATUS    = 10'h001;
  localparam [9:0] ADDR_RU        = 10'h004;
  localparam [9:0] ADDR_STREAMS   = 10'h005;
  localparam [9:0] ADDR_LTF       = 10'h006;
  localparam [9:0] ADDR_GI        = 10'h007;
  localparam [9:0] ADDR_DATA      = 10'h008;
  localparam [9:0] ADDR_CFO       = 10'h009;
  localparam [9:0] ADDR_TOFFSET   = 10'h00A;
  localparam [9:0] ADDR_POWER0    = 10'h00B;
  localparam [9:0] ADDR_POWER1    = 10'h00C;
  localparam [9:0] ADDR_TBL_ADDR  = 10'h010;
  localparam [9:0] ADDR_TBL_DATA0 = 10'h011;
  localparam [9:0] ADDR_TBL_DATA1 = 10'h012;
  localparam [9:0] ADDR_TBL_GO    = 10'h013;

  // port registers
  reg        psel_q;
  reg        penable_q;
  reg        pwrite_q;
  reg [9:0]  paddr_q;
  reg [31:0] pwdata_q;

  always @(posedge pclk) begin
    psel_q <= apb_psel;
    penable_q <= apb_penable;
  end

  // address, data and direction load only while selected
  wire gclk_port;

  tbtx_clock_gate u_cg_port (
    .clk     (pclk),
    .en      (psel_q),
    .test_en (scan_en),
    .gclk    (gclk_port)
  );

  always @(posedge gclk_port) begin
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr;
    pwdata_q <= apb_pwdata;
  end

  // crossings from clk
  wire arm_ack_sync;
  wire arm_hold_sync;
  wire tbl_ack_sync;
  wire tbl_open_sync;
  wire cnt_req_sync;

  tbtx_sync #(
    .WIDTH (4)
  ) u_sync_levels (
    .clk (pclk),
    .rst (prst),
    .d   ({arm_ack, arm_hold, tbl_ack, tbl_open}),
    .q   ({arm_ack_sync, arm_hold_sync, tbl_ack_sync, tbl_open_sync})
  );

  // Keeps tracking through a pclk reset, so that the batch in flight is
  // dropped rather than added twice.
  tbtx_sync #(
    .WIDTH (1)
  ) u_sync_cnt (
    .clk (pclk),
    .rst (1'b0),
    .d   (cnt_req),
    .q   (cnt_req_sync)
  );

  // access phase
  // An access is decided at the edge after its first access cycle has been
  // registered, which puts pready in the third access cycle. A write takes
  // effect only at the edge that ends the access, so a presetn during the
  // pready cycle cancels it.
  reg  access_done;
  reg  write_apply;
  wire access_seen = psel_q & penable_q;
  wire decide = access_seen & ~access_done;

  // status
  reg  committed;
  reg  lock_active;
  reg  hold_seen;
  reg  [8:0]  written;
  reg  [15:0] refused;

  wire all_written = &written;
  wire locked = lock_active | arm_hold_sync;
  wire load_pending = tbl_req | tbl_ack_sync;
  wire [1:0] lane_code = (LANES == 2) ? 2'd2 : 2'd1;
  wire table_exists = (tbl_sel == 2'd0) | (tbl_sel == 2'd1) | ((tbl_sel == 2'd2) & (LANES == 2));

  wire [31:0] status_word = {refused, 8'd0, lane_code, arm_req, all_written, load_pending, tbl_open_sync, committed, locked};

  // address decode
  wire hit_ctrl = paddr_q == ADDR_CTRL;
  wire hit_status = paddr_q == ADDR_STATUS;
  wire hit_ru = paddr_q == ADDR_RU;
  wire hit_streams = paddr_q == ADDR_STREAMS;
  wire hit_ltf = paddr_q == ADDR_LTF;
  wire hit_gi = paddr_q == ADDR_GI;
  wire hit_data = paddr_q == ADDR_DATA;
  wire hit_cfo = paddr_q == ADDR_CFO;
  wire hit_toffset = paddr_q == ADDR_TOFFSET;
  wire hit_power0 = paddr_q == ADDR_POWER0;
  wire hit_power1 = paddr_q == ADDR_POWER1;
  wire hit_tbl_addr = paddr_q == ADDR_TBL_ADDR;
  wire hit_tbl_data0 = paddr_q == ADDR_TBL_DATA0;
  wire hit_tbl_data1 = paddr_q == ADDR_TBL_DATA1;
  wire hit_tbl_go = paddr_q == ADDR_TBL_GO;

  wire [8:0] hit_shadow = {hit_power1, hit_power0, hit_toffset, hit_cfo, hit_data, hit_gi, hit_ltf, hit_streams, hit_ru};
  wire hit_staging = hit_tbl_addr | hit_tbl_data0 | hit_tbl_data1;
  wire hit_any = hit_ctrl | hit_status | (|hit_shadow) | hit_staging | hit_tbl_go;

  // write checks
  wire arm_bit = pwdata_q[0];
  wire disarm_bit = pwdata_q[1];

  wire ctrl_error = (arm_bit & disarm_bit) | (arm_bit & (locked | ~all_written)) | (disarm_bit & ~arm_req);
  wire go_error = ~tbl_open_sync | load_pending | ~table_exists;

  wire write_error = hit_status
                   | ((|hit_shadow) & locked)
                   | (hit_staging & load_pending)
                   | (hit_tbl_go & go_error)
                   | (hit_ctrl & ctrl_error);
  wire read_error = hit_tbl_go;
  wire access_error = ~hit_any | (pwrite_q ? write_error : read_error);

  // read data
  reg [31:0] read_word;

  always @(*) begin
    case (paddr_q)
      ADDR_CTRL:      read_word = {31'd0, arm_req};
      ADDR_STATUS:    read_word = status_word;
      ADDR_RU:        read_word = {16'd0, sh_ru_index, 5'd0, sh_ru_size};
      ADDR_STREAMS:   read_word = {25'd0, sh_i0, 3'd0, sh_two};
      ADDR_LTF:       read_word = {24'd0, sh_nltf, 3'd0, sh_ltf4x};
      ADDR_GI:        read_word = {30'd0, sh_gi};
      ADDR_DATA:      read_word = {12'd0, sh_nsym, 5'd0, sh_const};
      ADDR_CFO:       read_word = sh_cfo;
      ADDR_TOFFSET:   read_word = {16'd0, sh_toff};
      ADDR_POWER0:    read_word = {16'd0, sh_pow0};
      ADDR_POWER1:    read_word = {16'd0, sh_pow1};
      ADDR_TBL_ADDR:  read_word = {22'd0, tbl_sel, tbl_row};
      ADDR_TBL_DATA0: read_word = tbl_data[31:0];
      ADDR_TBL_DATA1: read_word = tbl_data[63:32];
      default:        read_word = 32'd0;
    endcase
  end

  // response
  reg pready_q;

  always @(posedge pclk) begin
    if (prst) begin
      access_done <= 1'b0;
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      write_apply <= 1'b0;
    end else begin
      access_done <= decide | (access_done & access_seen);
      pready_q <= decide;
      apb_pslverr <= decide & access_error;
      write_apply <= decide & pwrite_q & ~access_error;
    end
  end

  // pready falls as soon as the reset is asserted
  assign apb_pready = pready_q & ~prst;

  wire read_load = decide & ~pwrite_q & ~access_error;
  wire gclk_prdata;

  tbtx_clock_gate u_cg_prdata (
    .clk     (pclk),
    .en      (read_load | prst),
    .test_en (scan_en),
    .gclk    (gclk_prdata)
  );

  always @(posedge gclk_prdata) begin
    if (prst)
      apb_prdata <= 32'd0;
    else
      apb_prdata <= read_word;
  end

  // accepted writes
  // The shadow and staging gates stay closed in reset, so these registers
  // keep their values through presetn and need no reset of their own.
  wire [8:0] shadow_load = {9{write_apply & ~prst}} & hit_shadow;
  wire [2:0] staging_load = {3{write_apply & ~prst}} & {hit_tbl_data1, hit_tbl_data0, hit_tbl_addr};
  wire ctrl_apply = write_apply & hit_ctrl;
  wire go_apply = write_apply & hit_tbl_go;

  // shadow set
  wire [8:0] gclk_shadow;

  genvar i;
  generate
    for (i = 0; i < 9; i = i + 1) begin : g_shadow_gate
      tbtx_clock_gate u_cg_shadow (
        .clk     (pclk),
        .en      (shadow_load[i]),
        .test_en (scan_en),
        .gclk    (gclk_shadow[i])
      );
    end
  endgenerate

  always @(posedge gclk_shadow[0]) begin
    sh_ru_size <= pwdata_q[2:0];
    sh_ru_index <= pwdata_q[15:8];
  end

  always @(posedge gclk_shadow[1]) begin
    sh_two <= pwdata_q[0];
    sh_i0 <= pwdata_q[6:4];
  end

  always @(posedge gclk_shadow[2]) begin
    sh_ltf4x <= pwdata_q[0];
    sh_nltf <= pwdata_q[7:4];
  end

  always @(posedge gclk_shadow[3])
    sh_gi <= pwdata_q[1:0];

  always @(posedge gclk_shadow[4]) begin
    sh_const <= pwdata_q[2:0];
    sh_nsym <= pwdata_q[19:8];
  end

  always @(posedge gclk_shadow[5])
    sh_cfo <= pwdata_q;

  always @(posedge gclk_shadow[6])
    sh_toff <= pwdata_q[15:0];

  always @(posedge gclk_shadow[7])
    sh_pow0 <= pwdata_q[15:0];

  always @(posedge gclk_shadow[8])
    sh_pow1 <= pwdata_q[15:0];

  // written since reset
  wire gclk_written;

  tbtx_clock_gate u_cg_written (
    .clk     (pclk),
    .en      ((|shadow_load) | prst),
    .test_en (scan_en),
    .gclk    (gclk_written)
  );

  always @(posedge gclk_written) begin
    if (prst)
      written <= 9'd0;
    else
      written <= written | shadow_load;
  end

  // table staging
  reg [31:0] staged_low;
  reg [31:0] staged_high;
  wire [2:0] gclk_staging;

  generate
    for (i = 0; i < 3; i = i + 1) begin : g_staging_gate
      tbtx_clock_gate u_cg_staging (
        .clk     (pclk),
        .en      (staging_load[i]),
        .test_en (scan_en),
        .gclk    (gclk_staging[i])
      );
    end
  endgenerate

  always @(posedge gclk_staging[0]) begin
    tbl_row <= pwdata_q[7:0];
    tbl_sel <= pwdata_q[9:8];
  end

  always @(posedge gclk_staging[1])
    staged_low <= pwdata_q;

  always @(posedge gclk_staging[2])
    staged_high <= pwdata_q;

  assign tbl_data = {staged_high, staged_low};

  // arm handshake
  // arm_ack is read only once arm_hold has been seen high for this arm, and
  // a release with arm_ack high still counts as committed.
  wire arm_apply = ctrl_apply & arm_bit;
  wire disarm_apply = ctrl_apply & disarm_bit;
  wire commit = lock_active & (arm_hold_sync | hold_seen) & arm_ack_sync;
  wire release_set = lock_active & ~arm_req & ~arm_hold_sync;

  always @(posedge pclk) begin
    if (prst) begin
      arm_req <= 1'b0;
      committed <= 1'b0;
      lock_active <= 1'b0;
      hold_seen <= 1'b0;
    end else if (arm_apply) begin
      arm_req <= 1'b1;
      committed <= 1'b0;
      lock_active <= 1'b1;
      hold_seen <= 1'b0;
    end else begin
      if (disarm_apply | commit)
        arm_req <= 1'b0;
      if (commit)
        committed <= 1'b1;
      if (release_set)
        lock_active <= 1'b0;
      if (lock_active & arm_hold_sync)
        hold_seen <= 1'b1;
    end
  end

  // table-load handshake
  always @(posedge pclk) begin
    if (prst)
      tbl_req <= 1'b0;
    else if (go_apply)
      tbl_req <= 1'b1;
    else if (tbl_ack_sync)
      tbl_req <= 1'b0;
  end

  // refused-start batches
  // The acknowledge is held high in reset, which tells the clk side to drop
  // a batch in flight.
  wire cnt_take = cnt_req_sync & ~cnt_ack & ~prst;

  always @(posedge pclk)
    cnt_ack <= cnt_req_sync | prst;

  wire [16:0] refused_sum = {1'b0, refused} + {1'b0, cnt_data};
  wire gclk_refused;

  tbtx_clock_gate u_cg_refused (
    .clk     (pclk),
    .en      (cnt_take | prst),
    .test_en (scan_en),
    .gclk    (gclk_refused)
  );

  always @(posedge gclk_refused) begin
    if (prst)
      refused <= 16'd0;
    else if (refused_sum[16])
      refused <= 16'hFFFF;
    else
      refused <= refused_sum[15:0];
  end

endmodule

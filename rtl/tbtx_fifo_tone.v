module tbtx_fifo_tone (
  input  wire        clk,
  input  wire        tag_clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        write,
  input  wire [32:0] write_data,
  input  wire        read,
  output wire [32:0] read_data,
  output wire        filled
);

  reg [5:0] write_ptr;
  reg [5:0] read_ptr;

  always @(posedge tag_clk) begin
    if (rst) begin
      write_ptr <= 6'd0;
      read_ptr <= 6'd0;
    end else begin
      if (write)
        write_ptr <= write_ptr + 6'd1;
      if (read)
        read_ptr <= read_ptr + 6'd1;
    end
  end

  assign filled = write_ptr != read_ptr;

  // entries, each behind its own write gate
  wire [32*33-1:0] entries;

  genvar index;
  generate
    for (index = 0; index < 32; index = index + 1) begin : g_entry
      wire gclk_entry;
      reg [32:0] data;

      tbtx_clock_gate u_cg_entry (
        .clk     (clk),
        .en      ((write & (write_ptr[4:0] == index)) | rst),
        .test_en (scan_en),
        .gclk    (gclk_entry)
      );

      always @(posedge gclk_entry)
        data <= write_data;

      assign entries[index*33 +: 33] = data;
    end
  endgenerate

  assign read_data = entries[read_ptr[4:0]*33 +: 33];

endmodule

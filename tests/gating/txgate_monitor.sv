package txgate_state;

  string units [5] = '{"u_tone_map", "u_train", "u_precorr", "u_seq", "u_rotator"};

  string design_path = "";
  bit armed = 0;
  bit rst_before = 1;
  longint edge_count = 0;
  longint last_enable = -1;
  string last_enable_path = "";
  int unsigned gates [5] = '{0, 0, 0, 0, 0};
  int unsigned rams [5] = '{0, 0, 0, 0, 0};
  longint blocked = 0;

  function automatic bit starts_with(string text, string prefix);
    return text.len() >= prefix.len() && text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return path;
  endfunction

  function automatic int unit_of(string path);
    foreach (units[i])
      if (starts_with(path, {design_path, ".", units[i], "."}))
        return i;
    return -1;
  endfunction

  function automatic string local_path(string path);
    if (starts_with(path, {design_path, "."}))
      return path.substr(design_path.len() + 1, path.len() - 1);
    return path;
  endfunction

endpackage

// One probe sits in every clock gate and SRAM wrapper. u_cg_tx is found by
// upward name resolution, so every probe samples at the free-running clock
// of the transmit gate and reads the gate's own pins. The gate takes the
// reset through tx_clock_on, one edge late, so the first edge of a reset is
// allowed to be held back; the units see the reset from the second edge.
module txgate_probe #(
  parameter bit RAM = 0
) (
  input wire active
);

  string path;
  int unit = -1;
  bit registered = 0;

  // the design's path is known only once every initial block has run
  always @(posedge u_cg_tx.clk) begin
    if (!registered) begin
      registered = 1;
      path = txgate_state::parent($sformatf("%m"));
      unit = txgate_state::unit_of(path);
      path = txgate_state::local_path(path);
      if (unit >= 0 && RAM)
        txgate_state::rams[unit]++;
      else if (unit >= 0)
        txgate_state::gates[unit]++;
    end

    // the monitor reads last_enable one edge later, hence the nonblocking writes
    if (unit >= 0 && (txgate_state::armed | ~u_rst_clk.rst_n_in) && active) begin
      txgate_state::last_enable <= txgate_state::edge_count;
      txgate_state::last_enable_path <= path;
      if (!(u_cg_tx.en | u_cg_tx.test_en) && !(u_rst_clk.rst && !txgate_state::rst_before)) begin
        txgate_state::blocked++;
        if (txgate_state::blocked == 1)
          $error("TXGATE FAIL: an edge was held back while a gate or SRAM below u_cg_tx was enabled");
        if (txgate_state::blocked <= 10)
          $display("TXGATE BLOCKED at %0.3f ns, clk edge %0d: %s %s is enabled while u_cg_tx is closed",
                   $realtime, txgate_state::edge_count, RAM ? "SRAM" : "gate", path);
      end
    end
  end

endmodule

module txgate_monitor (
  input wire clk,
  input wire rst_n,
  input wire rst
);

  bit was_closed = 0;
  longint closed_edges = 0;
  longint closings = 0;
  longint reset_edges = 0;
  longint margin;
  longint smallest_margin = -1;
  string smallest_after = "-";

  // the specification's enable: reset, a taken start, busy, or a table row
  // from its request to its acknowledge, and eight cycles after the last
  bit work;
  bit [8:0] work_before = 0;
  int filled = 0;
  longint mismatches = 0;

  initial
    txgate_state::design_path = txgate_state::parent($sformatf("%m"));

  // Judging starts at the first edge with rst_n low, since nothing before it
  // is defined. armed changes after the edge, so every probe agrees on it.
  always @(posedge clk) begin
    bit closed;
    if (txgate_state::armed | ~rst_n) begin
      closed = !(u_cg_tx.en | u_cg_tx.test_en);
      if (closed) begin
        closed_edges++;
        if (rst && !txgate_state::rst_before)
          reset_edges++;
        if (!was_closed && txgate_state::last_enable >= 0) begin
          closings++;
          margin = txgate_state::edge_count - txgate_state::last_enable - 1;
          if (smallest_margin < 0 || margin < smallest_margin) begin
            smallest_margin = margin;
            smallest_after = txgate_state::last_enable_path;
          end
        end
      end
      was_closed = closed;
    end

    if (txgate_state::armed | ~rst_n) begin
      work = u_ctrl.rst | u_ctrl.take | u_ctrl.busy | u_ctrl.tbl_req_seen | u_ctrl.tbl_ack;
      if (filled >= 9 && u_cg_tx.en !== |work_before) begin
        mismatches++;
        if (mismatches == 1)
          $error("TXGATE FAIL: the transmit gate's enable differs from the specification's");
        if (mismatches <= 10)
          $display("TXGATE ENABLE at %0.3f ns, clk edge %0d: u_cg_tx.en is %b, the specification gives %b",
                   $realtime, txgate_state::edge_count, u_cg_tx.en, |work_before);
      end
      work_before = {work_before[7:0], work};
      if (filled < 9)
        filled++;
    end

    txgate_state::armed <= txgate_state::armed | ~rst_n;
    txgate_state::rst_before <= rst;
    txgate_state::edge_count <= txgate_state::edge_count + 1;
  end

  final begin
    if (closed_edges == 0)
      $error("TXGATE FAIL: the transmit gate never closed");
    foreach (txgate_state::units[i])
      $display("TXGATE WATCHED %s gates %0d SRAMs %0d", txgate_state::units[i], txgate_state::gates[i],
               txgate_state::rams[i]);
    $display("TXGATE ENABLE MISMATCHES %0d", mismatches);
    $display("TXGATE SUMMARY edges %0d closed %0d closings %0d margin %0d reset %0d blocked %0d last %s",
             txgate_state::edge_count, closed_edges, closings, smallest_margin, reset_edges, txgate_state::blocked,
             smallest_after);
  end

endmodule

bind auklet_tbtx txgate_monitor u_txgate_monitor (
  .clk   (clk),
  .rst_n (rst_n),
  .rst   (rst)
);

bind tbtx_clock_gate txgate_probe #(.RAM(0)) u_txgate_probe (
  .active (en | test_en)
);

bind tbtx_sram_256x64 txgate_probe #(.RAM(1)) u_txgate_probe (
  .active (ce)
);

bind tbtx_sram_256x32 txgate_probe #(.RAM(1)) u_txgate_probe (
  .active (ce)
);

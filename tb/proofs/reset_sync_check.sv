// The rule on the core reset, proved of the synchronizer
module reset_sync_check (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode
);

  logic reset;
  logic window;

`ifdef MUTANT
  frc_reset_sync_mutant dut (
`else
  frc_reset_sync dut (
`endif
    .clk      (clk),
    .reset_n  (rst_n),
    .scan_mode(scan_mode),
    .reset    (reset)
  );

  reset_window u_window (
    .clk   (clk),
    .reset (reset),
    .window(window)
  );

  logic powerup;

  initial_step u_initial_step (
    .first(powerup)
  );

  // Both flops are set together by rst_n, so they differ only on the way out.
  always_comb begin
    if (powerup) assume (dut.stage1 == dut.stage2);
  end

`ifdef TEST_MODE
  // rst_n held low over four clk edges, and scan_mode changed only while rst_n is low
  logic       rst_n_before;
  logic       scan_mode_before;
  logic [2:0] low_edges;

  previous_step u_rst_n_before (
    .value   (rst_n),
    .previous(rst_n_before)
  );

  previous_step u_scan_mode_before (
    .value   (scan_mode),
    .previous(scan_mode_before)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_edges <= '0;
    end else if (low_edges != 3'd4) begin
      low_edges <= low_edges + 1'b1;
    end
  end

  always_comb begin
    if (powerup) assume (low_edges == '0 && rst_n_before == rst_n && scan_mode_before == scan_mode);
    if (rst_n && !rst_n_before) assume (low_edges == 3'd4);
    if (scan_mode != scan_mode_before) assume (!rst_n);
  end
`else
  always_comb begin
    assume (!scan_mode);
  end
`endif

`ifndef FIRST_STAGE_ONLY
  always_comb begin
    if (window) held: assert (reset);
  end
`endif

  // second stage's release
  // After an edge that sampled rst_n low the first stage holds 1 until the next edge, so at the
  // first edge after a release the second stage takes a 1 whether or not it has seen its own
  // release. The constraints bound that release by two periods on this ground.
  logic rst_n_at_edge;

  always_ff @(posedge clk) begin
    rst_n_at_edge <= rst_n;
  end

  always_comb begin
    if (powerup) assume (rst_n_at_edge);
    if (!rst_n_at_edge) first_stage_held: assert (dut.stage1);
  end

`ifndef FIRST_STAGE_ONLY
  // invariants that carry the induction
  always_comb begin
    stage_order: assert (!dut.stage1 || dut.stage2);
    if (!scan_mode && dut.stage2 && !dut.stage1) release_sampled: assert (u_window.sample);
  end
`endif

`ifdef TEST_MODE
  always_comb begin
    if (!u_window.sample) low_count_clear: assert (low_edges == '0);
    if (window) low_count_start: assert (low_edges <= 3'd1);
    if (window) reset_source: assert (!rst_n || (!scan_mode && dut.stage2));
  end
`endif

endmodule

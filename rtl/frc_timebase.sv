// Time base: Gray counter on ref_clk, ticks detected in the core clock
module frc_timebase (
  input  logic clk,
  input  logic reset,
  input  logic ref_clk,
  input  logic ref_rst_n,
  input  logic scan_mode,
  output logic tick
);

  // reference clock and reset, both taken from clk and the port in test mode
  logic ref_clock;
  logic ref_reset;

  frc_clock_mux u_ref_clock_mux (
    .clk_functional(ref_clk),
    .clk_test      (clk),
    .select_test   (scan_mode),
    .clk_out       (ref_clock)
  );

  frc_reset_sync u_ref_reset_sync (
    .clk      (ref_clock),
    .reset_n  (ref_rst_n),
    .scan_mode(scan_mode),
    .reset    (ref_reset)
  );

  // Gray counter, kept beside its binary count so every code leaves a flop
  logic [7:0] count;
  logic [7:0] count_next;
  logic [7:0] gray;

  assign count_next = count + 1'b1;

  always_ff @(posedge ref_clock) begin
    if (ref_reset) begin
      count <= '0;
      gray <= '0;
    end else begin
      count <= count_next;
      gray <= count_next ^ (count_next >> 1);
    end
  end

  // synchronizer
  logic [7:0] sample;

  frc_sync #(
    .WIDTH(8)
  ) u_gray_sync (
    .clk     (clk),
    .async_in(gray),
    .sync_out(sample)
  );

  // tick detection
  logic [7:0] sample_binary;
  logic [7:0] previous;
  logic       primed;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sample_binary[i] = ^(sample >> i);
    end
  end

  // Any sample other than the successor becomes the new previous sample
  // without a tick, which covers a jump after a reference reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      previous <= '0;
      primed <= 1'b0;
      tick <= 1'b0;
    end else begin
      previous <= sample_binary;
      primed <= 1'b1;
      tick <= primed & (sample_binary == previous + 1'b1);
    end
  end

endmodule

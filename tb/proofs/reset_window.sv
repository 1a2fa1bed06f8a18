// Window after an edge that took the core reset high
module reset_window (
  input  logic clk,
  input  logic reset,
  output logic window
);

  logic sample;
  logic sample_before;

  always_ff @(posedge clk) begin
    sample <= reset;
    sample_before <= sample;
  end

  assign window = sample & ~sample_before;

  // A reset that is already high at the first edge starts a new run there.
  logic powerup;

  initial_step u_initial_step (
    .first(powerup)
  );

  always_comb begin
    if (powerup) assume (!sample);
  end

endmodule

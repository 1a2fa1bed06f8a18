// Reset synchronizer: asynchronous assertion, release after two edges
module frc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // In test mode the port drives the reset directly, so it is controllable. The select is
  // built from kit cells because synthesis otherwise may fold reset_n into logic that is
  // redundant under scan_mode low, which case analysis cannot see through.
  logic reset_from_port;
  logic functional;

  INVx2_ASAP7_75t_R u_port_inverter (
    .A(reset_n),
    .Y(reset_from_port)
  );

  INVx2_ASAP7_75t_R u_mode_inverter (
    .A(scan_mode),
    .Y(functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(reset_from_port),
    .A2(scan_mode),
    .B1(stage2),
    .B2(functional),
    .Y (reset)
  );

endmodule

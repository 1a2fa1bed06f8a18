// Ring manager of the block beside the mutant's, both as written
module ring_miter
  import frc_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               accept,
  input  logic                               ring_write_valid,
  input  logic [3:0]                         ring_write_context,
  input  logic [1:0]                         ring_write_early,
  input  logic                               ring_close_valid,
  input  logic [3:0]                         ring_close_context,
  input  logic                               ring_return_valid,
  input  logic [3:0]                         ring_return_context,
  input  logic [NUM_CONTEXTS*COUNT_BITS-1:0] high_watermark,
  input  logic                               send_valid,
  input  logic [3:0]                         send_context,
  input  logic                               early_clear_valid,
  input  logic [3:0]                         early_clear_context
);

  // The early flags may differ while no write is valid, as the binning proof allows.
  always_comb begin
    if (ring_write_valid) assume (ring_write_early[0] == ring_write_early[1]);
  end

`define RING_PORTS \
    .clk                (clk), \
    .reset              (reset), \
    .accept             (accept), \
    .ring_write_valid   (ring_write_valid), \
    .ring_write_context (ring_write_context), \
    .ring_close_valid   (ring_close_valid), \
    .ring_close_context (ring_close_context), \
    .ring_return_valid  (ring_return_valid), \
    .ring_return_context(ring_return_context), \
    .high_watermark     (high_watermark), \
    .grant_valid        (), \
    .grant_context      (), \
    .early_pending      (), \
    .early_index        (), \
    .occupancy          (), \
    .bank_write_valid   (), \
    .bank_write_row     (), \
    .send_valid         (send_valid), \
    .send_context       (send_context), \
    .early_clear_valid  (early_clear_valid), \
    .early_clear_context(early_clear_context)

  frc_ring gold (
    `RING_PORTS,
    .ring_write_early(ring_write_early[0])
  );

  frc_ring mutant (
    `RING_PORTS,
    .ring_write_early(ring_write_early[1])
  );

  // common power-up state
  logic powerup;

  initial_step u_initial_step (
    .first(powerup)
  );

`define FRC_STATE(path, label) \
  always_comb begin \
    if (powerup) assume (gold.path == mutant.path); \
  end
  `include "frc_ring_state.svh"
`undef FRC_STATE

  // every register equal in every cycle
`define FRC_STATE(path, label) \
  always_comb begin \
    state_``label: assert (gold.path == mutant.path); \
  end
  `include "frc_ring_state.svh"
`undef FRC_STATE

  // outputs
  always_comb begin
    grant_valid: assert (gold.grant_valid == mutant.grant_valid);
    grant_context: assert (gold.grant_context == mutant.grant_context);
    early_pending: assert (gold.early_pending == mutant.early_pending);
    early_index: assert (gold.early_index == mutant.early_index);
    occupancy: assert (gold.occupancy == mutant.occupancy);
    bank_write_valid: assert (gold.bank_write_valid == mutant.bank_write_valid);
    bank_write_row: assert (gold.bank_write_row == mutant.bank_write_row);
  end

endmodule

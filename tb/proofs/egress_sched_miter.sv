// Egress scheduler of the block beside the mutant's, both as written
module egress_sched_miter
  import frc_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               accept,
  input  logic                               m_axis_credit_valid,
  input  logic [3:0]                         m_axis_credit_dest,
  input  logic                               ring_write_valid,
  input  logic [3:0]                         ring_write_context,
  input  logic [1:0]                         ring_write_last,
  input  logic                               ring_close_valid,
  input  logic [3:0]                         ring_close_context,
  input  logic [NUM_CONTEXTS*COUNT_BITS-1:0] max_packet,
  input  logic [NUM_CONTEXTS-1:0]            early_pending,
  input  logic [3:0]                         queue_full,
  input  logic [COUNT_BITS+3:0]              summary,
  input  logic                               early_clear_valid,
  input  logic [3:0]                         early_clear_context
);

  // The last flags may differ while no write is valid, as the binning proof allows.
  always_comb begin
    if (ring_write_valid) assume (ring_write_last[0] == ring_write_last[1]);
  end

`define SCHED_PORTS \
    .clk                (clk), \
    .reset              (reset), \
    .accept             (accept), \
    .m_axis_credit_valid(m_axis_credit_valid), \
    .m_axis_credit_dest (m_axis_credit_dest), \
    .ring_write_valid   (ring_write_valid), \
    .ring_write_context (ring_write_context), \
    .ring_close_valid   (ring_close_valid), \
    .ring_close_context (ring_close_context), \
    .max_packet         (max_packet), \
    .early_pending      (early_pending), \
    .queue_full         (queue_full), \
    .summary            (summary), \
    .read_valid         (), \
    .read_row           (), \
    .tag_valid          (), \
    .tag_closing        (), \
    .tag_context        (), \
    .tag_index          (), \
    .tag_position       (), \
    .early_clear_valid  (early_clear_valid), \
    .early_clear_context(early_clear_context), \
    .isp_credits        ()

  frc_egress_sched gold (
    `SCHED_PORTS,
    .ring_write_last(ring_write_last[0])
  );

  frc_egress_sched mutant (
    `SCHED_PORTS,
    .ring_write_last(ring_write_last[1])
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
  `include "frc_egress_sched_state.svh"
`undef FRC_STATE

  // every register equal in every cycle
`define FRC_STATE(path, label) \
  always_comb begin \
    state_``label: assert (gold.path == mutant.path); \
  end
  `include "frc_egress_sched_state.svh"
`undef FRC_STATE

  // outputs
  always_comb begin
    read_valid: assert (gold.read_valid == mutant.read_valid);
    read_row: assert (gold.read_row == mutant.read_row);
    tag_valid: assert (gold.tag_valid == mutant.tag_valid);
    tag_closing: assert (gold.tag_closing == mutant.tag_closing);
    tag_context: assert (gold.tag_context == mutant.tag_context);
    tag_index: assert (gold.tag_index == mutant.tag_index);
    tag_position: assert (gold.tag_position == mutant.tag_position);
    isp_credits: assert (gold.isp_credits == mutant.isp_credits);
  end

endmodule

// Ingress of the block beside the mutant's ingress
module ingress_miter
  import frc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    accept,
  input  logic                    s_axis_tvalid,
  input  logic [DATA_BITS-1:0]    s_axis_tdata,
  input  logic [PARITY_BITS-1:0]  s_axis_tuser,
  input  logic [3:0]              s_axis_tdest,
  input  logic                    s_axis_tlast,
  input  logic                    grant_valid,
  input  logic [3:0]              grant_context,
  input  logic [NUM_CONTEXTS-1:0] early_pending,
  input  logic                    end_next_valid,
  input  logic [3:0]              end_next_context,
  input  logic                    ring_write_valid,
  input  logic [1:0]              ring_write_early,
  input  logic [3:0]              ring_write_context,
  input  logic                    ring_close_valid,
  input  logic [3:0]              ring_close_context
);

  // The early flag of the ring write comes from each copy's own binning and
  // may differ while no write is valid.
  always_comb begin
    if (ring_write_valid) assume (ring_write_early[0] == ring_write_early[1]);
  end

`define INGRESS_PORTS \
    .clk               (clk), \
    .reset             (reset), \
    .accept            (accept), \
    .s_axis_tvalid     (s_axis_tvalid), \
    .s_axis_tdata      (s_axis_tdata), \
    .s_axis_tuser      (s_axis_tuser), \
    .s_axis_tdest      (s_axis_tdest), \
    .s_axis_tlast      (s_axis_tlast), \
    .grant_valid       (grant_valid), \
    .grant_context     (grant_context), \
    .early_pending     (early_pending), \
    .end_next_valid    (end_next_valid), \
    .end_next_context  (end_next_context), \
    .ring_write_valid  (ring_write_valid), \
    .ring_write_context(ring_write_context), \
    .ring_close_valid  (ring_close_valid), \
    .ring_close_context(ring_close_context), \
    .decode_valid      (), \
    .decode_dest       (), \
    .decode_data       (), \
    .decode_checks     (), \
    .beat_valid        (), \
    .beat_context      (), \
    .beat_select       (), \
    .beat_charged      (), \
    .beat_line         (), \
    .beat_frame_start  (), \
    .beat_frame_end    (), \
    .beat_config_write (), \
    .beat_config_read  (), \
    .beat_pixel        (), \
    .beat_last         (), \
    .beat_early        (), \
    .beat_close        (), \
    .beat_tlast        (), \
    .beat_data         (), \
    .beat_parity       (), \
    .beat_checks       ()

  frc_ingress gold (
    `INGRESS_PORTS,
    .ring_write_early(ring_write_early[0])
  );

  frc_ingress_mutant mutant (
    `INGRESS_PORTS,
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
  `include "frc_ingress_state.svh"
  `FRC_STATE(port_last, port_last)
  `FRC_STATE(decode_last, decode_last)
  `FRC_STATE(beat_last, beat_last)
  `FRC_STATE(beat_early, beat_early)
`undef FRC_STATE

  // every other register equal in every cycle
`define FRC_STATE(path, label) \
  always_comb begin \
    state_``label: assert (gold.path == mutant.path); \
  end
  `include "frc_ingress_state.svh"
`undef FRC_STATE

  // last flag path
  logic beat_idle;

  assign beat_idle = !gold.beat_valid && gold.beat_select == '0 && !gold.beat_charged && !gold.beat_line
                   && !gold.beat_frame_start && !gold.beat_frame_end && !gold.beat_config_write
                   && !gold.beat_config_read && !gold.beat_pixel && !gold.beat_close && !gold.beat_tlast;

  always_comb begin
    if (gold.port_last != mutant.port_last) port_last_idle: assert (!gold.port_valid);
    if (gold.decode_last != mutant.decode_last) decode_last_idle: assert (!gold.decode_valid);
    if (gold.beat_last != mutant.beat_last) beat_last_idle: assert (beat_idle);
    if (gold.beat_early != mutant.beat_early) beat_early_idle: assert (beat_idle);
  end

  // The cover run shows that the flags really do differ.
  always_comb begin
    beat_last_differs: cover (gold.beat_last != mutant.beat_last);
    beat_early_differs: cover (gold.beat_early != mutant.beat_early);
  end

endmodule

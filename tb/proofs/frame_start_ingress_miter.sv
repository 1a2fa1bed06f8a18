// Ingress of the block beside the ingress whose beat_frame_start keeps no reset
module frame_start_ingress_miter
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
  input  logic                    ring_write_early,
  input  logic [3:0]              ring_write_context,
  input  logic                    ring_close_valid,
  input  logic [3:0]              ring_close_context
);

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
    .ring_write_early  (ring_write_early), \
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
    `INGRESS_PORTS
  );

  frc_ingress_mutant mutant (
    `INGRESS_PORTS
  );

  // reset samples
  logic window;

  reset_window u_window (
    .clk   (clk),
    .reset (reset),
    .window(window)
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
  `include "frame_start_ingress_state.svh"
  `FRC_STATE(beat_frame_start, beat_frame_start)
`undef FRC_STATE

  // every other register equal in every cycle
`define FRC_STATE(path, label) \
  always_comb begin \
    state_``label: assert (gold.path == mutant.path); \
  end
  `include "frame_start_ingress_state.svh"
`undef FRC_STATE

  // The flag differs only after the first edge of a reset. After every reset
  // edge the rest of the beat record and the decode stage are at their reset
  // values, so a later reset edge loads the flag with 0 in both.
  logic beat_reset;

  assign beat_reset = !gold.beat_valid && gold.beat_context == '0 && gold.beat_select == '0 && !gold.beat_charged
                    && !gold.beat_line && !gold.beat_frame_end && !gold.beat_config_write
                    && !gold.beat_config_read && !gold.beat_pixel && !gold.beat_last && !gold.beat_early
                    && !gold.beat_close && !gold.beat_tlast;

  always_comb begin
    if (gold.beat_frame_start != mutant.beat_frame_start) frame_start_window: assert (window);
    if (u_window.sample) reset_beat: assert (beat_reset);
    if (u_window.sample) reset_decode: assert (!gold.decode_valid);
  end

  always_comb begin
    frame_start_differs: cover (gold.beat_frame_start != mutant.beat_frame_start);
  end

endmodule

// Frame tracker of the block twice, fed the two designs' beat_frame_start
module frame_start_tracker_miter
  import frc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic [3:0]              decode_dest,
  input  logic [3:0]              beat_context,
  input  logic [NUM_CONTEXTS-1:0] beat_select,
  input  logic                    beat_line,
  input  logic [1:0]              beat_frame_start,
  input  logic [1:0]              frame_decision,
  input  logic                    line_word
);

  // reset samples and the rule on the reset
  logic window;

  reset_window u_window (
    .clk   (clk),
    .reset (reset),
    .window(window)
  );

  always_comb begin
    if (window) assume (reset);
  end

  // The two flags differ only where the ingress proof allows.
  always_comb begin
    if (beat_frame_start[0] != beat_frame_start[1]) assume (window);
  end

`define TRACKER_PORTS \
    .clk             (clk), \
    .reset           (reset), \
    .decode_dest     (decode_dest), \
    .beat_context    (beat_context), \
    .beat_select     (beat_select), \
    .beat_line       (beat_line), \
    .frame_decision  (frame_decision), \
    .line_word       (line_word), \
    .beat_skip       (), \
    .beat_binned     (), \
    .marker_decision (), \
    .debit           (), \
    .decision        ()

  frc_tracker gold (
    `TRACKER_PORTS,
    .beat_frame_start(beat_frame_start[0])
  );

  frc_tracker mutant (
    `TRACKER_PORTS,
    .beat_frame_start(beat_frame_start[1])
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
  `include "frame_start_tracker_state.svh"
`undef FRC_STATE

  // every register equal in every cycle
`define FRC_STATE(path, label) \
  always_comb begin \
    state_``label: assert (gold.path == mutant.path); \
  end
  `include "frame_start_tracker_state.svh"
`undef FRC_STATE

  // outputs that are not registers
  always_comb begin
    beat_skip: assert (gold.beat_skip == mutant.beat_skip);
    beat_binned: assert (gold.beat_binned == mutant.beat_binned);
    decision: assert (gold.decision == mutant.decision);
    if (gold.marker_decision != mutant.marker_decision) marker_decision_window: assert (window);
  end

endmodule

// Binning of the block twice, fed the two designs' beat_frame_start and marker decision
module frame_start_binning_miter
  import frc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   decode_valid,
  input  logic [DATA_BITS-1:0]   decode_data,
  input  logic [PARITY_BITS-1:0] decode_checks,
  input  logic                   beat_valid,
  input  logic [3:0]             beat_context,
  input  logic                   beat_charged,
  input  logic                   beat_line,
  input  logic [1:0]             beat_frame_start,
  input  logic                   beat_frame_end,
  input  logic                   beat_config_write,
  input  logic                   beat_config_read,
  input  logic                   beat_pixel,
  input  logic                   beat_last,
  input  logic                   beat_early,
  input  logic                   beat_close,
  input  logic                   beat_tlast,
  input  logic [DATA_BITS-1:0]   beat_data,
  input  logic [PARITY_BITS-1:0] beat_parity,
  input  logic [PARITY_BITS-1:0] beat_checks,
  input  logic                   beat_skip,
  input  logic                   beat_binned,
  input  logic [1:0][1:0]        marker_decision,
  input  logic [31:0]            read_value
);

  // reset samples and the rule on the reset
  logic window;

  reset_window u_window (
    .clk   (clk),
    .reset (reset),
    .window(window)
  );

  // The bad-input run drops the rule, so the reset may last one edge.
`ifndef ONE_EDGE_RESET
  always_comb begin
    if (window) assume (reset);
  end
`endif

  // What the ingress and tracker proofs allow to differ
  logic beat_reset;

  assign beat_reset = !beat_valid && beat_context == '0 && !beat_charged && !beat_line && !beat_frame_end
                    && !beat_config_write && !beat_config_read && !beat_pixel && !beat_last && !beat_early
                    && !beat_close && !beat_tlast;

  always_comb begin
    if (beat_frame_start[0] != beat_frame_start[1]) assume (window && beat_reset);
    if (marker_decision[0] != marker_decision[1]) assume (window);
  end

`define BINNING_PORTS \
    .clk                (clk), \
    .reset              (reset), \
    .scan_en            (scan_en), \
    .decode_valid       (decode_valid), \
    .decode_data        (decode_data), \
    .decode_checks      (decode_checks), \
    .beat_valid         (beat_valid), \
    .beat_context       (beat_context), \
    .beat_charged       (beat_charged), \
    .beat_line          (beat_line), \
    .beat_frame_end     (beat_frame_end), \
    .beat_config_write  (beat_config_write), \
    .beat_config_read   (beat_config_read), \
    .beat_pixel         (beat_pixel), \
    .beat_last          (beat_last), \
    .beat_early         (beat_early), \
    .beat_close         (beat_close), \
    .beat_tlast         (beat_tlast), \
    .beat_data          (beat_data), \
    .beat_parity        (beat_parity), \
    .beat_checks        (beat_checks), \
    .beat_skip          (beat_skip), \
    .beat_binned        (beat_binned), \
    .read_value         (read_value), \
    .ring_write_valid   (), \
    .ring_write_context (), \
    .ring_write_word    (), \
    .ring_write_last    (), \
    .ring_write_early   (), \
    .ring_close_valid   (), \
    .ring_close_context (), \
    .ring_return_valid  (), \
    .ring_return_context(), \
    .end_next_valid     (), \
    .end_next_context   (), \
    .line_word          (), \
    .count_dropped      (), \
    .count_merged       (), \
    .count_bad          ()

  frc_binning gold (
    `BINNING_PORTS,
    .beat_frame_start(beat_frame_start[0]),
    .marker_decision (marker_decision[0])
  );

  frc_binning mutant (
    `BINNING_PORTS,
    .beat_frame_start(beat_frame_start[1]),
    .marker_decision (marker_decision[1])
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
  `include "frame_start_binning_state.svh"
  `FRC_STATE(ring_write_word, ring_write_word)
`undef FRC_STATE

  // every other register and latch equal in every cycle
`define FRC_STATE(path, label) \
  always_comb begin \
    state_``label: assert (gold.path == mutant.path); \
  end
  `include "frame_start_binning_state.svh"
`undef FRC_STATE

  // outputs that are not registers
  always_comb begin
    end_next_valid: assert (gold.end_next_valid == mutant.end_next_valid);
    end_next_context: assert (gold.end_next_context == mutant.end_next_context);
    line_word: assert (gold.line_word == mutant.line_word);
    count_dropped: assert (gold.count_dropped == mutant.count_dropped);
    count_merged: assert (gold.count_merged == mutant.count_merged);
    count_bad: assert (gold.count_bad == mutant.count_bad);
  end

  // ring writes since the last reset edge, taken as possible at power-up
  logic written;

  always_ff @(posedge clk) begin
    written <= !reset && (written || gold.ring_write_valid);
  end

  always_comb begin
    if (powerup) assume (written);
  end

  // The word register has no reset and its gate opens in reset, so the
  // header word of the reset cycle stays until the first write after it.
  always_comb begin
    if (gold.ring_write_word != mutant.ring_write_word) ring_write_word_unwritten: assert (!gold.ring_write_valid && !written);
  end

  always_comb begin
    ring_write_word_differs: cover (gold.ring_write_word != mutant.ring_write_word && !reset);
  end

endmodule

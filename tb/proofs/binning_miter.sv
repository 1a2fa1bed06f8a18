// Binning of the block beside the binning of the mutant, both as written
module binning_miter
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
  input  logic                   beat_frame_start,
  input  logic                   beat_frame_end,
  input  logic                   beat_config_write,
  input  logic                   beat_config_read,
  input  logic                   beat_pixel,
  input  logic [1:0]             beat_last,
  input  logic [1:0]             beat_early,
  input  logic                   beat_close,
  input  logic                   beat_tlast,
  input  logic [DATA_BITS-1:0]   beat_data,
  input  logic [PARITY_BITS-1:0] beat_parity,
  input  logic [PARITY_BITS-1:0] beat_checks,
  input  logic                   beat_skip,
  input  logic                   beat_binned,
  input  logic [1:0]             marker_decision,
  input  logic [31:0]            read_value
);

  // The two last flags may differ only on an idle beat record, which is what
  // the ingress proof shows of the mutant.
  logic beat_idle;

  assign beat_idle = !beat_valid && !beat_charged && !beat_line && !beat_frame_start && !beat_frame_end
                   && !beat_config_write && !beat_config_read && !beat_pixel && !beat_close && !beat_tlast;

  always_comb begin
    if (!beat_idle) begin
      assume (beat_last[0] == beat_last[1]);
      assume (beat_early[0] == beat_early[1]);
    end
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
    .beat_frame_start   (beat_frame_start), \
    .beat_frame_end     (beat_frame_end), \
    .beat_config_write  (beat_config_write), \
    .beat_config_read   (beat_config_read), \
    .beat_pixel         (beat_pixel), \
    .beat_close         (beat_close), \
    .beat_tlast         (beat_tlast), \
    .beat_data          (beat_data), \
    .beat_parity        (beat_parity), \
    .beat_checks        (beat_checks), \
    .beat_skip          (beat_skip), \
    .beat_binned        (beat_binned), \
    .marker_decision    (marker_decision), \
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
    .beat_last (beat_last[0]),
    .beat_early(beat_early[0])
  );

  frc_binning mutant (
    `BINNING_PORTS,
    .beat_last (beat_last[1]),
    .beat_early(beat_early[1])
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
  `include "frc_binning_state.svh"
  `FRC_STATE(ring_write_last, ring_write_last)
  `FRC_STATE(ring_write_early, ring_write_early)
`undef FRC_STATE

  // every other register equal in every cycle
`define FRC_STATE(path, label) \
  always_comb begin \
    state_``label: assert (gold.path == mutant.path); \
  end
  `include "frc_binning_state.svh"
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

  // last flags of the ring write
  always_comb begin
    if (gold.ring_write_last != mutant.ring_write_last) ring_write_last_idle: assert (!gold.ring_write_valid);
    if (gold.ring_write_early != mutant.ring_write_early) ring_write_early_idle: assert (!gold.ring_write_valid);
  end

endmodule

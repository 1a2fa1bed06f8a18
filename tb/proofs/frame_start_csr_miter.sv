// Registers and counters of the block twice, fed the two designs' beat_frame_start
module frame_start_csr_miter
  import frc_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                reset,
  input  logic                                                scan_en,
  input  logic [NUM_CONTEXTS-1:0]                             beat_select,
  input  logic                                                beat_config_write,
  input  logic [7:0]                                          beat_address,
  input  logic [31:0]                                         beat_value,
  input  logic [1:0]                                          beat_frame_start,
  input  logic [1:0]                                          frame_decision,
  input  logic                                                count_dropped,
  input  logic                                                count_merged,
  input  logic [3:0]                                          count_merged_context,
  input  logic                                                count_bad,
  input  logic                                                parity_event_valid,
  input  logic [3:0]                                          parity_event_context,
  input  logic [NUM_CONTEXTS*(BUCKET_BITS-FRACTION_BITS)-1:0] bucket_level,
  input  logic [NUM_CONTEXTS*COUNT_BITS-1:0]                  occupancy,
  input  logic [NUM_CONTEXTS*ISP_CREDIT_BITS-1:0]             isp_credits,
  input  logic [NUM_CONTEXTS*2-1:0]                           decision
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

`define CSR_PORTS \
    .clk                 (clk), \
    .reset               (reset), \
    .scan_en             (scan_en), \
    .beat_select         (beat_select), \
    .beat_config_write   (beat_config_write), \
    .beat_address        (beat_address), \
    .beat_value          (beat_value), \
    .read_value          (), \
    .frame_decision      (frame_decision), \
    .count_dropped       (count_dropped), \
    .count_merged        (count_merged), \
    .count_merged_context(count_merged_context), \
    .count_bad           (count_bad), \
    .parity_event_valid  (parity_event_valid), \
    .parity_event_context(parity_event_context), \
    .bucket_level        (bucket_level), \
    .occupancy           (occupancy), \
    .isp_credits         (isp_credits), \
    .decision            (decision), \
    .control_enable      (), \
    .rate                (), \
    .depth               (), \
    .pass_level          (), \
    .decimate_level      (), \
    .high_watermark      (), \
    .low_watermark       (), \
    .max_packet          ()

  frc_csr gold (
    `CSR_PORTS,
    .beat_frame_start(beat_frame_start[0])
  );

  frc_csr mutant (
    `CSR_PORTS,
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
  `include "frame_start_csr_state.svh"
`undef FRC_STATE

  // every register and latch equal in every cycle
`define FRC_STATE(path, label) \
  always_comb begin \
    state_``label: assert (gold.path == mutant.path); \
  end
  `include "frame_start_csr_state.svh"
`undef FRC_STATE

  // read answer, the one output that is not a register
  always_comb begin
    read_value: assert (gold.read_value == mutant.read_value);
  end

endmodule

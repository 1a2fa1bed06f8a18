// One ring bank of the block twice, fed the two binnings' word register
module frame_start_bank_miter
  import frc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      write_valid,
  input  logic [7:0]                write_row,
  input  logic [1:0][WORD_BITS-1:0] write_word,
  input  logic                      read_valid,
  input  logic [7:0]                read_row,
  input  logic [WORD_BITS-1:0]      bus_in,
  input  logic [COUNT_BITS+3:0]     summary_in
);

  // The words differ only until the first write after a reset, as the
  // binning proof allows. Writes are taken as possible at power-up.
  logic written;
  logic powerup;

  initial_step u_initial_step (
    .first(powerup)
  );

  always_ff @(posedge clk) begin
    written <= !reset && (written || write_valid);
  end

  always_comb begin
    if (powerup) assume (written);
    if (write_word[0] != write_word[1]) assume (!write_valid && !written);
  end

`define BANK_PORTS \
    .clk        (clk), \
    .reset      (reset), \
    .scan_en    (scan_en), \
    .write_valid(write_valid), \
    .write_row  (write_row), \
    .read_valid (read_valid), \
    .read_row   (read_row), \
    .queue_full (), \
    .bus_in     (bus_in), \
    .bus_out    (), \
    .summary_in (summary_in), \
    .summary_out()

  frc_bank gold (
    `BANK_PORTS,
    .write_word(write_word[0])
  );

  frc_bank mutant (
    `BANK_PORTS,
    .write_word(write_word[1])
  );

  // Both macros see the same accesses (checked below), so they return the same data.
  always_comb begin
    assume (gold.u_sram.read_data == mutant.u_sram.read_data);
  end

  // common power-up state
`define FRC_STATE(path, label) \
  always_comb begin \
    if (powerup) assume (gold.path == mutant.path); \
  end
  `include "frame_start_bank_state.svh"
  `FRC_STATE(g_slot[0].word, g_slot_0_word)
  `FRC_STATE(g_slot[1].word, g_slot_1_word)
`undef FRC_STATE

  // every other register and latch equal in every cycle
`define FRC_STATE(path, label) \
  always_comb begin \
    state_``label: assert (gold.path == mutant.path); \
  end
  `include "frame_start_bank_state.svh"
`undef FRC_STATE

  // A reset or scan_en loads both slots through their open gates. A word that
  // differs arrives only while the queue is empty, and each slot is written
  // again before it is read.
  logic [1:0] slot_equal;
  logic [1:0] slot_live;

  assign slot_equal[0] = gold.g_slot[0].word == mutant.g_slot[0].word;
  assign slot_equal[1] = gold.g_slot[1].word == mutant.g_slot[1].word;

  for (genvar slot = 0; slot < 2; slot++) begin : g_live
    assign slot_live[slot] = gold.queue_count >= 2'd2 || (gold.queue_count == 2'd1 && gold.queue_head == 1'(slot))
                           || (gold.access_forward && gold.access_slot == 1'(slot));
  end

  always_comb begin
    if (slot_live[0]) slot_0_live: assert (slot_equal[0]);
    if (slot_live[1]) slot_1_live: assert (slot_equal[1]);
    if (!written) unwritten_empty: assert (gold.queue_count == '0 && !gold.access_forward);
  end

  // macro pins that the macro reads
  always_comb begin
    sram_enable: assert (gold.u_sram.enable == mutant.u_sram.enable);
    if (gold.u_sram.enable) begin
      sram_write: assert (gold.u_sram.write == mutant.u_sram.write);
      sram_address: assert (gold.u_sram.address == mutant.u_sram.address);
    end
    if (gold.u_sram.enable && gold.u_sram.write) sram_write_data: assert (gold.u_sram.write_data == mutant.u_sram.write_data);
  end

  // outputs
  always_comb begin
    queue_full: assert (gold.queue_full == mutant.queue_full);
    bus_out: assert (gold.bus_out == mutant.bus_out);
    summary_out: assert (gold.summary_out == mutant.summary_out);
  end

  always_comb begin
    slot_differs: cover (!slot_equal[0] && !reset);
  end

endmodule

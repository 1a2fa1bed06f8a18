// Context registers and counters, written and read by configuration packets
//
// A configuration write in stage I2 loads the registers of its context at the
// next edge, through that context's clock gate, so the following beat already
// sees the new value. Counters take their events from stage I2 as well, and a
// read of stage I2 is answered from the same cycle's registers.
module frc_csr
  import frc_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 reset,
  input  logic                                                 scan_en,

  // configuration packets in stage I2
  input  logic [NUM_CONTEXTS-1:0]                              beat_select,
  input  logic                                                 beat_config_write,
  input  logic [7:0]                                           beat_address,
  input  logic [31:0]                                          beat_value,
  output logic [31:0]                                          read_value,

  // events
  input  logic                                                 beat_frame_start,
  input  logic [1:0]                                           frame_decision,
  input  logic                                                 count_dropped,
  input  logic                                                 count_merged,
  input  logic [3:0]                                           count_merged_context,
  input  logic                                                 count_bad,
  input  logic                                                 parity_event_valid,
  input  logic [3:0]                                           parity_event_context,

  // read-only state
  input  logic [NUM_CONTEXTS*(BUCKET_BITS-FRACTION_BITS)-1:0]  bucket_level,
  input  logic [NUM_CONTEXTS*COUNT_BITS-1:0]                   occupancy,
  input  logic [NUM_CONTEXTS*ISP_CREDIT_BITS-1:0]              isp_credits,
  input  logic [NUM_CONTEXTS*2-1:0]                            decision,

  // configuration
  output logic [NUM_CONTEXTS-1:0]                              control_enable,
  output logic [NUM_CONTEXTS*RATE_BITS-1:0]                    rate,
  output logic [NUM_CONTEXTS*LEVEL_BITS-1:0]                   depth,
  output logic [NUM_CONTEXTS*LEVEL_BITS-1:0]                   pass_level,
  output logic [NUM_CONTEXTS*LEVEL_BITS-1:0]                   decimate_level,
  output logic [NUM_CONTEXTS*COUNT_BITS-1:0]                   high_watermark,
  output logic [NUM_CONTEXTS*COUNT_BITS-1:0]                   low_watermark,
  output logic [NUM_CONTEXTS*COUNT_BITS-1:0]                   max_packet
);

  localparam int WHOLE_BITS = BUCKET_BITS - FRACTION_BITS;
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(RING_WORDS);
  localparam logic [COUNT_BITS-1:0] HALF = COUNT_BITS'(RING_WORDS / 2);

  logic [NUM_CONTEXTS-1:0] parity_select;

  assign parity_select = NUM_CONTEXTS'(1) << parity_event_context;

  // A lost half is counted at a close that no context paid for, so the
  // merged count goes by the packet's context rather than the charge.
  logic [NUM_CONTEXTS-1:0] merged_select;

  assign merged_select = NUM_CONTEXTS'(1) << count_merged_context;

  // clamps shared by every context
  logic [COUNT_BITS-1:0] value_capped;
  logic [COUNT_BITS-1:0] max_packet_new;

  assign value_capped = (beat_value > 32'(RING_WORDS)) ? FULL : beat_value[COUNT_BITS-1:0];
  assign max_packet_new = (beat_value == '0) ? COUNT_BITS'(1) : value_capped;

  // global counter
  // The two error counts stop at all ones rather than wrap, so that a reader
  // that samples them now and then never sees a small count while faults go on.
  logic [COUNTER_BITS-1:0] bad_beats;
  logic                    bad_beats_full;

  assign bad_beats_full = &bad_beats;

  always_ff @(posedge clk) begin
    if (reset) begin
      bad_beats <= '0;
    end else if (count_bad & ~bad_beats_full) begin
      bad_beats <= bad_beats + 1'b1;
    end
  end

  logic [NUM_CONTEXTS-1:0][31:0] context_read;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
    // configuration registers, clocked only by a write to this context
    logic                  config_clk;
    logic                  enable_q;
    logic [RATE_BITS-1:0]  rate_q;
    logic [LEVEL_BITS-1:0] depth_q;
    logic [LEVEL_BITS-1:0] pass_q;
    logic [LEVEL_BITS-1:0] decimate_q;
    logic [COUNT_BITS-1:0] high_q;
    logic [COUNT_BITS-1:0] low_q;
    logic [COUNT_BITS-1:0] max_q;
    logic [COUNT_BITS-1:0] high_new;

    frc_clock_gate u_config_gate (
      .clk        (clk),
      .enable     (beat_config_write & beat_select[c]),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (config_clk)
    );

    assign high_new = (value_capped < max_q) ? max_q : value_capped;

    always_ff @(posedge config_clk) begin
      if (reset) begin
        enable_q <= 1'b0;
        rate_q <= '0;
        depth_q <= '0;
        pass_q <= '0;
        decimate_q <= '0;
        high_q <= FULL;
        low_q <= HALF;
        max_q <= FULL;
      end else begin
        case (beat_address)
          REG_CONTROL: enable_q <= beat_value[0];
          REG_RATE: rate_q <= beat_value[RATE_BITS-1:0];
          REG_DEPTH: depth_q <= beat_value[LEVEL_BITS-1:0];
          REG_PASS_LEVEL: pass_q <= beat_value[LEVEL_BITS-1:0];
          REG_DECIMATE_LEVEL: decimate_q <= beat_value[LEVEL_BITS-1:0];
          REG_HIGH_WATERMARK: high_q <= high_new;
          REG_LOW_WATERMARK: low_q <= value_capped;
          REG_MAX_PACKET: begin
            max_q <= max_packet_new;
            if (max_packet_new > high_q) begin
              high_q <= max_packet_new;
            end
          end
          default: ;
        endcase
      end
    end

    assign control_enable[c] = enable_q;
    assign rate[RATE_BITS*c +: RATE_BITS] = rate_q;
    assign depth[LEVEL_BITS*c +: LEVEL_BITS] = depth_q;
    assign pass_level[LEVEL_BITS*c +: LEVEL_BITS] = pass_q;
    assign decimate_level[LEVEL_BITS*c +: LEVEL_BITS] = decimate_q;
    assign high_watermark[COUNT_BITS*c +: COUNT_BITS] = high_q;
    assign low_watermark[COUNT_BITS*c +: COUNT_BITS] = low_q;
    assign max_packet[COUNT_BITS*c +: COUNT_BITS] = max_q;

    // counters
    logic [COUNTER_BITS-1:0] frames_passed;
    logic [COUNTER_BITS-1:0] frames_buffered;
    logic [COUNTER_BITS-1:0] frames_decimated;
    logic [COUNTER_BITS-1:0] frames_skipped;
    logic [COUNTER_BITS-1:0] beats_dropped;
    logic [COUNTER_BITS-1:0] beats_merged;
    logic [COUNTER_BITS-1:0] parity_errors;
    logic                    parity_errors_full;
    logic                    frame_hit;

    assign parity_errors_full = &parity_errors;

    assign frame_hit = beat_frame_start & beat_select[c];

    always_ff @(posedge clk) begin
      if (reset) begin
        frames_passed <= '0;
        frames_buffered <= '0;
        frames_decimated <= '0;
        frames_skipped <= '0;
      end else if (frame_hit) begin
        case (frame_decision)
          DECISION_PASS: frames_passed <= frames_passed + 1'b1;
          DECISION_BUFFERED: frames_buffered <= frames_buffered + 1'b1;
          DECISION_DECIMATED: frames_decimated <= frames_decimated + 1'b1;
          default: frames_skipped <= frames_skipped + 1'b1;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        beats_dropped <= '0;
        beats_merged <= '0;
        parity_errors <= '0;
      end else begin
        if (count_dropped & beat_select[c]) begin
          beats_dropped <= beats_dropped + 1'b1;
        end
        if (count_merged & merged_select[c]) begin
          beats_merged <= beats_merged + 1'b1;
        end
        if (parity_event_valid & parity_select[c] & ~parity_errors_full) begin
          parity_errors <= parity_errors + 1'b1;
        end
      end
    end

    // read
    logic [WHOLE_BITS-1:0] level;

    assign level = bucket_level[WHOLE_BITS*c +: WHOLE_BITS];

    always_comb begin
      case (beat_address)
        REG_CONTROL: context_read[c] = 32'(enable_q);
        REG_RATE: context_read[c] = 32'(rate_q);
        REG_DEPTH: context_read[c] = 32'(depth_q);
        REG_PASS_LEVEL: context_read[c] = 32'(pass_q);
        REG_DECIMATE_LEVEL: context_read[c] = 32'(decimate_q);
        REG_HIGH_WATERMARK: context_read[c] = 32'(high_q);
        REG_LOW_WATERMARK: context_read[c] = 32'(low_q);
        REG_MAX_PACKET: context_read[c] = 32'(max_q);
        REG_BUCKET: context_read[c] = {{(32 - WHOLE_BITS){level[WHOLE_BITS-1]}}, level};
        REG_OCCUPANCY: context_read[c] = 32'(occupancy[COUNT_BITS*c +: COUNT_BITS]);
        REG_ISP_CREDITS: context_read[c] = 32'(isp_credits[ISP_CREDIT_BITS*c +: ISP_CREDIT_BITS]);
        REG_DECISION: context_read[c] = 32'(decision[2*c +: 2]);
        REG_FRAMES_PASSED: context_read[c] = 32'(frames_passed);
        REG_FRAMES_BUFFERED: context_read[c] = 32'(frames_buffered);
        REG_FRAMES_DECIMATED: context_read[c] = 32'(frames_decimated);
        REG_FRAMES_SKIPPED: context_read[c] = 32'(frames_skipped);
        REG_BEATS_DROPPED: context_read[c] = 32'(beats_dropped);
        REG_BEATS_MERGED: context_read[c] = 32'(beats_merged);
        REG_PARITY_ERRORS: context_read[c] = 32'(parity_errors);
        REG_BAD_BEATS: context_read[c] = 32'(bad_beats);
        default: context_read[c] = '0;
      endcase
    end
  end

  always_comb begin
    read_value = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      read_value |= context_read[c] & {32{beat_select[c]}};
    end
  end

endmodule

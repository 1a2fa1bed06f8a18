// FRC frame-rate arbiter with banked spill buffers
module frc
  import frc_pkg::*;
(
  // clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ref_clk,
  input  logic                   ref_rst_n,

  // ingress stream
  input  logic                   s_axis_tvalid,
  input  logic [DATA_BITS-1:0]   s_axis_tdata,
  input  logic [PARITY_BITS-1:0] s_axis_tuser,
  input  logic [3:0]             s_axis_tdest,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_credit_valid,
  output logic [3:0]             s_axis_credit_dest,

  // egress stream
  output logic                   m_axis_tvalid,
  output logic [DATA_BITS-1:0]   m_axis_tdata,
  output logic [PARITY_BITS-1:0] m_axis_tuser,
  output logic [3:0]             m_axis_tdest,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_credit_valid,
  input  logic [3:0]             m_axis_credit_dest,
  output logic                   parity_error,

  // test
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  // reset and port acceptance
  logic reset;
  logic accept;

  // front end to ring: registers of stage I3, at most one write or return a cycle
  logic                   ring_write_valid;
  logic [3:0]             ring_write_context;
  logic [WORD_BITS-1:0]   ring_write_word;      // [255:0] data, [287:256] parity
  logic                   ring_write_last;      // word ends its packet (count, one-beat packet or early end)
  logic                   ring_write_early;     // word ends its packet before the header's count
  logic                   ring_close_valid;     // open packet ended with no further word: early end at the last word written
  logic [3:0]             ring_close_context;
  logic                   ring_return_valid;    // one credit back to the used count
  logic [3:0]             ring_return_context;

  // configuration to the back end, context c at [9*c +: 9], already clamped
  logic [NUM_CONTEXTS*COUNT_BITS-1:0] high_watermark;
  logic [NUM_CONTEXTS*COUNT_BITS-1:0] max_packet;

  // back end to front end
  logic                   grant_valid;          // ingress credit register, drives s_axis_credit_valid
  logic [3:0]             grant_context;        // drives s_axis_credit_dest
  logic [NUM_CONTEXTS-1:0] early_pending;       // early end recorded, egress has not made its tlast yet
  logic [NUM_CONTEXTS*COUNT_BITS-1:0] occupancy;
  logic [NUM_CONTEXTS*ISP_CREDIT_BITS-1:0] isp_credits;
  logic                   parity_event_valid;
  logic [3:0]             parity_event_context;

  // back end internal wires
  logic [NUM_CONTEXTS*INDEX_BITS-1:0] early_index;
  logic [3:0]                         bank_write_valid;
  logic [7:0]                         bank_write_row;
  logic [3:0]                         bank_read_valid;
  logic [7:0]                         bank_read_row;
  logic [3:0]                         bank_queue_full;
  logic [WORD_BITS-1:0]               read_bus_west;
  logic [WORD_BITS-1:0]               read_bus_middle;
  logic [WORD_BITS-1:0]               read_bus_east;
  logic [WORD_BITS-1:0]               read_bus;
  logic [COUNT_BITS+3:0]              summary_west;
  logic [COUNT_BITS+3:0]              summary_middle;
  logic [COUNT_BITS+3:0]              summary_east;
  logic [COUNT_BITS+3:0]              summary;
  logic                               tag_valid;
  logic                               tag_closing;
  logic [3:0]                         tag_context;
  logic [INDEX_BITS-1:0]              tag_index;
  logic [COUNT_BITS-1:0]              tag_position;
  logic                               send_valid;
  logic [3:0]                         send_context;
  logic                               early_clear_valid;
  logic [3:0]                         early_clear_context;

  // front end internal wires
  logic                                                tick;
  logic                                                decode_valid;
  logic [3:0]                                          decode_dest;
  logic [DATA_BITS-1:0]                                decode_data;
  logic [PARITY_BITS-1:0]                              decode_checks;
  logic                                                beat_valid;
  logic [3:0]                                          beat_context;
  logic [NUM_CONTEXTS-1:0]                             beat_select;
  logic                                                beat_charged;
  logic                                                beat_line;
  logic                                                beat_frame_start;
  logic                                                beat_frame_end;
  logic                                                beat_config_write;
  logic                                                beat_config_read;
  logic                                                beat_pixel;
  logic                                                beat_last;
  logic                                                beat_early;
  logic                                                beat_close;
  logic                                                beat_tlast;
  logic [DATA_BITS-1:0]                                beat_data;
  logic                                                parity_clear;
  logic [PARITY_BITS-1:0]                              beat_parity;
  logic [PARITY_BITS-1:0]                              beat_checks;
  logic                                                beat_skip;
  logic                                                beat_binned;
  logic [1:0]                                          marker_decision;
  logic [1:0]                                          frame_decision;
  logic [FRAME_BEAT_BITS-1:0]                          debit;
  logic [NUM_CONTEXTS*2-1:0]                           decision;
  logic [31:0]                                         read_value;
  logic                                                end_next_valid;
  logic [3:0]                                          end_next_context;
  logic                                                line_word;
  logic                                                count_dropped;
  logic                                                count_merged;
  logic                                                count_bad;
  logic [NUM_CONTEXTS-1:0]                             control_enable;
  logic [NUM_CONTEXTS*RATE_BITS-1:0]                   rate;
  logic [NUM_CONTEXTS*LEVEL_BITS-1:0]                  depth;
  logic [NUM_CONTEXTS*LEVEL_BITS-1:0]                  pass_level;
  logic [NUM_CONTEXTS*LEVEL_BITS-1:0]                  decimate_level;
  logic [NUM_CONTEXTS*COUNT_BITS-1:0]                  low_watermark;
  logic [NUM_CONTEXTS*(BUCKET_BITS-FRACTION_BITS)-1:0] bucket_level;

  // core reset
  frc_reset_sync u_reset_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .scan_mode(scan_mode),
    .reset    (reset)
  );

  // Ports take beats and credits from the fourth edge after rst_n rises:
  // two edges in the synchronizer and one here.
  always_ff @(posedge clk) begin
    if (reset) begin
      accept <= 1'b0;
    end else begin
      accept <= 1'b1;
    end
  end

  // time base
  frc_timebase u_timebase (
    .clk      (clk),
    .reset    (reset),
    .ref_clk  (ref_clk),
    .ref_rst_n(ref_rst_n),
    .scan_mode(scan_mode),
    .tick     (tick)
  );

  // ingress
  frc_ingress u_ingress (
    .clk               (clk),
    .reset             (reset),
    .accept            (accept),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tdest      (s_axis_tdest),
    .s_axis_tlast      (s_axis_tlast),
    .grant_valid       (grant_valid),
    .grant_context     (grant_context),
    .early_pending     (early_pending),
    .end_next_valid    (end_next_valid),
    .end_next_context  (end_next_context),
    .ring_write_valid  (ring_write_valid),
    .ring_write_early  (ring_write_early),
    .ring_write_context(ring_write_context),
    .ring_close_valid  (ring_close_valid),
    .ring_close_context(ring_close_context),
    .decode_valid      (decode_valid),
    .decode_dest       (decode_dest),
    .decode_data       (decode_data),
    .decode_checks     (decode_checks),
    .beat_valid        (beat_valid),
    .beat_context      (beat_context),
    .beat_select       (beat_select),
    .beat_charged      (beat_charged),
    .beat_line         (beat_line),
    .beat_frame_start  (beat_frame_start),
    .beat_frame_end    (beat_frame_end),
    .beat_config_write (beat_config_write),
    .beat_config_read  (beat_config_read),
    .beat_pixel        (beat_pixel),
    .beat_last         (beat_last),
    .beat_early        (beat_early),
    .beat_close        (beat_close),
    .beat_tlast        (beat_tlast),
    .beat_data         (beat_data),
    .beat_parity       (beat_parity),
    .beat_checks       (beat_checks)
  );

  // frame state
  frc_tracker u_tracker (
    .clk             (clk),
    .reset           (reset),
    .decode_dest     (decode_dest),
    .beat_context    (beat_context),
    .beat_select     (beat_select),
    .beat_line       (beat_line),
    .beat_frame_start(beat_frame_start),
    .frame_decision  (frame_decision),
    .line_word       (line_word),
    .beat_skip       (beat_skip),
    .beat_binned     (beat_binned),
    .marker_decision (marker_decision),
    .debit           (debit),
    .decision        (decision)
  );

  // token buckets
  frc_admission u_admission (
    .clk           (clk),
    .reset         (reset),
    .tick          (tick),
    .beat_select   (beat_select),
    .beat_frame_end(beat_frame_end),
    .debit         (debit),
    .frame_decision(frame_decision),
    .control_enable(control_enable),
    .rate          (rate),
    .depth         (depth),
    .pass_level    (pass_level),
    .decimate_level(decimate_level),
    .low_watermark (low_watermark),
    .occupancy     (occupancy),
    .isp_credits   (isp_credits),
    .bucket_level  (bucket_level)
  );

  // binning and ring write request
  frc_binning u_binning (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .decode_valid       (decode_valid),
    .decode_data        (decode_data),
    .decode_checks      (decode_checks),
    .beat_valid         (beat_valid),
    .beat_context       (beat_context),
    .beat_charged       (beat_charged),
    .beat_line          (beat_line),
    .beat_frame_start   (beat_frame_start),
    .beat_frame_end     (beat_frame_end),
    .beat_config_write  (beat_config_write),
    .beat_config_read   (beat_config_read),
    .beat_pixel         (beat_pixel),
    .beat_last          (beat_last),
    .beat_early         (beat_early),
    .beat_close         (beat_close),
    .beat_tlast         (beat_tlast),
    .beat_data          (beat_data),
    .beat_parity        (beat_parity),
    .beat_checks        (beat_checks),
    .beat_skip          (beat_skip),
    .beat_binned        (beat_binned),
    .marker_decision    (marker_decision),
    .read_value         (read_value),
    .ring_write_valid   (ring_write_valid),
    .ring_write_context (ring_write_context),
    .ring_write_word    (ring_write_word),
    .ring_write_last    (ring_write_last),
    .ring_write_early   (ring_write_early),
    .ring_close_valid   (ring_close_valid),
    .ring_close_context (ring_close_context),
    .ring_return_valid  (ring_return_valid),
    .ring_return_context(ring_return_context),
    .end_next_valid     (end_next_valid),
    .end_next_context   (end_next_context),
    .line_word          (line_word),
    .count_dropped      (count_dropped),
    .count_merged       (count_merged),
    .count_bad          (count_bad)
  );

  // registers and counters
  frc_csr u_csr (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .beat_select         (beat_select),
    .beat_config_write   (beat_config_write),
    .beat_address        (beat_data[15:8]),
    .beat_value          (beat_data[63:32]),
    .read_value          (read_value),
    .beat_frame_start    (beat_frame_start),
    .frame_decision      (frame_decision),
    .count_dropped       (count_dropped),
    .count_merged        (count_merged),
    .count_merged_context(beat_context),
    .count_bad           (count_bad),
    .parity_event_valid  (parity_event_valid),
    .parity_event_context(parity_event_context),
    .bucket_level        (bucket_level),
    .occupancy           (occupancy),
    .isp_credits         (isp_credits),
    .decision            (decision),
    .control_enable      (control_enable),
    .rate                (rate),
    .depth               (depth),
    .pass_level          (pass_level),
    .decimate_level      (decimate_level),
    .high_watermark      (high_watermark),
    .low_watermark       (low_watermark),
    .max_packet          (max_packet)
  );

  // ring manager
  frc_ring u_ring (
    .clk                (clk),
    .reset              (reset),
    .accept             (accept),
    .ring_write_valid   (ring_write_valid),
    .ring_write_context (ring_write_context),
    .ring_write_early   (ring_write_early),
    .ring_close_valid   (ring_close_valid),
    .ring_close_context (ring_close_context),
    .ring_return_valid  (ring_return_valid),
    .ring_return_context(ring_return_context),
    .high_watermark     (high_watermark),
    .grant_valid        (grant_valid),
    .grant_context      (grant_context),
    .early_pending      (early_pending),
    .early_index        (early_index),
    .occupancy          (occupancy),
    .bank_write_valid   (bank_write_valid),
    .bank_write_row     (bank_write_row),
    .send_valid         (send_valid),
    .send_context       (send_context),
    .early_clear_valid  (early_clear_valid),
    .early_clear_context(early_clear_context)
  );

  assign s_axis_credit_valid = grant_valid;
  assign s_axis_credit_dest = grant_context;

  // banks, 0 and 2 in the west half, then 1 and 3 on the way east
  frc_bank u_bank_0 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .write_valid(bank_write_valid[0]),
    .write_row  (bank_write_row),
    .write_word (ring_write_word),
    .read_valid (bank_read_valid[0]),
    .read_row   (bank_read_row),
    .queue_full (bank_queue_full[0]),
    .bus_in     ('0),
    .bus_out    (read_bus_west),
    .summary_in ('0),
    .summary_out(summary_west)
  );

  frc_bank u_bank_2 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .write_valid(bank_write_valid[2]),
    .write_row  (bank_write_row),
    .write_word (ring_write_word),
    .read_valid (bank_read_valid[2]),
    .read_row   (bank_read_row),
    .queue_full (bank_queue_full[2]),
    .bus_in     (read_bus_west),
    .bus_out    (read_bus_middle),
    .summary_in (summary_west),
    .summary_out(summary_middle)
  );

  frc_bank u_bank_1 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .write_valid(bank_write_valid[1]),
    .write_row  (bank_write_row),
    .write_word (ring_write_word),
    .read_valid (bank_read_valid[1]),
    .read_row   (bank_read_row),
    .queue_full (bank_queue_full[1]),
    .bus_in     (read_bus_middle),
    .bus_out    (read_bus_east),
    .summary_in (summary_middle),
    .summary_out(summary_east)
  );

  frc_bank u_bank_3 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .write_valid(bank_write_valid[3]),
    .write_row  (bank_write_row),
    .write_word (ring_write_word),
    .read_valid (bank_read_valid[3]),
    .read_row   (bank_read_row),
    .queue_full (bank_queue_full[3]),
    .bus_in     (read_bus_east),
    .bus_out    (read_bus),
    .summary_in (summary_east),
    .summary_out(summary)
  );

  // egress
  frc_egress_sched u_egress_sched (
    .clk                (clk),
    .reset              (reset),
    .accept             (accept),
    .m_axis_credit_valid(m_axis_credit_valid),
    .m_axis_credit_dest (m_axis_credit_dest),
    .ring_write_valid   (ring_write_valid),
    .ring_write_context (ring_write_context),
    .ring_write_last    (ring_write_last),
    .ring_close_valid   (ring_close_valid),
    .ring_close_context (ring_close_context),
    .max_packet         (max_packet),
    .early_pending      (early_pending),
    .queue_full         (bank_queue_full),
    .summary            (summary),
    .read_valid         (bank_read_valid),
    .read_row           (bank_read_row),
    .tag_valid          (tag_valid),
    .tag_closing        (tag_closing),
    .tag_context        (tag_context),
    .tag_index          (tag_index),
    .tag_position       (tag_position),
    .early_clear_valid  (early_clear_valid),
    .early_clear_context(early_clear_context),
    .isp_credits        (isp_credits)
  );

  // parity alarm clear, a write to PARITY_ERRORS of any context
  assign parity_clear = beat_config_write & (beat_data[15:8] == REG_PARITY_ERRORS);

  frc_egress u_egress (
    .clk                 (clk),
    .reset               (reset),
    .bus                 (read_bus),
    .summary             (summary),
    .tag_valid           (tag_valid),
    .tag_closing         (tag_closing),
    .tag_context         (tag_context),
    .tag_index           (tag_index),
    .tag_position        (tag_position),
    .early_pending       (early_pending),
    .early_index         (early_index),
    .parity_clear        (parity_clear),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tdest        (m_axis_tdest),
    .m_axis_tlast        (m_axis_tlast),
    .parity_error        (parity_error),
    .parity_event_valid  (parity_event_valid),
    .parity_event_context(parity_event_context),
    .send_valid          (send_valid),
    .send_context        (send_context),
    .early_clear_valid   (early_clear_valid),
    .early_clear_context (early_clear_context)
  );

  // Chains are stitched after placement, so the outputs are tied until then.
  assign scan_out = '0;

endmodule

// Binning, header rewrite and the ring requests of stage I3
//
// In stage I1 we average every beat into a half beat of same-color pixels,
// whether or not its line is binned. In stage I2 the beat record, the line
// mode and the frame decision give the outcome of the beat: a ring word
// (passed, rewritten, binned or a status answer), a credit given back, a
// close or nothing, and the word is assembled with substituted parity.
module frc_binning
  import frc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // stage I1 beat
  input  logic                     decode_valid,
  input  logic [DATA_BITS-1:0]     decode_data,
  input  logic [PARITY_BITS-1:0]   decode_checks,

  // stage I2 beat record
  input  logic                     beat_valid,
  input  logic [3:0]               beat_context,
  input  logic                     beat_charged,
  input  logic                     beat_line,
  input  logic                     beat_frame_start,
  input  logic                     beat_frame_end,
  input  logic                     beat_config_write,
  input  logic                     beat_config_read,
  input  logic                     beat_pixel,
  input  logic                     beat_last,
  input  logic                     beat_early,
  input  logic                     beat_close,
  input  logic                     beat_tlast,
  input  logic [DATA_BITS-1:0]     beat_data,
  input  logic [PARITY_BITS-1:0]   beat_parity,
  input  logic [PARITY_BITS-1:0]   beat_checks,

  // line mode, frame decision and status value
  input  logic                     beat_skip,
  input  logic                     beat_binned,
  input  logic [1:0]               marker_decision,
  input  logic [31:0]              read_value,

  // ring requests
  output logic                     ring_write_valid,
  output logic [3:0]               ring_write_context,
  output logic [WORD_BITS-1:0]     ring_write_word,
  output logic                     ring_write_last,
  output logic                     ring_write_early,
  output logic                     ring_close_valid,
  output logic [3:0]               ring_close_context,
  output logic                     ring_return_valid,
  output logic [3:0]               ring_return_context,

  // outcome of the beat in stage I2
  output logic                     end_next_valid,
  output logic [3:0]               end_next_context,
  output logic                     line_word,
  output logic                     count_dropped,
  output logic                     count_merged,
  output logic                     count_bad
);

  localparam int HALF_BITS = DATA_BITS / 2;
  localparam int HALF_PARITY_BITS = PARITY_BITS / 2;

  // averages of pixels j and j+2
  logic [HALF_BITS-1:0]        binned_data;
  logic [HALF_PARITY_BITS-1:0] binned_parity;

  for (genvar m = 0; m < 4; m++) begin : g_group
    for (genvar phase = 0; phase < 2; phase++) begin : g_phase
      localparam int FIRST = 4 * m + phase;
      localparam int OUTPUT = 2 * m + phase;

      /* verilator lint_off UNUSEDSIGNAL */
      logic [16:0] sum;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [15:0] mean;
      logic        check;

      assign sum = 17'(decode_data[16*FIRST +: 16]) + 17'(decode_data[16*(FIRST+2) +: 16]);
      assign mean = sum[16:1];
      assign check = ^{decode_checks[2*FIRST +: 2], decode_checks[2*(FIRST+2) +: 2]};
      assign binned_data[16*OUTPUT +: 16] = mean;
      assign binned_parity[2*OUTPUT] = ^mean[7:0] ^ check;
      assign binned_parity[2*OUTPUT+1] = ^mean[15:8] ^ check;
    end
  end

  // Half registers hold no reset, since the beat record qualifies them.
  logic                        half_clk;
  logic [HALF_BITS-1:0]        half_data;
  logic [HALF_PARITY_BITS-1:0] half_parity;

  frc_clock_gate u_half_gate (
    .clk        (clk),
    .enable     (decode_valid),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_data <= binned_data;
    half_parity <= binned_parity;
  end

  // outcome
  logic dropped;
  logic write_header;
  logic write_pass;
  logic binned_pixel;
  logic merge;
  logic write_single;
  logic write_pair;
  logic packet_end;
  logic flush;
  logic close;
  logic write;
  logic give_back;
  logic pending;

  assign dropped = (beat_valid & ~(beat_line | beat_frame_start | beat_frame_end | beat_config_write
                                   | beat_config_read | beat_pixel))
                 | ((beat_line | beat_pixel) & beat_skip);
  assign write_header = (beat_line & ~beat_skip) | beat_frame_start | beat_frame_end | beat_config_read;
  assign write_pass = beat_pixel & ~beat_skip & ~beat_binned;
  assign binned_pixel = beat_pixel & ~beat_skip & beat_binned;
  assign merge = binned_pixel & ~pending & ~beat_last;
  assign write_single = binned_pixel & ~pending & beat_last;
  assign write_pair = binned_pixel & pending;

  // A dropped tlast in a binned line writes the waiting half as the packet's
  // end, paid by the dropped beat's own credit. With no credit we can only
  // close, and the half is lost because its credit went back at the merge.
  assign packet_end = beat_close & ~beat_skip;
  assign flush = packet_end & beat_binned & pending & beat_charged;
  assign close = packet_end & ~flush;

  assign write = write_header | write_pass | write_single | write_pair | flush;
  assign give_back = beat_config_write | merge | (dropped & beat_charged & ~flush);

  // waiting half of a binned pair
  logic                        pending_clk;
  logic [HALF_BITS-1:0]        pending_data;
  logic [HALF_PARITY_BITS-1:0] pending_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (merge) begin
      pending <= 1'b1;
    end else if (write_pair | (beat_valid & beat_tlast)) begin
      pending <= 1'b0;
    end
  end

  frc_clock_gate u_pending_gate (
    .clk        (clk),
    .enable     (merge),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_data <= half_data;
    pending_parity <= half_parity;
  end

  // header rewrite and status answer
  logic [15:0] halved_count;
  logic [63:0] head_data;
  logic [7:0]  head_parity;

  assign halved_count = 16'((17'(beat_data[47:32]) + 17'd1) >> 1);

  always_comb begin
    head_data = beat_data[63:0];
    if (beat_config_read) begin
      head_data = {read_value, 16'd0, beat_data[15:8], TYPE_STATUS};
    end else if (beat_line) begin
      head_data[15:8] = {7'd0, beat_binned};
      if (beat_binned) begin
        head_data[47:32] = halved_count;
      end
    end else begin
      head_data[15:8] = {6'd0, marker_decision};
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_head_parity
    assign head_parity[b] = ^head_data[8*b +: 8] ^ beat_checks[b];
  end

  // word select
  logic [DATA_BITS-1:0]        header_data;
  logic [PARITY_BITS-1:0]      header_parity;
  logic                        low_pending;
  logic [HALF_BITS-1:0]        low_data;
  logic [HALF_PARITY_BITS-1:0] low_parity;
  logic [DATA_BITS-1:0]        word_data;
  logic [PARITY_BITS-1:0]      word_parity;

  assign header_data = {beat_config_read ? {(DATA_BITS - 64){1'b0}} : beat_data[DATA_BITS-1:64], head_data};
  assign header_parity = {beat_config_read ? beat_checks[PARITY_BITS-1:8] : beat_parity[PARITY_BITS-1:8], head_parity};

  assign low_pending = write_pair | flush;
  assign low_data = low_pending ? pending_data : half_data;
  assign low_parity = low_pending ? pending_parity : half_parity;

  always_comb begin
    if (write_header) begin
      word_data = header_data;
      word_parity = header_parity;
    end else if (write_pass) begin
      word_data = beat_data;
      word_parity = beat_parity;
    end else begin
      word_data = {write_pair ? half_data : {HALF_BITS{1'b0}}, low_data};
      word_parity = {write_pair ? half_parity : {HALF_PARITY_BITS{1'b0}}, low_parity};
    end
  end

  // ring requests
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_write_valid <= 1'b0;
      ring_write_context <= '0;
      ring_write_last <= 1'b0;
      ring_write_early <= 1'b0;
      ring_close_valid <= 1'b0;
      ring_close_context <= '0;
      ring_return_valid <= 1'b0;
      ring_return_context <= '0;
    end else begin
      ring_write_valid <= write;
      ring_write_context <= beat_context;
      ring_write_last <= beat_last | flush;
      ring_write_early <= beat_early | flush;
      ring_close_valid <= close;
      ring_close_context <= beat_context;
      ring_return_valid <= give_back;
      ring_return_context <= beat_context;
    end
  end

  // The word register holds no reset, since ring_write_valid qualifies it.
  logic word_clk;

  frc_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (write),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    ring_write_word <= {word_parity, word_data};
  end

  // events
  assign end_next_valid = (write & (beat_early | flush)) | close;
  assign end_next_context = beat_context;
  assign line_word = write & ~(beat_frame_start | beat_frame_end | beat_config_read);
  assign count_dropped = dropped & beat_charged;
  // A pair counts as merged once its second half arrives, or once its held
  // half is lost at an unpaid close. A held half that a dropped tlast writes
  // out was not merged with anything, so it does not count.
  assign count_merged = write_pair | (close & beat_binned & pending);
  assign count_bad = dropped & ~beat_charged;

endmodule

// Frame state of every context: decision, line mode and words for the debit
module frc_tracker
  import frc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // header context in stage I1
  input  logic [3:0]                    decode_dest,

  // stage I2 beat
  input  logic [3:0]                    beat_context,
  input  logic [NUM_CONTEXTS-1:0]       beat_select,
  input  logic                          beat_line,
  input  logic                          beat_frame_start,
  input  logic [1:0]                    frame_decision,
  input  logic                          line_word,

  // mode of the beat and its frame
  output logic                          beat_skip,
  output logic                          beat_binned,
  output logic [1:0]                    marker_decision,
  output logic [FRAME_BEAT_BITS-1:0]    debit,
  output logic [NUM_CONTEXTS*2-1:0]     decision
);

  // per context
  logic [NUM_CONTEXTS-1:0][1:0]                 current;
  logic [NUM_CONTEXTS-1:0][FRAME_BEAT_BITS-1:0] words;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
    logic [1:0]                 frame;
    logic [FRAME_BEAT_BITS-1:0] count;
    logic [FRAME_BEAT_BITS-1:0] count_next;
    logic                       start_hit;

    assign start_hit = beat_frame_start & beat_select[c];
    assign count_next = count + 1'b1;

    always_ff @(posedge clk) begin
      if (reset) begin
        frame <= DECISION_PASS;
      end else if (start_hit) begin
        frame <= frame_decision;
      end
    end

    // line words since the frame start, saturating
    always_ff @(posedge clk) begin
      if (reset) begin
        count <= '0;
      end else if (start_hit) begin
        count <= '0;
      end else if (line_word & beat_select[c] & ~&count) begin
        count <= count_next;
      end
    end

    assign current[c] = frame;
    assign words[c] = count;
    assign decision[2*c +: 2] = frame;
  end

  // decision of the beat's context
  logic [1:0] context_decision;

  always_comb begin
    context_decision = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      context_decision |= current[c] & {2{beat_select[c]}};
    end
  end

  // The debit is registered a cycle ahead for the header in stage I1, and
  // the beat in stage I2 is added on the way, so a frame end hands the bucket
  // loop a plain register.
  logic [NUM_CONTEXTS-1:0]    dest_select;
  logic [FRAME_BEAT_BITS-1:0] dest_words;
  logic [FRAME_BEAT_BITS-1:0] dest_words_next;
  logic                       same_context;

  assign dest_select = NUM_CONTEXTS'(1) << decode_dest;
  assign same_context = beat_context == decode_dest;

  always_comb begin
    dest_words = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      dest_words |= words[c] & {FRAME_BEAT_BITS{dest_select[c]}};
    end
  end

  assign dest_words_next = (&dest_words) ? dest_words : dest_words + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      debit <= '0;
    end else if (same_context & beat_frame_start) begin
      debit <= '0;
    end else if (same_context & line_word) begin
      debit <= dest_words_next;
    end else begin
      debit <= dest_words;
    end
  end

  // line mode, held for the pixel beats of the packet
  logic packet_skip;
  logic packet_binned;

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_skip <= 1'b0;
      packet_binned <= 1'b0;
    end else if (beat_line) begin
      packet_skip <= context_decision == DECISION_SKIPPED;
      packet_binned <= context_decision == DECISION_DECIMATED;
    end
  end

  assign beat_skip = beat_line ? (context_decision == DECISION_SKIPPED) : packet_skip;
  assign beat_binned = beat_line ? (context_decision == DECISION_DECIMATED) : packet_binned;
  assign marker_decision = beat_frame_start ? frame_decision : context_decision;

endmodule

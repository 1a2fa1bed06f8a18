// Token buckets and frame decisions
//
// Each context has a fixed-point bucket that gains RATE on a tick and loses
// the frame's line words at its frame end, both in one sum, which is then
// capped at DEPTH and floored. A frame start is decided from the registered
// bucket, at the earliest one cycle after a frame end, so the level compares
// never sit inside the bucket loop.
module frc_admission
  import frc_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 reset,
  input  logic                                                 tick,

  // frame markers in stage I2, with the debit already registered
  input  logic [NUM_CONTEXTS-1:0]                              beat_select,
  input  logic                                                 beat_frame_end,
  input  logic [FRAME_BEAT_BITS-1:0]                           debit,
  output logic [1:0]                                           frame_decision,

  // configuration
  input  logic [NUM_CONTEXTS-1:0]                              control_enable,
  input  logic [NUM_CONTEXTS*RATE_BITS-1:0]                    rate,
  input  logic [NUM_CONTEXTS*LEVEL_BITS-1:0]                   depth,
  input  logic [NUM_CONTEXTS*LEVEL_BITS-1:0]                   pass_level,
  input  logic [NUM_CONTEXTS*LEVEL_BITS-1:0]                   decimate_level,
  input  logic [NUM_CONTEXTS*COUNT_BITS-1:0]                   low_watermark,

  // back end
  input  logic [NUM_CONTEXTS*COUNT_BITS-1:0]                   occupancy,
  input  logic [NUM_CONTEXTS*ISP_CREDIT_BITS-1:0]              isp_credits,

  // whole beats in every bucket
  output logic [NUM_CONTEXTS*(BUCKET_BITS-FRACTION_BITS)-1:0]  bucket_level
);

  localparam int WHOLE_BITS = BUCKET_BITS - FRACTION_BITS;
  localparam int SUM_BITS = BUCKET_BITS + 2;
  localparam logic [SUM_BITS-1:0] FLOOR = {{(SUM_BITS - BUCKET_BITS + 1){1'b1}}, {(BUCKET_BITS - 1){1'b0}}};

  logic [NUM_CONTEXTS-1:0][1:0] context_decision;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
    logic [BUCKET_BITS-1:0] bucket;
    logic                   debit_hit;
    logic [SUM_BITS-1:0]    gain;
    logic [SUM_BITS-1:0]    loss;
    logic [SUM_BITS-1:0]    cap;
    logic [SUM_BITS-1:0]    total;
    logic [SUM_BITS-1:0]    headroom;
    logic                   over;
    logic                   under;

    assign debit_hit = beat_frame_end & beat_select[c];

    // The gain is registered with its tick, one cycle late, to keep the
    // wide tick fanout out of the loop.
    logic                 gain_valid;
    logic [RATE_BITS-1:0] gain_rate;

    always_ff @(posedge clk) begin
      if (reset) begin
        gain_valid <= 1'b0;
        gain_rate <= '0;
      end else begin
        gain_valid <= tick;
        gain_rate <= tick ? rate[RATE_BITS*c +: RATE_BITS] : '0;
      end
    end

    assign gain = SUM_BITS'(gain_rate);
    assign loss = debit_hit ? SUM_BITS'({debit, FRACTION_BITS'(0)}) : '0;
    assign cap = SUM_BITS'({depth[LEVEL_BITS*c +: LEVEL_BITS], FRACTION_BITS'(0)});

    // The cap test is its own sum beside the update, not a compare after it,
    // to keep the loop to one adder and a select.
    assign total = {{(SUM_BITS - BUCKET_BITS){bucket[BUCKET_BITS-1]}}, bucket} + gain - loss;
    assign headroom = cap - {{(SUM_BITS - BUCKET_BITS){bucket[BUCKET_BITS-1]}}, bucket} - gain + loss;
    assign over = headroom[SUM_BITS-1];
    assign under = $signed(total) < $signed(FLOOR);

    always_ff @(posedge clk) begin
      if (reset) begin
        bucket <= '0;
      end else if (gain_valid | debit_hit) begin
        if (over) begin
          bucket <= cap[BUCKET_BITS-1:0];
        end else if (under) begin
          bucket <= FLOOR[BUCKET_BITS-1:0];
        end else begin
          bucket <= total[BUCKET_BITS-1:0];
        end
      end
    end

    // level compares
    logic [WHOLE_BITS-1:0] level;
    logic                  pass_ok;
    logic                  decimate_ok;
    logic                  behind;

    assign level = bucket[BUCKET_BITS-1:FRACTION_BITS];
    assign pass_ok = $signed(level) >= $signed({1'b0, pass_level[LEVEL_BITS*c +: LEVEL_BITS]});
    assign decimate_ok = $signed(level) >= $signed({1'b0, decimate_level[LEVEL_BITS*c +: LEVEL_BITS]});
    assign behind = (occupancy[COUNT_BITS*c +: COUNT_BITS] > low_watermark[COUNT_BITS*c +: COUNT_BITS])
                  | (isp_credits[ISP_CREDIT_BITS*c +: ISP_CREDIT_BITS] == '0);

    always_comb begin
      if (!control_enable[c]) begin
        context_decision[c] = DECISION_PASS;
      end else if (pass_ok) begin
        context_decision[c] = behind ? DECISION_BUFFERED : DECISION_PASS;
      end else if (decimate_ok) begin
        context_decision[c] = DECISION_DECIMATED;
      end else begin
        context_decision[c] = DECISION_SKIPPED;
      end
    end

    assign bucket_level[WHOLE_BITS*c +: WHOLE_BITS] = level;
  end

  always_comb begin
    frame_decision = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      frame_decision |= context_decision[c] & {2{beat_select[c]}};
    end
  end

endmodule

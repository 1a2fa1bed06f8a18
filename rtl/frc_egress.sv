// Egress port stage: tlast, closing beat, port registers and the parity check.
//
// Each live read tag from the scheduler takes the word on the read bus into
// the m_axis registers. TLAST comes from the header length, from a match with
// the context's recorded early end, or is the closing beat itself. The byte
// checks are taken from the port registers a cycle later, so every beat that
// leaves is checked, closing beats included.
module frc_egress
  import frc_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  // read bus and tag
  input  logic [WORD_BITS-1:0]                bus,
  input  logic [COUNT_BITS+3:0]               summary,
  input  logic                                tag_valid,
  input  logic                                tag_closing,
  input  logic [3:0]                          tag_context,
  input  logic [INDEX_BITS-1:0]               tag_index,
  input  logic [COUNT_BITS-1:0]               tag_position,

  // early-end records
  input  logic [NUM_CONTEXTS-1:0]             early_pending,
  input  logic [NUM_CONTEXTS*INDEX_BITS-1:0]  early_index,
  input  logic                                parity_clear,

  // egress port
  output logic                                m_axis_tvalid,
  output logic [DATA_BITS-1:0]                m_axis_tdata,
  output logic [PARITY_BITS-1:0]              m_axis_tuser,
  output logic [3:0]                          m_axis_tdest,
  output logic                                m_axis_tlast,
  output logic                                parity_error,

  // events
  output logic                                parity_event_valid,
  output logic [3:0]                          parity_event_context,
  output logic                                send_valid,
  output logic [3:0]                          send_context,
  output logic                                early_clear_valid,
  output logic [3:0]                          early_clear_context
);

  localparam int N = NUM_CONTEXTS;

  // early-end match
  logic                  record_valid;
  logic [INDEX_BITS-1:0] record_index;
  logic                  early_hit;

  always_comb begin
    record_valid = 1'b0;
    record_index = '0;
    for (int c = 0; c < N; c++) begin
      if (tag_context == 4'(c)) begin
        record_valid = early_pending[c];
        record_index = early_index[INDEX_BITS*c +: INDEX_BITS];
      end
    end
  end

  assign early_hit = tag_valid & ~tag_closing & record_valid & (record_index == tag_index);

  // count end
  logic [COUNT_BITS-1:0] pixel_count;
  logic                  header;
  logic                  count_last;
  logic                  last;
  logic                  word_valid;

  assign header = tag_position == '0;
  assign count_last = header ? summary[COUNT_BITS] : (tag_position == pixel_count);
  assign word_valid = tag_valid & ~tag_closing;
  assign last = tag_closing | early_hit | count_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_count <= '0;
    end else if (word_valid && header) begin
      pixel_count <= summary[COUNT_BITS-1:0];
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tuser <= '0;
      m_axis_tdest <= 4'd0;
      m_axis_tlast <= 1'b0;
      send_valid <= 1'b0;
      send_context <= 4'd0;
      early_clear_valid <= 1'b0;
      early_clear_context <= 4'd0;
    end else begin
      m_axis_tvalid <= tag_valid;
      m_axis_tdata <= bus[DATA_BITS-1:0] & {DATA_BITS{word_valid}};
      m_axis_tuser <= (bus[WORD_BITS-1:DATA_BITS] & {PARITY_BITS{word_valid}})
                    | {PARITY_BITS{tag_valid & tag_closing}};
      m_axis_tdest <= tag_context;
      m_axis_tlast <= tag_valid & last;
      send_valid <= word_valid;
      send_context <= tag_context;
      early_clear_valid <= tag_valid & (tag_closing | early_hit);
      early_clear_context <= tag_context;
    end
  end

  // parity check
  logic [PARITY_BITS-1:0] byte_check;

  for (genvar i = 0; i < PARITY_BITS; i++) begin : g_check
    assign byte_check[i] = ^{m_axis_tdata[8*i +: 8], m_axis_tuser[i]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parity_error <= 1'b0;
      parity_event_valid <= 1'b0;
      parity_event_context <= 4'd0;
    end else begin
      parity_event_valid <= m_axis_tvalid & (|byte_check);
      parity_event_context <= m_axis_tdest;
      // A mismatch in the clear's cycle wins, so no fault is lost.
      if (m_axis_tvalid && (|byte_check)) begin
        parity_error <= 1'b1;
      end else if (parity_clear) begin
        parity_error <= 1'b0;
      end
    end
  end

endmodule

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

  // UNITS TO BE WIRED

endmodule

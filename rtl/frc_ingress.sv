// Ingress port, byte checks, framing and sender credits
//
// We register the port, then decode the header and take every byte check in
// the next cycle. In the cycle after that each beat is charged against the
// credits the sender holds and placed in its packet: a header is accepted or
// its packet is dropped to tlast, and a pixel beat is written or dropped. The
// verdict leaves as one beat record in stage I2, which the later stages only
// refine for skipped and binned lines.
module frc_ingress
  import frc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     accept,

  // ingress stream
  input  logic                     s_axis_tvalid,
  input  logic [DATA_BITS-1:0]     s_axis_tdata,
  input  logic [PARITY_BITS-1:0]   s_axis_tuser,
  input  logic [3:0]               s_axis_tdest,
  input  logic                     s_axis_tlast,

  // back end
  input  logic                     grant_valid,
  input  logic [3:0]               grant_context,
  input  logic [NUM_CONTEXTS-1:0]  early_pending,

  // early ends the back end has not seen yet
  input  logic                     end_next_valid,
  input  logic [3:0]               end_next_context,
  input  logic                     ring_write_valid,
  input  logic                     ring_write_early,
  input  logic [3:0]               ring_write_context,
  input  logic                     ring_close_valid,
  input  logic [3:0]               ring_close_context,

  // stage I1 beat
  output logic                     decode_valid,
  output logic [3:0]               decode_dest,
  output logic [DATA_BITS-1:0]     decode_data,
  output logic [PARITY_BITS-1:0]   decode_checks,

  // stage I2 beat record
  output logic                     beat_valid,
  output logic [3:0]               beat_context,
  output logic [NUM_CONTEXTS-1:0]  beat_select,
  output logic                     beat_charged,
  output logic                     beat_line,
  output logic                     beat_frame_start,
  output logic                     beat_frame_end,
  output logic                     beat_config_write,
  output logic                     beat_config_read,
  output logic                     beat_pixel,
  output logic                     beat_last,
  output logic                     beat_early,
  output logic                     beat_close,
  output logic                     beat_tlast,
  output logic [DATA_BITS-1:0]     beat_data,
  output logic [PARITY_BITS-1:0]   beat_parity,
  output logic [PARITY_BITS-1:0]   beat_checks
);

  localparam logic [15:0] MAX_COUNT = 16'(RING_WORDS - 1);

  // port registers
  logic                   port_valid;
  logic [DATA_BITS-1:0]   port_data;
  logic [PARITY_BITS-1:0] port_parity;
  logic [3:0]             port_dest;
  logic                   port_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_dest <= '0;
      port_last <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid & accept;
      port_dest <= s_axis_tdest;
      port_last <= s_axis_tlast;
    end
  end

  // The wide data registers have no reset, since a valid bit qualifies them.
  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_parity <= s_axis_tuser;
  end

  // byte checks
  logic [PARITY_BITS-1:0] port_checks;

  for (genvar b = 0; b < PARITY_BITS; b++) begin : g_check
    assign port_checks[b] = ^{port_parity[b], port_data[8*b +: 8]};
  end

  // header decode
  logic [7:0]  port_type;
  logic [15:0] port_count;

  assign port_type = port_data[7:0];
  assign port_count = port_data[47:32];

  logic [PARITY_BITS-1:0] decode_parity;
  logic                   decode_last;
  logic                   decode_line;
  logic                   decode_frame_start;
  logic                   decode_frame_end;
  logic                   decode_config_write;
  logic                   decode_config_read;
  logic                   decode_count_ok;
  logic                   decode_count_zero;
  logic [COUNT_BITS-1:0]  decode_count;
  logic                   decode_bad;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
      decode_dest <= '0;
      decode_last <= 1'b0;
      decode_line <= 1'b0;
      decode_frame_start <= 1'b0;
      decode_frame_end <= 1'b0;
      decode_config_write <= 1'b0;
      decode_config_read <= 1'b0;
      decode_count_ok <= 1'b0;
      decode_count_zero <= 1'b0;
      decode_count <= '0;
      decode_bad <= 1'b0;
    end else begin
      decode_valid <= port_valid;
      decode_dest <= port_dest;
      decode_last <= port_last;
      decode_line <= port_type == TYPE_LINE;
      decode_frame_start <= port_type == TYPE_FRAME_START;
      decode_frame_end <= port_type == TYPE_FRAME_END;
      decode_config_write <= port_type == TYPE_CONFIG_WRITE;
      decode_config_read <= port_type == TYPE_CONFIG_READ;
      decode_count_ok <= port_count <= MAX_COUNT;
      decode_count_zero <= port_count == 16'd0;
      decode_count <= port_count[COUNT_BITS-1:0];
      decode_bad <= |port_checks;
    end
  end

  always_ff @(posedge clk) begin
    decode_data <= port_data;
    decode_parity <= port_parity;
    decode_checks <= port_checks;
  end

  // framing state
  logic                  packet_open;
  logic [3:0]            packet_context;
  logic [COUNT_BITS-1:0] remaining;
  logic [COUNT_BITS-1:0] missing;

  // sender credits
  logic [COUNT_BITS-1:0]   held [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0] held_nonzero;
  logic                    grant_late_valid;
  logic [3:0]              grant_late_context;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_nonzero
    assign held_nonzero[c] = |held[c];
  end

  // charge
  logic                    start;
  logic [3:0]              charge_context;
  logic [NUM_CONTEXTS-1:0] charge_select;
  logic                    charged;

  assign start = ~packet_open;
  assign charge_context = start ? decode_dest : packet_context;
  assign charge_select = NUM_CONTEXTS'(1) << charge_context;
  assign charged = decode_valid & |(held_nonzero & charge_select);

  // early ends still on their way to early_pending
  logic                    end_now_valid;
  logic [3:0]              end_now_context;
  logic                    end_late_valid;
  logic [3:0]              end_late_context;
  logic [NUM_CONTEXTS-1:0] dest_select;
  logic                    pending_hit;

  assign end_now_valid = (ring_write_valid & ring_write_early) | ring_close_valid;
  assign end_now_context = ring_close_valid ? ring_close_context : ring_write_context;
  assign dest_select = NUM_CONTEXTS'(1) << decode_dest;

  assign pending_hit = |(early_pending & dest_select)
                     | (end_next_valid & (end_next_context == decode_dest))
                     | (end_now_valid & (end_now_context == decode_dest))
                     | (end_late_valid & (end_late_context == decode_dest));

  // header checks
  logic known;
  logic header_ok;

  assign known = decode_line | decode_frame_start | decode_frame_end | decode_config_write | decode_config_read;
  assign header_ok = start & charged & ~decode_bad & known & (decode_count_ok | ~decode_line) & ~pending_hit;

  // pixel beats
  logic in_count;
  logic own;
  logic written;
  logic [COUNT_BITS-1:0] header_count;

  assign in_count = remaining != '0;
  assign own = decode_dest == packet_context;
  assign written = ~start & charged & in_count & own;
  assign header_count = (header_ok & decode_line) ? decode_count : '0;

  // beat record
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_context <= '0;
      beat_select <= '0;
      beat_charged <= 1'b0;
      beat_line <= 1'b0;
      beat_frame_start <= 1'b0;
      beat_frame_end <= 1'b0;
      beat_config_write <= 1'b0;
      beat_config_read <= 1'b0;
      beat_pixel <= 1'b0;
      beat_last <= 1'b0;
      beat_early <= 1'b0;
      beat_close <= 1'b0;
      beat_tlast <= 1'b0;
    end else begin
      beat_valid <= decode_valid;
      beat_context <= charge_context;
      beat_select <= decode_valid ? charge_select : '0;
      beat_charged <= charged;
      beat_line <= header_ok & decode_line;
      beat_frame_start <= header_ok & decode_frame_start;
      beat_frame_end <= header_ok & decode_frame_end;
      beat_config_write <= header_ok & decode_config_write;
      beat_config_read <= header_ok & decode_config_read;
      beat_pixel <= written;
      if (start) begin
        beat_last <= decode_last | ~decode_line | decode_count_zero;
        beat_early <= decode_last & decode_line & ~decode_count_zero;
      end else begin
        beat_last <= decode_last | (missing == COUNT_BITS'(1));
        beat_early <= decode_last & (missing > COUNT_BITS'(1));
      end
      beat_close <= decode_valid & ~start & ~written & decode_last & (missing != '0);
      beat_tlast <= decode_valid & decode_last;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= decode_data;
    beat_parity <= decode_parity;
    beat_checks <= decode_checks;
  end

  // Positions count every beat of the packet and missing counts the words
  // still owed to the header, so a packet with a dropped beat ends early.
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_open <= 1'b0;
      packet_context <= '0;
      remaining <= '0;
      missing <= '0;
    end else if (decode_valid) begin
      packet_open <= ~decode_last;
      if (start) begin
        packet_context <= decode_dest;
        remaining <= header_count;
        missing <= header_count;
      end else begin
        if (in_count) begin
          remaining <= remaining - 1'b1;
        end
        if (written) begin
          missing <= missing - 1'b1;
        end
      end
    end
  end

  // A grant counts here one edge after the grant register loads, so only a
  // beat sampled after the credit reached the port can use it.
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_late_valid <= 1'b0;
      grant_late_context <= '0;
      end_late_valid <= 1'b0;
      end_late_context <= '0;
    end else begin
      grant_late_valid <= grant_valid;
      grant_late_context <= grant_context;
      end_late_valid <= end_now_valid;
      end_late_context <= end_now_context;
    end
  end

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_held
    logic grant_hit;
    logic charge_hit;

    assign grant_hit = grant_late_valid & (grant_late_context == 4'(c));
    assign charge_hit = charged & charge_select[c];

    always_ff @(posedge clk) begin
      if (reset) begin
        held[c] <= '0;
      end else if (grant_hit & ~charge_hit) begin
        held[c] <= held[c] + 1'b1;
      end else if (charge_hit & ~grant_hit) begin
        held[c] <= held[c] - 1'b1;
      end
    end
  end

endmodule

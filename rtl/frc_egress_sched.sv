// Egress scheduler: ISP credits, packet-atomic round robin and read issue.
//
// A winner is chosen every cycle among contexts with a visible header and at
// least MAX_PACKET credits, complete packets first, and registered, so a
// packet starts one cycle after the arbitration that saw its header. The
// context on the egress competes with its next packet while its current one
// ends, before its credits for that packet are known, so a second winner
// without it is registered beside the first. Its credits are checked as the
// packet ends, and the second winner starts when they fall short. Within a
// packet we issue one read a cycle while words are visible and credits last.
// The length is only known when the header reaches the read holding register,
// two reads later, so a packet of up to three words may have been over-read:
// those reads are killed, their credits and words given back, and the read
// pointer set to the word after the packet. Early ends are taken from the
// egress (tlast made on the recorded word) or, when the recorded word has
// already left, closed with an issued closing beat.
module frc_egress_sched
  import frc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   accept,

  // ISP credit port
  input  logic                                   m_axis_credit_valid,
  input  logic [3:0]                             m_axis_credit_dest,

  // ring writes as they become visible
  input  logic                                   ring_write_valid,
  input  logic [3:0]                             ring_write_context,
  input  logic                                   ring_write_last,
  input  logic                                   ring_close_valid,
  input  logic [3:0]                             ring_close_context,

  // configuration and ring state
  input  logic [NUM_CONTEXTS*COUNT_BITS-1:0]     max_packet,
  input  logic [NUM_CONTEXTS-1:0]                early_pending,

  // banks
  input  logic [3:0]                             queue_full,
  input  logic [COUNT_BITS+3:0]                  summary,
  output logic [3:0]                             read_valid,
  output logic [7:0]                             read_row,

  // egress
  output logic                                   tag_valid,
  output logic                                   tag_closing,
  output logic [3:0]                             tag_context,
  output logic [INDEX_BITS-1:0]                  tag_index,
  output logic [COUNT_BITS-1:0]                  tag_position,
  input  logic                                   early_clear_valid,
  input  logic [3:0]                             early_clear_context,

  // status
  output logic [NUM_CONTEXTS*ISP_CREDIT_BITS-1:0] isp_credits
);

  localparam int N = NUM_CONTEXTS;
  localparam int R = ROWS_PER_CONTEXT;
  localparam int LENGTH_BITS = COUNT_BITS + 1;

  // index and row helpers
  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(RING_WORDS - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [7:0] next_row(input logic [7:0] row, input logic [INDEX_BITS-1:0] index,
                                         input logic [7:0] base);
    if (index[1:0] != 2'd3) begin
      return row;
    end
    return (index[INDEX_BITS-1:2] == (INDEX_BITS - 2)'(R - 1)) ? base : row + 1'b1;
  endfunction

  function automatic logic [7:0] context_base(input logic [3:0] context_number);
    logic [7:0] base;
    base = '0;
    for (int c = 0; c < N; c++) begin
      if (context_number == 4'(c)) begin
        base = 8'(c * R);
      end
    end
    return base;
  endfunction

  // ISP credit port register
  logic       credit_valid;
  logic [3:0] credit_context;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_valid <= 1'b0;
      credit_context <= 4'd0;
    end else begin
      credit_valid <= m_axis_credit_valid & accept;
      credit_context <= m_axis_credit_dest;
    end
  end

  // per-context state
  logic [ISP_CREDIT_BITS-1:0] credits [N];
  logic [COUNT_BITS-1:0]      visible_words [N];
  logic [COUNT_BITS-1:0]      complete_packets [N];
  logic [INDEX_BITS-1:0]      read_pointer [N];
  logic [7:0]                 read_pointer_row [N];
  logic [N-1:0]               credits_enough;

  logic [N-1:0] has_words;
  logic [N-1:0] has_credit;
  logic [N-1:0] port_credit;
  logic [N-1:0] has_complete;
  logic [N-1:0] next_complete;
  logic [N-1:0] one_word;
  logic [N-1:0] write_here;
  logic [N-1:0] last_here;
  logic [N-1:0] close_here;

  for (genvar c = 0; c < N; c++) begin : g_flags
    assign has_words[c] = visible_words[c] != '0;
    assign one_word[c] = visible_words[c] == COUNT_BITS'(1);
    assign port_credit[c] = credit_valid & (credit_context == 4'(c));
    // A credit still in the port register already counts for the current packet's next read,
    // as the counter takes it in the same cycle.
    assign has_credit[c] = (credits[c] != '0) | port_credit[c];
    assign has_complete[c] = complete_packets[c] != '0;
    assign write_here[c] = ring_write_valid & (ring_write_context == 4'(c));
    assign last_here[c] = write_here[c] & ring_write_last;
    assign close_here[c] = ring_close_valid & (ring_close_context == 4'(c));
  end

  // current packet
  logic                   in_packet;
  logic [3:0]             current;
  logic [N-1:0]           current_hot;
  logic [7:0]             current_base;
  logic [INDEX_BITS-1:0]  current_pointer;
  logic [7:0]             current_row;
  logic [1:0]             current_bank;
  logic [INDEX_BITS-1:0]  header_pointer;
  logic [COUNT_BITS-1:0]  position;
  logic                   length_known;
  logic [LENGTH_BITS-1:0] remaining;
  logic                   remaining_one;

  // registered winners, the second without the current context
  logic                   winner_valid;
  logic [3:0]             winner;
  logic [N-1:0]           winner_hot;
  logic                   winner_from_current;
  logic                   other_valid;
  logic [3:0]             other;
  logic [N-1:0]           other_hot;
  logic                   other_complete;
  logic [3:0]             round_robin_last;

  // issued reads, one stage per bank pipeline stage
  logic                   stage0_access;
  logic                   stage0_live;
  logic                   stage0_closing;
  logic [3:0]             stage0_context;
  logic [INDEX_BITS-1:0]  stage0_index;
  logic [1:0]             stage0_bank;
  logic [COUNT_BITS-1:0]  stage0_position;
  logic                   stage1_live;
  logic                   stage1_closing;
  logic [3:0]             stage1_context;
  logic [INDEX_BITS-1:0]  stage1_index;
  logic [COUNT_BITS-1:0]  stage1_position;
  logic                   stage2_live;
  logic                   stage2_closing;
  logic [3:0]             stage2_context;
  logic [2:0]             stage_current;
  logic [INDEX_BITS-1:0]  stage2_index;
  logic [COUNT_BITS-1:0]  stage2_position;

  // bank hold
  logic stall;

  assign stall = stage0_access & queue_full[stage0_bank];

  // header summary at the read holding register
  logic [COUNT_BITS-1:0] summary_count;
  logic                  summary_length1;
  logic                  summary_length2;
  logic                  summary_length3;
  logic                  summary_length4;
  logic                  header_seen;
  logic                  short_done;
  logic                  short_last;
  logic [LENGTH_BITS-1:0] summary_length;

  assign summary_count = summary[COUNT_BITS-1:0];
  assign summary_length1 = summary[COUNT_BITS];
  assign summary_length2 = summary[COUNT_BITS+1];
  assign summary_length3 = summary[COUNT_BITS+2];
  assign summary_length4 = summary[COUNT_BITS+3];
  assign summary_length = summary_length1 ? LENGTH_BITS'(1) : LENGTH_BITS'(summary_count) + 1'b1;

  assign header_seen = in_packet & stage2_live & ~stage2_closing & (stage2_position == '0)
                     & stage_current[2];

  // One to three reads are out when the header comes back, so two bits of
  // the position are enough here.
  logic [1:0] issued;

  assign issued = position[1:0];
  assign short_done = header_seen & (summary_length1
                    | (summary_length2 & issued[1])
                    | (summary_length3 & (issued == 2'd3)));
  assign short_last = header_seen & ((summary_length2 & (issued == 2'd1))
                    | (summary_length3 & (issued == 2'd2))
                    | (summary_length4 & (issued == 2'd3)));

  // current context views
  logic current_words;
  logic current_credit;
  logic current_early;
  logic current_in_flight;
  logic current_next_complete;
  logic current_one_word;

  assign current_words = |(has_words & current_hot);
  assign current_credit = |(has_credit & current_hot);
  assign current_early = |(early_pending & current_hot);
  assign current_next_complete = |(next_complete & current_hot);
  assign current_one_word = |(one_word & current_hot);
  assign current_in_flight = |({stage2_live, stage1_live, stage0_live} & stage_current);

  // same-context continuation
  // When a short packet ends and no other context has won, the words read
  // ahead already belong to this context's next packet, which starts at once
  // if its credits cover it. They are renumbered instead of discarded, so a
  // run of one-beat packets of one context keeps the egress busy.
  logic [ISP_CREDIT_BITS-1:0] current_credits;
  logic [ISP_CREDIT_BITS-1:0] current_limit;
  logic                       cover_zero;
  logic                       cover_one;
  logic                       cover_two;
  logic [1:0]                 read_ahead;
  logic                       convert;
  logic                       ahead0;
  logic                       ahead1;

  always_comb begin
    current_credits = '0;
    current_limit = '0;
    for (int c = 0; c < N; c++) begin
      if (current_hot[c]) begin
        current_credits = current_credits | credits[c];
        current_limit = current_limit | ISP_CREDIT_BITS'(max_packet[COUNT_BITS*c +: COUNT_BITS]);
      end
    end
  end

  assign cover_zero = current_credits >= current_limit;
  assign cover_one = (current_credits + 1'b1) >= current_limit;
  assign cover_two = (current_credits + ISP_CREDIT_BITS'(2)) >= current_limit;
  assign read_ahead = issued - 2'(summary_length);

  // The current context continues from the read holding point when it won,
  // or when nobody did, since its read pointer is only written back as the
  // packet ends. A win taken in a continuation's own cycle counted the packet
  // that ended there, so the next packet must be complete itself or no
  // complete packet may wait elsewhere. With an early end pending the
  // current packet is not the early-ended one only when a second packet is
  // complete, as no packet enters behind an early end.
  logic winner_current;
  logic follow_cover;
  logic early_done;

  assign early_done = in_packet & early_clear_valid & (early_clear_context == current);

  assign winner_current = in_packet & |(winner_hot & current_hot);
  assign follow_cover = ((read_ahead == 2'd0) & cover_zero & current_words & current_credit)
                      | ((read_ahead == 2'd1) & cover_one)
                      | ((read_ahead == 2'd2) & cover_two);
  assign convert = short_done & ~stall & ~early_done & follow_cover
                 & (~current_early | current_next_complete)
                 & (~winner_valid | winner_current)
                 & (current_next_complete | ~other_complete);
  assign ahead0 = stage0_live & stage_current[0] & (LENGTH_BITS'(stage0_position) >= summary_length);
  assign ahead1 = stage1_live & stage_current[1] & (LENGTH_BITS'(stage1_position) >= summary_length);

  // issue decision
  logic closing_now;
  logic issue_current;
  logic start_now;
  logic issue_read;
  logic last_now;
  logic packet_end;

  // The winner taken from the current context starts only with its credits
  // in hand, otherwise the second winner does. As the short packet ends, the
  // second winner starts when the current context won but does not continue.
  logic winner_ok;
  logic select_other;
  logic candidate_valid;
  logic fresh_start;
  logic [3:0] candidate;
  logic [N-1:0] candidate_hot;
  logic [N-1:0] started_hot;

  assign winner_ok = ~winner_from_current | |(winner_hot & credits_enough);
  assign select_other = in_packet ? winner_current : ~winner_ok;
  assign candidate = select_other ? other : winner;
  assign candidate_hot = select_other ? other_hot : winner_hot;
  // A packet started after a short packet stays in that cycle's arbitration,
  // so a winner naming it in the next cycle is stale.
  assign candidate_valid = (select_other ? other_valid : winner_valid) & ~|(candidate_hot & started_hot);
  assign fresh_start = ~in_packet & candidate_valid & ~stall;

  // No packet enters behind an early end, so the early-ended packet is the
  // current one when no second packet is complete, and its recorded word is
  // the last word of the context. The egress marks that word, so the packet
  // ends as the word is read, not when it leaves. When it was read ahead in a
  // continuation, the packet ends once nothing is left to read, and the next
  // one starts in that cycle, as after a short packet.
  logic early_current;
  logic early_last;
  logic early_drained;

  assign early_current = current_early & ~current_next_complete;
  assign early_last = early_current & current_one_word;
  assign early_drained = in_packet & early_current & ~current_words & current_in_flight;

  // The recorded word has left without its tlast, so the packet is closed.
  assign closing_now = in_packet & length_known & current_early & ~current_words & ~current_in_flight
                     & current_credit & ~early_done & ~stall;

  assign issue_current = in_packet & (~short_done | convert) & ~early_done & current_words & current_credit & ~stall;
  assign start_now = fresh_start | (((short_done & ~convert) | early_drained) & candidate_valid & ~stall);
  assign issue_read = issue_current | start_now;

  assign last_now = short_last | (length_known & remaining_one);
  assign packet_end = short_done | early_done | closing_now | early_drained
                    | (issue_current & (last_now | early_last));

  // candidate pointers
  logic [INDEX_BITS-1:0] winner_pointer;
  logic [7:0]            winner_row;
  logic [7:0]            winner_base;
  logic [1:0]            winner_bank;


  always_comb begin
    winner_pointer = '0;
    winner_row = '0;
    winner_bank = '0;
    for (int c = 0; c < N; c++) begin
      if (candidate_hot[c]) begin
        winner_pointer = winner_pointer | read_pointer[c];
        winner_row = winner_row | read_pointer_row[c];
        winner_bank = winner_bank | 2'(read_pointer[c][1:0] + 2'(c));
      end
    end
  end

  assign winner_base = context_base(candidate);

  // issue
  logic [INDEX_BITS-1:0] issue_pointer;
  logic [7:0]            issue_row;
  logic [N-1:0]          issue_hot;
  logic [1:0]            issue_bank;

  assign issue_pointer = start_now ? winner_pointer : current_pointer;
  assign issue_row = start_now ? winner_row : current_row;
  assign issue_hot = issue_read ? (start_now ? candidate_hot : current_hot) : '0;

  // Word i of context c sits in bank (i + c) mod 4. The current bank is kept in
  // a register beside its pointer and the winner's offset is a constant per
  // context, so the late start_now select gains no adder.
  assign issue_bank = start_now ? winner_bank : current_bank;

  for (genvar bank = 0; bank < 4; bank++) begin : g_read
    assign read_valid[bank] = issue_read & (issue_bank == 2'(bank));
  end

  assign read_row = issue_row;

  // over-read give-back after a short packet
  logic [1:0]            give_back;
  logic [INDEX_BITS-1:0] short_next;
  logic [INDEX_BITS-1:0] short_sum;

  assign give_back = (short_done & ~convert) ? read_ahead : 2'd0;
  assign short_sum = header_pointer + INDEX_BITS'(summary_length);
  assign short_next = ({1'b0, header_pointer} + (INDEX_BITS + 1)'(summary_length) >= (INDEX_BITS + 1)'(RING_WORDS))
                    ? short_sum - INDEX_BITS'(RING_WORDS) : short_sum;

  logic kill0;
  logic kill1;

  assign kill0 = short_done & ~convert & ahead0;
  assign kill1 = short_done & ~convert & ahead1;

  // position of the next read, renumbered on a continuation
  logic [COUNT_BITS-1:0] issue_position;

  assign issue_position = convert ? COUNT_BITS'(read_ahead) : position;

  // words left to issue, with the one-left flag kept in a register
  logic [LENGTH_BITS-1:0] remaining_at_header;
  logic [LENGTH_BITS-1:0] remaining_next;
  logic                   remaining_one_next;

  assign remaining_at_header = summary_length - LENGTH_BITS'(position);

  always_comb begin
    if (header_seen) begin
      remaining_next = issue_current ? remaining_at_header - 1'b1 : remaining_at_header;
      remaining_one_next = issue_current ? (remaining_at_header == LENGTH_BITS'(2))
                                         : (remaining_at_header == LENGTH_BITS'(1));
    end else begin
      remaining_next = issue_current ? remaining - 1'b1 : remaining;
      remaining_one_next = issue_current ? (remaining == LENGTH_BITS'(2)) : remaining_one;
    end
  end

  // current packet registers
  logic [INDEX_BITS-1:0] current_pointer_next;
  logic [7:0]            current_row_next;
  logic [1:0]            current_bank_next;

  always_comb begin
    current_pointer_next = current_pointer;
    current_row_next = current_row;
    current_bank_next = current_bank;
    if (start_now) begin
      current_pointer_next = next_index(winner_pointer);
      current_row_next = next_row(winner_row, winner_pointer, winner_base);
      current_bank_next = winner_bank + 1'b1;
    end else if (issue_current) begin
      current_pointer_next = next_index(current_pointer);
      current_row_next = next_row(current_row, current_pointer, current_base);
      current_bank_next = current_bank + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      current <= 4'd0;
      current_hot <= '0;
      current_base <= '0;
      current_pointer <= '0;
      current_row <= '0;
      current_bank <= '0;
      header_pointer <= '0;
      position <= '0;
      length_known <= 1'b0;
      remaining <= '0;
      remaining_one <= 1'b0;
    end else begin
      remaining <= remaining_next;
      remaining_one <= remaining_one_next;
      current_pointer <= current_pointer_next;
      current_row <= current_row_next;
      current_bank <= current_bank_next;
      if (start_now) begin
        in_packet <= 1'b1;
        current <= candidate;
        current_hot <= candidate_hot;
        current_base <= winner_base;
        header_pointer <= winner_pointer;
        position <= COUNT_BITS'(1);
        length_known <= 1'b0;
      end else begin
        if (packet_end) begin
          in_packet <= 1'b0;
        end
        if (issue_current) begin
          position <= issue_position + 1'b1;
        end else if (convert) begin
          position <= issue_position;
        end
        if (header_seen) begin
          length_known <= 1'b1;
        end
        if (convert) begin
          in_packet <= 1'b1;
          header_pointer <= short_next;
          length_known <= 1'b0;
        end
      end
    end
  end

  // stages
  always_ff @(posedge clk) begin
    if (reset) begin
      stage0_access <= 1'b0;
      stage0_live <= 1'b0;
      stage0_closing <= 1'b0;
      stage0_context <= '0;
      stage0_index <= '0;
      stage0_bank <= '0;
      stage0_position <= '0;
      stage1_live <= 1'b0;
      stage1_closing <= 1'b0;
      stage1_context <= '0;
      stage1_index <= '0;
      stage1_position <= '0;
      stage2_live <= 1'b0;
      stage2_closing <= 1'b0;
      stage2_context <= '0;
      stage2_index <= '0;
      stage2_position <= '0;
    end else begin
      if (stall) begin
        if (kill0) begin
          stage0_live <= 1'b0;
        end
        stage1_live <= 1'b0;
        stage1_closing <= 1'b0;
      end else begin
        stage0_access <= issue_read;
        stage0_live <= issue_read | closing_now;
        stage0_closing <= closing_now;
        stage0_context <= (start_now ? candidate : current);
        stage0_index <= issue_pointer;
        stage0_bank <= issue_bank;
        stage0_position <= start_now ? '0 : issue_position;
        stage1_live <= stage0_live & ~kill0;
        stage1_closing <= stage0_closing;
      end
      stage1_context <= stage0_context;
      stage1_index <= stage0_index;
      stage1_position <= (convert & ahead0) ? stage0_position - COUNT_BITS'(summary_length) : stage0_position;
      stage2_live <= stage1_live & ~kill1;
      stage2_closing <= stage1_closing;
      stage2_context <= stage1_context;
      stage2_index <= stage1_index;
      stage2_position <= (convert & ahead1) ? stage1_position - COUNT_BITS'(summary_length) : stage1_position;
    end
  end

  // Each stage's context is compared with the current one a cycle ahead, so
  // the in-flight test is a register read.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_current <= '1;
    end else begin
      if (!stall) begin
        stage_current[0] <= 1'b1;
      end
      stage_current[1] <= start_now ? (stage0_context == candidate) : stage_current[0];
      stage_current[2] <= start_now ? (stage1_context == candidate) : stage_current[1];
    end
  end

  assign tag_valid = stage2_live;
  assign tag_closing = stage2_closing;
  assign tag_context = stage2_context;
  assign tag_index = stage2_index;
  assign tag_position = stage2_position;

  // per-context counters
  for (genvar c = 0; c < N; c++) begin : g_counter
    logic                       credit_here;
    logic                       take_here;
    logic                       end_here;
    logic [1:0]                 back_here;
    logic [ISP_CREDIT_BITS-1:0] credits_limit;

    assign credit_here = port_credit[c];
    assign take_here = issue_hot[c] | (closing_now & current_hot[c]);
    assign end_here = packet_end & current_hot[c];
    assign back_here = current_hot[c] ? give_back : 2'd0;
    assign credits_limit = ISP_CREDIT_BITS'(max_packet[COUNT_BITS*c +: COUNT_BITS]);

    // The issue decision arrives late, so every possible step of the two
    // counters is summed ahead from the registers and the decision only selects.
    logic [ISP_CREDIT_BITS-1:0] credits_step [6];
    logic [COUNT_BITS-1:0]      words_step [6];
    logic [2:0]                 credits_select;
    logic [2:0]                 words_select;

    for (genvar step = 0; step < 6; step++) begin : g_step
      assign credits_step[step] = credits[c] + ISP_CREDIT_BITS'(step) - ISP_CREDIT_BITS'(1);
      assign words_step[step] = visible_words[c] + COUNT_BITS'(step) - COUNT_BITS'(1);
    end

    assign credits_select = 3'd1 + 3'(credit_here) - 3'(take_here) + 3'(back_here);
    assign words_select = 3'd1 + 3'(write_here[c]) - 3'(issue_hot[c]) + 3'(back_here);

    // The flag counts this cycle's reads and given-back credits, so it is exact in the next
    // arbitration. A credit arriving now counts a cycle later, as for every context.
    logic [3:0] enough_step;
    logic [1:0] enough_select;

    assign enough_step[0] = credits[c] > credits_limit;
    for (genvar step = 1; step < 4; step++) begin : g_enough
      assign enough_step[step] = credits_step[step] >= credits_limit;
    end

    assign enough_select = 2'd1 - 2'(take_here) + back_here;

    always_ff @(posedge clk) begin
      if (reset) begin
        credits[c] <= '0;
        visible_words[c] <= '0;
        complete_packets[c] <= '0;
        credits_enough[c] <= 1'b0;
      end else begin
        credits[c] <= credits_step[credits_select];
        visible_words[c] <= words_step[words_select];
        complete_packets[c] <= complete_packets[c] + COUNT_BITS'(last_here[c]) + COUNT_BITS'(close_here[c])
                             - COUNT_BITS'(end_here);
        credits_enough[c] <= enough_step[enough_select];
      end
    end

    // read pointer written back at the end of each packet
    always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer[c] <= '0;
        read_pointer_row[c] <= 8'(c * R);
      end else if (short_done && current_hot[c]) begin
        read_pointer[c] <= short_next;
        read_pointer_row[c] <= current_base + 8'(short_next[INDEX_BITS-1:2]);
      end else if (packet_end && current_hot[c]) begin
        // A packet that ends while the next one starts has issued nothing in that cycle.
        read_pointer[c] <= start_now ? current_pointer : current_pointer_next;
        read_pointer_row[c] <= start_now ? current_row : current_row_next;
      end
    end

    assign isp_credits[ISP_CREDIT_BITS*c +: ISP_CREDIT_BITS] = credits[c];
  end

  // arbitration
  logic [N-1:0] excluded;
  logic [N-1:0] next_visible;
  logic [N-1:0] eligible;
  logic [N-1:0] preferred;
  logic [N-1:0] request;
  logic [N-1:0] other_eligible;
  logic [N-1:0] other_preferred;
  logic [N-1:0] other_request;
  logic [N-1:0] current_mask;
  logic [3:0]   pick;
  logic [3:0]   other_pick;

  function automatic logic [3:0] round_robin(input logic [N-1:0] request_in, input logic [3:0] last);
    logic [3:0] chosen;
    chosen = '0;
    for (int c = N - 1; c >= 0; c--) begin
      if (request_in[c]) begin
        chosen = 4'(c);
      end
    end
    for (int c = N - 1; c >= 0; c--) begin
      if (request_in[c] && (4'(c) > last)) begin
        chosen = 4'(c);
      end
    end
    return chosen;
  endfunction

  // The current context competes only with a packet after its current one:
  // a second complete packet, or words beyond the last one left to read. Its
  // credits are checked as the packet ends. A winner that waits behind a
  // full write queue stays in the round robin.
  always_comb begin
    excluded = fresh_start ? candidate_hot : '0;
    current_mask = in_packet ? current_hot : '0;
    for (int c = 0; c < N; c++) begin
      next_complete[c] = complete_packets[c][COUNT_BITS-1:1] != '0;
      next_visible[c] = ((length_known & remaining_one) | short_last)
                      & ((visible_words[c][COUNT_BITS-1:1] != '0) | (has_words[c] & write_here[c]));
      if (current_mask[c]) begin
        eligible[c] = next_complete[c] | (has_complete[c] & last_here[c]) | (~early_pending[c] & next_visible[c]);
        preferred[c] = next_complete[c] | (has_complete[c] & last_here[c]);
      end else begin
        eligible[c] = (has_words[c] | write_here[c]) & credits_enough[c] & ~excluded[c];
        preferred[c] = eligible[c] & (has_complete[c] | last_here[c]);
      end
    end
    request = (|preferred) ? preferred : eligible;
    other_eligible = eligible & ~current_mask;
    other_preferred = preferred & ~current_mask;
    other_request = (|other_preferred) ? other_preferred : other_eligible;
    pick = round_robin(request, round_robin_last);
    other_pick = round_robin(other_request, round_robin_last);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      winner_valid <= 1'b0;
      winner <= 4'd0;
      winner_hot <= '0;
      winner_from_current <= 1'b0;
      other_valid <= 1'b0;
      other <= 4'd0;
      other_hot <= '0;
      other_complete <= 1'b0;
      started_hot <= '0;
      round_robin_last <= 4'(N - 1);
    end else begin
      winner_valid <= |request;
      winner <= pick;
      winner_from_current <= |(request & current_mask) & |(current_mask & (N'(1) << pick));
      other_valid <= |other_request;
      other <= other_pick;
      other_complete <= |other_preferred;
      for (int c = 0; c < N; c++) begin
        winner_hot[c] <= (|request) & (pick == 4'(c));
        other_hot[c] <= (|other_request) & (other_pick == 4'(c));
      end
      started_hot <= start_now ? candidate_hot : '0;
      if (start_now) begin
        round_robin_last <= candidate;
      end
    end
  end

endmodule

// Ring manager: write pointers, occupancy, used counts, ingress credit grants
// and early-end records for every context.
//
// A word written for context c goes to bank (index + c) mod 4 at row
// c*R + index/4, and the pointer wraps at RING_WORDS by compare. The used
// count rises with each grant and falls with each returned credit and each
// word sent on the egress. Grants go round robin to contexts below their high
// watermark, one a cycle at most and only once the port accepts. An early end
// is recorded at the word that carries it, or at the last written word on a
// close, until the egress reports the tlast it made there.
module frc_ring
  import frc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  accept,

  // requests from the front end (stage I3)
  input  logic                                  ring_write_valid,
  input  logic [3:0]                            ring_write_context,
  input  logic                                  ring_write_early,
  input  logic                                  ring_close_valid,
  input  logic [3:0]                            ring_close_context,
  input  logic                                  ring_return_valid,
  input  logic [3:0]                            ring_return_context,
  input  logic [NUM_CONTEXTS*COUNT_BITS-1:0]    high_watermark,

  // ingress credit grant
  output logic                                  grant_valid,
  output logic [3:0]                            grant_context,

  // status
  output logic [NUM_CONTEXTS-1:0]               early_pending,
  output logic [NUM_CONTEXTS*INDEX_BITS-1:0]    early_index,
  output logic [NUM_CONTEXTS*COUNT_BITS-1:0]    occupancy,

  // bank writes
  output logic [3:0]                            bank_write_valid,
  output logic [7:0]                            bank_write_row,

  // egress events
  input  logic                                  send_valid,
  input  logic [3:0]                            send_context,
  input  logic                                  early_clear_valid,
  input  logic [3:0]                            early_clear_context
);

  localparam int N = NUM_CONTEXTS;
  localparam int R = ROWS_PER_CONTEXT;

  logic [INDEX_BITS-1:0] write_pointer [N];
  logic [COUNT_BITS-1:0] ring_count [N];
  logic [COUNT_BITS-1:0] used_count [N];
  logic                  early_valid [N];
  logic [INDEX_BITS-1:0] early_word [N];
  logic [3:0]            grant_last;

  // write routing
  logic [INDEX_BITS-1:0] write_index;
  logic [7:0]            write_base;

  always_comb begin
    write_index = '0;
    write_base = '0;
    for (int c = 0; c < N; c++) begin
      if (ring_write_context == 4'(c)) begin
        write_index = write_pointer[c];
        write_base = 8'(c * R);
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_write_valid[bank] = ring_write_valid & (2'(write_index[1:0] + ring_write_context[1:0]) == 2'(bank));
  end

  assign bank_write_row = write_base + 8'(write_index[INDEX_BITS-1:2]);

  // grant choice
  logic [N-1:0] grant_request;
  logic [N-1:0] grant_upper;
  logic [3:0]   grant_pick;
  logic         grant_found;

  // The grant register reaches the used count an edge later, so a context
  // granted last cycle must still have room for one more.
  always_comb begin
    for (int c = 0; c < N; c++) begin
      if (grant_valid && grant_context == 4'(c)) begin
        grant_request[c] = (COUNT_BITS + 1)'(used_count[c]) + 1'b1 < (COUNT_BITS + 1)'(high_watermark[COUNT_BITS*c +: COUNT_BITS]);
      end else begin
        grant_request[c] = used_count[c] < high_watermark[COUNT_BITS*c +: COUNT_BITS];
      end
      grant_upper[c] = grant_request[c] & (4'(c) > grant_last);
    end
    grant_pick = '0;
    for (int c = N - 1; c >= 0; c--) begin
      if (grant_request[c]) begin
        grant_pick = 4'(c);
      end
    end
    for (int c = N - 1; c >= 0; c--) begin
      if (grant_upper[c]) begin
        grant_pick = 4'(c);
      end
    end
    grant_found = |grant_request;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      grant_context <= 4'd0;
      grant_last <= 4'(N - 1);
    end else begin
      grant_valid <= accept & grant_found;
      if (accept && grant_found) begin
        grant_context <= grant_pick;
        grant_last <= grant_pick;
      end
    end
  end

  // per-context state
  for (genvar c = 0; c < N; c++) begin : g_context
    logic write_here;
    logic send_here;
    logic grant_here;
    logic return_here;
    logic close_here;

    assign write_here = ring_write_valid & (ring_write_context == 4'(c));
    assign send_here = send_valid & (send_context == 4'(c));
    assign grant_here = grant_valid & (grant_context == 4'(c));
    assign return_here = ring_return_valid & (ring_return_context == 4'(c));
    assign close_here = ring_close_valid & (ring_close_context == 4'(c));

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer[c] <= '0;
        ring_count[c] <= '0;
        used_count[c] <= '0;
      end else begin
        if (write_here) begin
          write_pointer[c] <= (write_pointer[c] == INDEX_BITS'(RING_WORDS - 1)) ? '0 : write_pointer[c] + 1'b1;
        end
        ring_count[c] <= ring_count[c] + COUNT_BITS'(write_here) - COUNT_BITS'(send_here);
        used_count[c] <= used_count[c] + COUNT_BITS'(grant_here) - COUNT_BITS'(return_here) - COUNT_BITS'(send_here);
      end
    end

    // early-end record
    always_ff @(posedge clk) begin
      if (reset) begin
        early_valid[c] <= 1'b0;
        early_word[c] <= '0;
      end else if (write_here && ring_write_early) begin
        early_valid[c] <= 1'b1;
        early_word[c] <= write_pointer[c];
      end else if (close_here) begin
        early_valid[c] <= 1'b1;
        early_word[c] <= (write_pointer[c] == '0) ? INDEX_BITS'(RING_WORDS - 1) : write_pointer[c] - 1'b1;
      end else if (early_clear_valid && early_clear_context == 4'(c)) begin
        early_valid[c] <= 1'b0;
      end
    end

    assign early_pending[c] = early_valid[c];
    assign early_index[INDEX_BITS*c +: INDEX_BITS] = early_word[c];
    assign occupancy[COUNT_BITS*c +: COUNT_BITS] = ring_count[c];
  end

endmodule

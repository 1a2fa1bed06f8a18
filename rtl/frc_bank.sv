// One ring bank: write holding queue, read priority, forwarding and the read
// register on the shared read bus.
//
// The bank makes one macro access a cycle. A read in the read address
// register goes ahead of a queued write unless the two-entry queue is full,
// in which case the oldest write goes and the read is held for a cycle
// (queue_full tells the scheduler to hold too). A read of a row that is still
// queued takes the queued word. The read register and a short header summary
// are ANDed with a registered select and ORed onto the bus that passes
// through the bank.
module frc_bank
  import frc_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // write from the ring manager
  input  logic                       write_valid,
  input  logic [7:0]                 write_row,
  input  logic [WORD_BITS-1:0]       write_word,

  // read from the scheduler
  input  logic                       read_valid,
  input  logic [7:0]                 read_row,
  output logic                       queue_full,

  // shared read bus
  input  logic [WORD_BITS-1:0]       bus_in,
  output logic [WORD_BITS-1:0]       bus_out,
  input  logic [COUNT_BITS+3:0]      summary_in,
  output logic [COUNT_BITS+3:0]      summary_out
);

  localparam int SUMMARY_BITS = COUNT_BITS + 4;

  // holding queue state
  logic [1:0]           queue_count;
  logic                 queue_head;
  logic [7:0]           slot_row [2];
  logic [WORD_BITS-1:0] slot_word [2];

  // read pipeline
  logic                 address_valid;
  logic [7:0]           address_row;
  logic                 access_valid;
  logic                 access_forward;
  logic                 access_slot;
  logic                 hold_valid;
  logic [WORD_BITS-1:0] hold_word;
  logic [SUMMARY_BITS-1:0] hold_summary;

  // macro port
  logic                 macro_enable;
  logic                 macro_write;
  logic [7:0]           macro_address;
  logic [WORD_BITS-1:0] macro_read_word;

  logic read_go;
  logic write_go;
  logic push_slot;
  logic forward_hit;

  assign queue_full = queue_count == 2'd2;
  assign read_go = address_valid & ~queue_full;
  assign write_go = ~read_go & (queue_count != 2'd0);

  // With a full queue a write always leaves, so the new entry takes the head slot.
  assign push_slot = queue_head ^ queue_count[0];

  // Only the head can be queued while a read goes, because the queue is not full.
  assign forward_hit = (queue_count == 2'd1) & (slot_row[queue_head] == address_row);

  // queue control
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
      queue_head <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, write_valid} - {1'b0, write_go};
      queue_head <= queue_head ^ write_go;
    end
  end

  // queue slots
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic                 slot_load;
    logic                 slot_clk;
    logic [7:0]           row;
    logic [WORD_BITS-1:0] word;

    assign slot_load = write_valid & (push_slot == 1'(slot));

    frc_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_load),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      row <= write_row;
      word <= write_word;
    end

    assign slot_row[slot] = row;
    assign slot_word[slot] = word;
  end

  // read address register, held while the queue is full
  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      address_row <= 8'd0;
    end else if (!(address_valid && queue_full)) begin
      address_valid <= read_valid;
      address_row <= read_row;
    end
  end

  // macro access
  assign macro_enable = read_go | write_go;
  assign macro_write = write_go;
  assign macro_address = read_go ? address_row : slot_row[queue_head];

  frc_sram_288 u_sram (
    .clk       (clk),
    .enable    (macro_enable),
    .write     (macro_write),
    .address   (macro_address),
    .write_data(slot_word[queue_head]),
    .read_data (macro_read_word)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      access_forward <= 1'b0;
      access_slot <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      access_valid <= read_go;
      access_forward <= read_go & forward_hit;
      access_slot <= queue_head;
      hold_valid <= access_valid;
    end
  end

  // read holding register and header summary
  logic [WORD_BITS-1:0]    read_word;
  logic [15:0]             header_count;
  logic                    header_line;
  logic [SUMMARY_BITS-1:0] read_summary;
  logic                    hold_clk;

  assign read_word = access_forward ? slot_word[access_slot] : macro_read_word;

  // The summary is only used when this word is a header: lengths one to four
  // and the pixel count, so the scheduler can end a short packet without a decode.
  assign header_count = read_word[47:32];
  assign header_line = read_word[7:0] == TYPE_LINE;
  assign read_summary[COUNT_BITS-1:0] = header_line ? header_count[COUNT_BITS-1:0] : '0;
  assign read_summary[COUNT_BITS] = ~header_line | (header_count == 16'd0);
  assign read_summary[COUNT_BITS+1] = header_line & (header_count == 16'd1);
  assign read_summary[COUNT_BITS+2] = header_line & (header_count == 16'd2);
  assign read_summary[COUNT_BITS+3] = header_line & (header_count == 16'd3);

  frc_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (access_valid),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= read_word;
    hold_summary <= read_summary;
  end

  // bus drive
  assign bus_out = bus_in | (hold_word & {WORD_BITS{hold_valid}});
  assign summary_out = summary_in | (hold_summary & {SUMMARY_BITS{hold_valid}});

endmodule

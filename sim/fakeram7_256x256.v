// Simulation model of the kit's fakeram7_256x256 macro: a write replaces the word
// (the kit's own model ORs it in), and a read returns the word before the write.
module fakeram7_256x256 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [7:0]    addr_in,
  input  wire [255:0]  wd_in,
  output reg  [255:0]  rd_out
);

  reg [255:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule

// Bank macros as a box whose read data the miter drives
module frc_sram_288 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [287:0] write_data,
  output logic [287:0] read_data
);

  // Left undriven, so the proof script makes it a free value.
  logic [287:0] free_data;

  assign read_data = free_data;

endmodule

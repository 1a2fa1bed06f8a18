// One 256 x 288 bank word store: one 256x256 data macro and one 256x32 parity macro
module frc_sram_288 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [287:0] write_data,
  output logic [287:0] read_data
);

  fakeram7_256x256 u_data (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data[255:0]),
    .rd_out (read_data[255:0])
  );

  fakeram7_256x32 u_parity (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data[287:256]),
    .rd_out (read_data[287:256])
  );

endmodule

// One 256 x 288 bank word store: four 256x64 macros and one 256x32 macro
module frc_sram_288 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [287:0] write_data,
  output logic [287:0] read_data
);

  // data macros
  for (genvar slice = 0; slice < 4; slice++) begin : g_data
    fakeram_256x64 u_macro (
      .clk    (clk),
      .ce_in  (enable),
      .we_in  (write),
      .addr_in(address),
      .wd_in  (write_data[64*slice +: 64]),
      .rd_out (read_data[64*slice +: 64])
    );
  end

  // parity macro
  fakeram7_256x32 u_parity (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data[287:256]),
    .rd_out (read_data[287:256])
  );

endmodule

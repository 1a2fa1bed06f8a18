`timescale 1ns/1ps
// Shift bench for the final netlist: vectors in, every scan_out bit compared
module scan_shift_tb;

  parameter real PERIOD = 10.0;
  localparam integer DEPTH = 65536;

  reg clk = 1'b0;
  reg [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;

  reg [15:0] stimulus [0:DEPTH-1];
  reg [15:0] expected [0:DEPTH-1];
  reg [15:0] due [0:DEPTH-1];

  integer cycles;
  integer cycle;
  integer chain;
  integer checked;
  integer mismatches;
  reg [1023:0] stimulus_file;
  reg [1023:0] expected_file;
  reg [1023:0] due_file;

  frc dut (
    .clk                (clk),
    .ref_clk            (1'b0),
    .rst_n              (1'b1),
    .ref_rst_n          (1'b1),
    .scan_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .s_axis_tvalid      (1'b0),
    .s_axis_tlast       (1'b0),
    .s_axis_tdata       (256'd0),
    .s_axis_tdest       (4'd0),
    .s_axis_tuser       (32'd0),
    .s_axis_credit_valid(),
    .s_axis_credit_dest (),
    .m_axis_tvalid      (),
    .m_axis_tlast       (),
    .m_axis_tdata       (),
    .m_axis_tdest       (),
    .m_axis_tuser       (),
    .m_axis_credit_valid(1'b0),
    .m_axis_credit_dest (4'd0),
    .parity_error       ()
  );

  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("due=%s", due_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_sim: ERROR missing plusargs");
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    $readmemb(expected_file, expected, 0, cycles - 1);
    $readmemb(due_file, due, 0, cycles - 1);
    checked = 0;
    mismatches = 0;

    // Each scan_out is sampled on the falling edge, before scan_in moves, so sample k
    // holds the chain after k rising edges.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < 16; chain = chain + 1) begin
        if (due[cycle][chain]) begin
          checked = checked + 1;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            mismatches = mismatches + 1;
            if (mismatches <= 20)
              $display("scan_sim: MISMATCH chain %0d cycle %0d got %b expected %b",
                       chain, cycle, scan_out[chain], expected[cycle][chain]);
          end
        end
      end
      scan_in = stimulus[cycle];
      @(posedge clk);
      @(negedge clk);
    end

    $display("scan_sim: RESULT cycles %0d checked %0d mismatches %0d", cycles, checked, mismatches);
    $finish;
  end

endmodule

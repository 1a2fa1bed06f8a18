`timescale 1ns/1ps
// Four-state check: no control output is X or Z once reset has acted
module frc_xcheck_tb;

  localparam int SETTLE_EDGES = 5;
  // A context is served only once the ISP has returned MAX_PACKET credits, which reset to a
  // whole ring, and the ISP below shares one credit a cycle among four contexts.
  localparam int RUN_EDGES = 4 * frc_pkg::RING_WORDS + 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ref_clk = 1'b0;
  logic         ref_rst_n = 1'b0;
  logic         s_valid = 1'b0;
  logic [255:0] s_data = '0;
  logic [31:0]  s_user = '0;
  logic [3:0]   s_dest = '0;
  logic         s_last = 1'b0;
  wire          s_credit_valid;
  wire  [3:0]   s_credit_dest;
  wire          m_valid;
  wire  [255:0] m_data;
  wire  [31:0]  m_user;
  wire  [3:0]   m_dest;
  wire          m_last;
  logic         m_credit_valid = 1'b0;
  logic [3:0]   m_credit_dest = '0;
  wire          parity_error;
  wire  [15:0]  scan_out;

  frc dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ref_clk            (ref_clk),
    .ref_rst_n          (ref_rst_n),
    .s_axis_tvalid      (s_valid),
    .s_axis_tdata       (s_data),
    .s_axis_tuser       (s_user),
    .s_axis_tdest       (s_dest),
    .s_axis_tlast       (s_last),
    .s_axis_credit_valid(s_credit_valid),
    .s_axis_credit_dest (s_credit_dest),
    .m_axis_tvalid      (m_valid),
    .m_axis_tdata       (m_data),
    .m_axis_tuser       (m_user),
    .m_axis_tdest       (m_dest),
    .m_axis_tlast       (m_last),
    .m_axis_credit_valid(m_credit_valid),
    .m_axis_credit_dest (m_credit_dest),
    .parity_error       (parity_error),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #3.37;
    forever #5.0 ref_clk = ~ref_clk;
  end

  function automatic logic [31:0] parity_of(logic [255:0] d);
    logic [31:0] p;
    for (int i = 0; i < 32; i++) p[i] = ^d[8*i +: 8];
    return p;
  endfunction

  // checks from the fifth edge after rst_n rises
  int edges_after_release = -1;
  int bad_edges = 0;

  always @(posedge clk) begin
    if (rst_n && edges_after_release >= 0) edges_after_release <= edges_after_release + 1;
    if (edges_after_release >= SETTLE_EDGES) begin
      if ($isunknown({s_credit_valid, s_credit_dest, m_valid, m_last, m_dest, parity_error})) begin
        bad_edges++;
        if (bad_edges <= 10)
          $error("X or Z on a control output at %0t: credit %b/%b, tvalid %b, tlast %b, tdest %b, parity_error %b",
                 $time, s_credit_valid, s_credit_dest, m_valid, m_last, m_dest, parity_error);
      end
    end
  end

  // sender: one-beat packets and short lines of contexts 0 to 3 as credits arrive
  int credits [4] = '{0, 0, 0, 0};
  int beats_left = 0;
  int beat_dest = 0;
  int next_dest = 0;
  int frame_number = 0;

  always @(negedge clk) begin
    if (rst_n && edges_after_release >= 4) begin
      if (s_credit_valid === 1'b1 && s_credit_dest < 4) credits[s_credit_dest]++;
      s_valid <= 1'b0;
      if (beats_left > 0) begin
        automatic logic [255:0] d = {8{$urandom()}};
        s_valid <= 1'b1;
        s_data <= d;
        s_user <= parity_of(d);
        s_dest <= 4'(beat_dest);
        s_last <= beats_left == 1;
        credits[beat_dest]--;
        beats_left--;
      end else if (credits[next_dest] >= 5) begin
        automatic logic [255:0] d = {8{$urandom()}};
        beat_dest = next_dest;
        next_dest = (next_dest + 1) % 4;
        frame_number++;
        d[7:0] = (frame_number % 3 == 0) ? 8'h02 : (frame_number % 3 == 1) ? 8'h05 : 8'h01;
        d[15:8] = 8'h11;
        d[47:32] = (d[7:0] == 8'h01) ? 16'd4 : 16'd0;
        s_valid <= 1'b1;
        s_data <= d;
        s_user <= parity_of(d);
        s_dest <= 4'(beat_dest);
        s_last <= d[7:0] != 8'h01;
        credits[beat_dest]--;
        beats_left = (d[7:0] == 8'h01) ? 4 : 0;
      end
    end
  end

  // ISP: one credit a cycle, round robin over contexts 0 to 3
  int isp_given = 0;
  int egress_beats = 0;

  always @(posedge clk) if (rst_n && m_valid === 1'b1) egress_beats++;

  always @(negedge clk) begin
    m_credit_valid <= 1'b0;
    if (rst_n && edges_after_release >= 4 && isp_given < 4 * 400) begin
      m_credit_valid <= 1'b1;
      m_credit_dest <= 4'(isp_given % 4);
      isp_given++;
    end
  end

  initial begin
    #40.0;
    ref_rst_n = 1'b1;
    #10.0;
    rst_n = 1'b1;
    edges_after_release = 0;
    repeat (RUN_EDGES) @(posedge clk);
    $display("%0d egress beats", egress_beats);
    if (bad_edges > 0) $error("%0d edges with unknown control outputs", bad_edges);
    else if (egress_beats < 20) $error("too little traffic reached the egress to judge");
    else $display("XCHECK PASS");
    $finish;
  end

endmodule

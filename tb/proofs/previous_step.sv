// Value of a signal one step earlier, for rules on asynchronous inputs
module previous_step (
  input  logic value,
  output logic previous
);

`ifdef FORMAL
  always @($global_clock) previous <= value;
`endif

endmodule

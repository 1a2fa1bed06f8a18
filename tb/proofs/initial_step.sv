// High in the first step of a proof only
module initial_step (
  output logic first
);

  // The frontend of the miters knows no $initstate, so it sees an empty box
  // and the formal read fills it in.
`ifdef FORMAL
  assign first = $initstate;
`endif

endmodule

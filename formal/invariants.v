// Invariants that a proof assumes once they are proved on their own. Each
// port is named after the design signal it reads.

// Both readout slots are full only while the skid register holds a beat.
module invariant_28 (
  input  [1:0] \u_accum.slot_valid ,
  input        \u_accum.skid_valid ,
  output       holds
);

  assign holds = !(&\u_accum.slot_valid ) || \u_accum.skid_valid ;

endmodule

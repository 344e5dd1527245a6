package srf_pkg;

  localparam int LANES = 4;
  localparam int BANKS = 16;

endpackage

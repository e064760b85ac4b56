module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  // the proofs take one clock, in which every register loads at every step,
  // so the gate passes the clock through and the miters compare its enables
  assign GCLK = CLK;

endmodule

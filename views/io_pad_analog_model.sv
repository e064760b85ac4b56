// simulation stand-in for the analog supply pad, which carries AVDD or AVSS and has no digital function
module sg13g2_IOPadAnalog (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss,
  inout wire pad,
  inout wire padres
);

endmodule

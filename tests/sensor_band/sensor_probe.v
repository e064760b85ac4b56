module sensor_probe (
  input        clk,
  input        start,
  input  [1:0] sel,
  output       done,
  output [9:0] code
);

  temp_sensor u_sensor (
    .clk  (clk),
    .start(start),
    .sel  (sel),
    .done (done),
    .code (code)
  );

endmodule

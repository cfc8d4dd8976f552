// Integrated clock gate, forced open in test mode
module fec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_mode),
    .GCLK(gclk)
  );

endmodule

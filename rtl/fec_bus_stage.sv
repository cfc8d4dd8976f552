// Register stage of the neighbouring port's cell bus. It has no reset, so the bus keeps
// flowing through every reset of this port.
module fec_bus_stage (
  input  logic         clk,
  input  logic [575:0] bus_in,
  output logic [575:0] bus_out
);

  always_ff @(posedge clk) begin
    bus_out <= bus_in;
  end

endmodule

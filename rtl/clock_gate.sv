// Memory clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // Take the kit's gate, which drives a macro clock pin about as fast as a tree buffer.
  // The flow ties SE to scan_en.
  ICGx8DC_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

endmodule

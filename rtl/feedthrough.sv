// Mesh feedthrough stage

module feedthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [575:0] mesh_in,
  output logic [575:0] mesh_out
);

  logic [575:0] mesh_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_q <= '0;
    end else begin
      mesh_q <= mesh_in;
    end
  end

  assign mesh_out = mesh_q;

endmodule

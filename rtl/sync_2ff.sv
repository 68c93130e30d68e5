// Two-flop synchronizer

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q_n;
  logic [WIDTH-1:0] stage2_q;

  // Resample twice. The kit's asynchronously cleared flop has a QN output only, so the
  // first stage holds the inverted value and its QN drives the second stage's D with no
  // cell between them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q_n <= '1;
      stage2_q <= '0;
    end else begin
      stage1_q_n <= ~d;
      stage2_q <= ~stage1_q_n;
    end
  end

  assign q = stage2_q;

endmodule

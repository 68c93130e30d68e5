// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_q_n;
  logic stage2_q;

  // Assert at once, release after two edges. The first stage holds the inverted value,
  // as in sync_2ff, so that no cell sits between the stages.
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      stage1_q_n <= 1'b1;
      stage2_q <= 1'b0;
    end else begin
      stage1_q_n <= 1'b0;
      stage2_q <= ~stage1_q_n;
    end
  end

  // Bypass in test mode so that scan controls the reset
  assign rst_n = test_mode ? raw_rst_n : stage2_q;

endmodule

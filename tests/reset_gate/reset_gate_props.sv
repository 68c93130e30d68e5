// Reset gate properties

module reset_gate_props (
  input logic core_clk,
  input logic core_rst_n,
  input logic test_mode,
  input logic core_reset_n,
  input logic command_ready_q,
  input logic readout_valid_q
);

  logic past_valid = 1'b0;
  logic past_core_reset_n;
  logic past_test_mode;

  always_ff @(posedge core_clk) begin
    past_valid <= 1'b1;
    past_core_reset_n <= core_reset_n;
    past_test_mode <= test_mode;
  end

  // Start in reset, as at power-up
  always_comb begin
    if (!past_valid) begin
      assume (!core_rst_n);
    end
  end

  always_comb begin
    if (past_valid) begin
      // Hold readout_valid at 0 through the edge that releases the core reset
      if (!past_core_reset_n) begin
        assert (!readout_valid_q);
      end

      // Lower the synchronized reset only with the reset port low, in functional mode
      if (!past_test_mode && !test_mode && past_core_reset_n && !core_reset_n) begin
        assert (!core_rst_n);
      end

      // Reach a release in functional mode with command_ready's register at 1
      cover (!past_test_mode && !test_mode && !past_core_reset_n && core_reset_n && command_ready_q);

      // Reach readout_valid at 1 out of reset
      cover (core_reset_n && readout_valid_q);
    end
  end

endmodule

bind lichen reset_gate_props u_reset_gate_props (
  .core_clk        (core_clk),
  .core_rst_n      (core_rst_n),
  .test_mode       (test_mode),
  .core_reset_n    (core_reset_n),
  .command_ready_q (command_ready_q),
  .readout_valid_q (readout_valid_q)
);

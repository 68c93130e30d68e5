// Lane clear properties

module lane_clear_props (
  input logic             clk,
  input logic             rst_n,
  input logic [3:0]       lane_clear,
  input logic [3:0][63:0] read_data,
  input logic [3:0][15:0] crc_errors,
  input logic [3:0][15:0] overflows,
  input logic [3:0][15:0] lock_losses,
  input logic [3:0]       header_load
);

  logic       past_valid = 1'b0;
  logic       settled = 1'b0;
  logic [3:0] past_clear = 4'b0000;
  logic [3:0] past_held = 4'b0000;
  logic [3:0] past_copy_zero;
  logic [3:0] copy_zero;
  logic [3:0] header_counts;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      copy_zero[lane] = (crc_errors[lane] == 16'd0) && (overflows[lane] == 16'd0) && (lock_losses[lane] == 16'd0);
      header_counts[lane] = (read_data[lane][63:16] != 48'd0);
    end
  end

  // Keep the last cycle's clear and copy. The covers wait for settled, so that every copy they read
  // has been through the reset of the first cycle.
  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    settled <= past_valid;
    past_clear <= lane_clear;
    past_held <= lane_clear & past_clear;
    past_copy_zero <= copy_zero;
  end

  // Start in reset, as at power-up
  always_comb begin
    if (!past_valid) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (past_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        // Clear the copy at the edge after the clear, whatever the header path did in that cycle
        if (past_clear[lane]) begin
          assert (copy_zero[lane]);
        end

        // Keep the copy at 0 while the clear is held
        if (past_held[lane]) begin
          assert (past_copy_zero[lane] && copy_zero[lane]);
        end

        // Reach a clear in the cycle of a header load that carries nonzero counts
        cover (settled && lane_clear[lane] && header_load[lane] && header_counts[lane]);

        // Reach a clear held for a second cycle that began on a nonzero copy
        cover (settled && past_clear[lane] && lane_clear[lane] && !past_copy_zero[lane]);
      end
    end
  end

endmodule

// Every signal but header_load is a deskew port. header_load is read inside the deskew from
// deskew.state_q, deskew.round_q and deskew.lost, the terms under which a lane's copy takes the
// counts in read_data, and only the covers use it.
bind deskew lane_clear_props u_lane_clear_props (
  .clk         (clk),
  .rst_n       (rst_n),
  .lane_clear  (lane_clear),
  .read_data   (read_data),
  .crc_errors  (crc_errors),
  .overflows   (overflows),
  .lock_losses (lock_losses),
  .header_load ((state_q == HEADER_DATA) ? (round_q & ~lost) : 4'b0000)
);

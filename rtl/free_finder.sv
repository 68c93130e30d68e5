// Free segment search

module free_finder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] free_map,
  output logic         found,
  output logic [7:0]   segment
);

  logic [15:0] group_any;
  logic [3:0]  group_index;
  logic [15:0] group_bits;
  logic [3:0]  bit_index;

  function automatic logic [3:0] lowest_index(input logic [15:0] bits);
    logic [15:0] lowest;
    logic [3:0]  index;
    lowest = bits & (~bits + 16'd1);
    index = 4'd0;
    for (int position = 0; position < 16; position++) begin
      if (lowest[position]) begin
        index = index | 4'(position);
      end
    end
    return index;
  endfunction

  // Flag the groups of 16 that hold a free segment
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |free_map[16 * group +: 16];
    end
  end

  // Pick the lowest group, then the lowest segment in it
  assign group_index = lowest_index(group_any);
  assign group_bits = free_map[16 * group_index +: 16];
  assign bit_index = lowest_index(group_bits);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
    end else begin
      found <= |group_any;
    end
  end

  always_ff @(posedge clk) begin
    segment <= {group_index, bit_index};
  end

endmodule

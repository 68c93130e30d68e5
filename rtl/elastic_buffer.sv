// Lane elastic buffer

module elastic_buffer (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        publish_step,
  output logic [6:0]  read_pointer_synced,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_clear,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        read_step,
  output logic [6:0]  read_pointer,
  output logic [6:0]  write_pointer_synced
);

  // Write side
  logic [6:0] write_binary;
  logic [6:0] write_gray;
  logic [6:0] write_binary_next;
  logic [6:0] write_gray_next;
  logic [6:0] write_gray_change;
  logic [6:0] read_gray_synced;

  // Read side
  logic [6:0] read_binary;
  logic [6:0] read_gray;
  logic [6:0] read_binary_next;
  logic [6:0] read_gray_next;
  logic [6:0] read_gray_change;
  logic [6:0] write_gray_synced;

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int index = 5; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  // Store entries
  lane_regfile u_regfile (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Step the published write pointer
  assign write_binary_next = write_binary + 7'd1;
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
  assign write_gray_change = write_gray_next ^ write_gray;

  // The pointer registers are reset asynchronously because the lane clock
  // may be stopped while the lane reset is applied and released.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (publish_step) begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      assert ((write_gray_change & (write_gray_change - 7'd1)) == 7'd0)
        else $error("write Gray pointer changed in more than one bit");
    end
  end

  // Bring the read pointer into the lane domain
  sync_2ff #(
    .WIDTH (7)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  always_ff @(posedge write_clk) begin
    read_pointer_synced <= gray_to_binary(read_gray_synced);
  end

  // Step the read pointer
  assign read_binary_next = read_binary + 7'd1;
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);
  assign read_gray_change = read_gray_next ^ read_gray;

  // The core reset clears the read side at once. A lane reset reaches it as
  // the synchronous clear, so running core logic never sees it change mid-cycle.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_step) begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      assert ((read_gray_change & (read_gray_change - 7'd1)) == 7'd0)
        else $error("read Gray pointer changed in more than one bit");
    end
  end

  assign read_pointer = read_binary;

  // Bring the published write pointer into the core domain
  sync_2ff #(
    .WIDTH (7)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // Hold the synchronized pointer at zero while the lane is in reset, because
  // the write pointer's asynchronous clear can be sampled as a mix of two values.
  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      write_pointer_synced <= '0;
    end else begin
      write_pointer_synced <= gray_to_binary(write_gray_synced);
    end
  end

endmodule

// Lane buffer regfile

module lane_regfile (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic write_memory_clk;
  logic read_memory_clk;

  // Clock each port only when enabled
  clock_gate u_write_gate (
    .clk       (write_clk),
    .enable    (write_enable),
    .gated_clk (write_memory_clk)
  );

  clock_gate u_read_gate (
    .clk       (read_clk),
    .enable    (read_enable),
    .gated_clk (read_memory_clk)
  );

  fakeregfile_64x64 u_regfile (
    .wclk      (write_memory_clk),
    .rclk      (read_memory_clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule

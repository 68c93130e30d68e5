// Link memory

module link_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic memory_clk;

  // Clock the memory only when enabled
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .gated_clk (memory_clk)
  );

  fakeram7_256x32 u_memory (
    .clk     (memory_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

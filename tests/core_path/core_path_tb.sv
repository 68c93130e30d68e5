// Core path latency test

`timescale 1ns/1ps

module core_path_tb;

  localparam realtime CORE_PERIOD = 0.941;
  localparam realtime LANE_PERIOD = 1.280;
  localparam realtime FABRIC_PERIOD = 0.800;
  localparam int FRAME_WORDS = 34;
  localparam int FRAMES = 3;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic [3:0]  rx_clk = 4'b0;
  logic [3:0]  rx_rst_n = 4'b0;
  logic [3:0]  rx_valid = 4'b0;
  logic [31:0] rx_data [4];
  logic        command_valid = 1'b0;
  logic [31:0] command_data = 32'h0;
  logic        command_ready;
  logic        readout_valid;
  logic        readout_ready = 1'b1;
  logic [127:0] readout_data;
  logic        readout_last;
  logic [575:0] mesh_out;
  logic [15:0] scan_out;

  int          max_latency = 8;
  int          core_cycle = 0;
  int          read_cycles [$];
  int          worst = 0;
  int          first_latency = -1;
  int          writes = 0;

  lichen dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx0_clk        (rx_clk[0]),
    .rx1_clk        (rx_clk[1]),
    .rx2_clk        (rx_clk[2]),
    .rx3_clk        (rx_clk[3]),
    .rx0_rst_n      (rx_rst_n[0]),
    .rx1_rst_n      (rx_rst_n[1]),
    .rx2_rst_n      (rx_rst_n[2]),
    .rx3_rst_n      (rx_rst_n[3]),
    .rx0_valid      (rx_valid[0]),
    .rx1_valid      (rx_valid[1]),
    .rx2_valid      (rx_valid[2]),
    .rx3_valid      (rx_valid[3]),
    .rx0_data       (rx_data[0]),
    .rx1_data       (rx_data[1]),
    .rx2_data       (rx_data[2]),
    .rx3_data       (rx_data[3]),
    .command_valid  (command_valid),
    .command_ready  (command_ready),
    .command_data   (command_data),
    .readout_valid  (readout_valid),
    .readout_ready  (readout_ready),
    .readout_data   (readout_data),
    .readout_last   (readout_last),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .mesh_in        (576'h0),
    .mesh_out       (mesh_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  // Clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    always #(LANE_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
  end

  // CRC-32 of IEEE 802.3 over one little-endian word
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] value;
    value = crc ^ word;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
    end
    return value;
  endfunction

  // Build and send one frame on one lane
  task automatic send_frame(input int lane, input logic [15:0] sequence_number);
    logic [31:0] words [FRAME_WORDS];
    logic [31:0] crc;
    words[0] = {16'hA5C3, sequence_number};
    for (int word = 1; word <= 32; word++) begin
      words[word] = {8'(lane), 8'(sequence_number), 16'(word)};
    end
    if (lane == 3) begin
      for (int record = 0; record < 16; record++) begin
        // source 1, class 0 in bits 63:56 of lane 3's quarter
        words[2 * record + 2] = {6'd1, 2'd0, 8'(sequence_number), 16'(record)};
      end
    end
    crc = 32'hFFFFFFFF;
    for (int word = 0; word < 33; word++) begin
      crc = crc_word(crc, words[word]);
    end
    words[33] = ~crc;
    for (int word = 0; word < FRAME_WORDS; word++) begin
      @(posedge rx_clk[lane]);
      #0.1;
      rx_valid[lane] = 1'b1;
      rx_data[lane] = words[word];
    end
    @(posedge rx_clk[lane]);
    #0.1;
    rx_valid[lane] = 1'b0;
  endtask

  // Count core cycles and match payload reads to bank writes in order
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (dut.u_deskew.read_enable == 4'b1111 && dut.u_deskew.state_q == dut.u_deskew.RELEASE) begin
      read_cycles.push_back(core_cycle);
    end
    if (dut.u_allocator.store_write) begin
      int latency;
      if (read_cycles.size() == 0) begin
        $display("CORE PATH FAIL: bank write with no buffer read before it");
        $finish;
      end
      latency = core_cycle - read_cycles.pop_front();
      if (first_latency < 0) first_latency = latency;
      if (latency > worst) worst = latency;
      writes <= writes + 1;
    end
  end

  initial begin
    void'($value$plusargs("max_latency=%d", max_latency));
    for (int lane = 0; lane < 4; lane++) rx_data[lane] = 32'h0;
    #20;
    core_rst_n = 1'b1;
    rx_rst_n = 4'b1111;
    fabric_rst_n = 1'b1;
    #50;
    $display("core path: sending %0d frames on four lanes", FRAMES);
    for (int frame = 0; frame < FRAMES; frame++) begin
      fork
        send_frame(0, 16'(frame));
        send_frame(1, 16'(frame));
        send_frame(2, 16'(frame));
        send_frame(3, 16'(frame));
      join
    end
    #400;
    $display("core path: %0d records written, first latency %0d core cycles (bound %0d), worst behind the allocator pace %0d",
             writes, first_latency, max_latency, worst);
    if (writes == 0 || first_latency < 0 || first_latency > max_latency) begin
      $display("CORE PATH FAIL");
    end else begin
      $display("CORE PATH PASS");
    end
    $finish;
  end

endmodule

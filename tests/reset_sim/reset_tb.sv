// Four-state reset test

`timescale 1ns/1ps

module reset_tb;

  localparam realtime CORE_PERIOD = 0.941;
  localparam realtime LANE_PERIOD = 1.280;
  localparam realtime FABRIC_PERIOD = 0.800;
  localparam int SETTLE_CYCLES = 64;

  logic         clocks_on = 1'b0;
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic [3:0]   rx_clk = 4'b0;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic [3:0]   rx_rst_n;
  logic [3:0]   rx_valid = 'x;
  logic [31:0]  rx_data [4];
  logic         command_valid = 1'bx;
  logic [31:0]  command_data = 'x;
  logic         readout_ready = 1'bx;
  logic [575:0] mesh_in = 'x;
  logic         command_ready;
  logic         readout_valid;
  logic [127:0] readout_data;
  logic         readout_last;
  logic [575:0] mesh_out;
  logic [15:0]  scan_out;

  logic         checking = 1'b0;
  int           errors = 0;
  int           core_edges = 0;
  int           last_known_edge = -1;

  lichen dut (
    .rx0_clk       (rx_clk[0]),
    .rx1_clk       (rx_clk[1]),
    .rx2_clk       (rx_clk[2]),
    .rx3_clk       (rx_clk[3]),
    .rx0_rst_n     (rx_rst_n[0]),
    .rx1_rst_n     (rx_rst_n[1]),
    .rx2_rst_n     (rx_rst_n[2]),
    .rx3_rst_n     (rx_rst_n[3]),
    .rx0_valid     (rx_valid[0]),
    .rx1_valid     (rx_valid[1]),
    .rx2_valid     (rx_valid[2]),
    .rx3_valid     (rx_valid[3]),
    .rx0_data      (rx_data[0]),
    .rx1_data      (rx_data[1]),
    .rx2_data      (rx_data[2]),
    .rx3_data      (rx_data[3]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .command_valid (command_valid),
    .command_ready (command_ready),
    .command_data  (command_data),
    .readout_valid (readout_valid),
    .readout_ready (readout_ready),
    .readout_data  (readout_data),
    .readout_last  (readout_last),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .mesh_in       (mesh_in),
    .mesh_out      (mesh_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // Clocks
  always #(CORE_PERIOD / 2) if (clocks_on) core_clk = !core_clk;
  always #(FABRIC_PERIOD / 2) if (clocks_on) fabric_clk = !fabric_clk;
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    always #(LANE_PERIOD / 2 + 0.013 * lane) if (clocks_on) rx_clk[lane] = !rx_clk[lane];
  end

  // Check the control outputs. Icarus gets $isunknown of a concatenation wrong, so the
  // bits are reduced by XOR, which gives X when any of them is X or Z.
  task automatic expect_known(input string when);
    if ((^{command_ready, readout_valid, readout_last, scan_out}) === 1'bx) begin
      if (errors < 10) begin
        $display("reset: FAIL %s at %.3f ns: command_ready %b readout_valid %b readout_last %b scan_out %b",
                 when, $realtime, command_ready, readout_valid, readout_last, scan_out);
      end
      errors++;
    end
  endtask

  task automatic expect_low(input string when);
    if (command_ready !== 1'b0 || readout_valid !== 1'b0) begin
      $display("reset: FAIL %s at %.3f ns: command_ready %b readout_valid %b, expected 0 while the core is in reset",
               when, $realtime, command_ready, readout_valid);
      errors++;
    end
  endtask

  always @(command_ready or readout_valid or readout_last or scan_out) begin
    if (checking) begin
      expect_known("output changed");
    end
  end

  always @(posedge core_clk) begin
    core_edges++;
    if (checking) begin
      expect_known("core edge");
    end
  end

  always @(negedge core_clk) begin
    if (last_known_edge < 0 && readout_last !== 1'bx && readout_last !== 1'bz) begin
      last_known_edge = core_edges;
    end
  end

  // Drive the inputs that are taken again once a domain leaves reset
  task automatic drive_idle();
    rx_valid = 4'b0;
    for (int lane = 0; lane < 4; lane++) begin
      rx_data[lane] = 32'h0;
    end
    command_valid = 1'b0;
    command_data = 32'h0;
    readout_ready = 1'b1;
    mesh_in = '0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Apply one reset alone between core edges, hold it and release it
  task automatic reset_alone(input int domain);
    string name;
    core_cycles(4);
    #0.3;
    case (domain)
      4: begin
        name = "core_rst_n";
        core_rst_n = 1'b0;
        #0.1;
        expect_low("core_rst_n asserted");
      end
      5: begin
        name = "fabric_rst_n";
        fabric_rst_n = 1'b0;
      end
      default: begin
        name = $sformatf("rx%0d_rst_n", domain);
        rx_rst_n[domain] = 1'b0;
      end
    endcase
    core_cycles(8);
    if (domain == 4) begin
      expect_low("core_rst_n held");
    end
    #0.2;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    rx_rst_n = 4'hF;
    core_cycles(16);
    if (domain == 4 && readout_valid !== 1'b0) begin
      $display("reset: FAIL readout_valid is %b after core_rst_n alone", readout_valid);
      errors++;
    end
    $display("reset: %s alone, then released: command_ready %b readout_valid %b readout_last %b",
             name, command_ready, readout_valid, readout_last);
  endtask

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      rx_data[lane] = 'x;
    end

    // Assert every reset with no clock running, and leave the inputs that reset ignores unknown
    #0.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    rx_rst_n = 4'b0;
    $display("reset: every reset asserted, clocks stopped, functional mode");
    #1;
    expect_low("before the first clock edge");

    // Clock the design in reset
    clocks_on = 1'b1;
    core_cycles(12);
    expect_low("after 12 core cycles in reset");
    if (last_known_edge < 0) begin
      $display("reset: FAIL readout_last is still unknown after 12 core edges in reset");
      errors++;
    end else begin
      $display("reset: readout_last known after core edge %0d in reset", last_known_edge);
    end

    // Release every reset between clock edges, with idle inputs
    drive_idle();
    #0.37;
    core_rst_n = 1'b1;
    #0.5;
    rx_rst_n = 4'hF;
    #0.3;
    fabric_rst_n = 1'b1;
    $display("reset: released every reset at %.3f ns", $realtime);
    core_cycles(3);
    checking = 1'b1;
    expect_known("after release");
    if (readout_valid !== 1'b0) begin
      $display("reset: FAIL readout_valid is %b after release", readout_valid);
      errors++;
    end
    core_cycles(SETTLE_CYCLES);
    $display("reset: %0d core cycles after release: command_ready %b readout_valid %b readout_last %b scan_out %h",
             SETTLE_CYCLES, command_ready, readout_valid, readout_last, scan_out);

    // Apply each reset alone
    for (int domain = 0; domain < 6; domain++) begin
      reset_alone(domain);
    end

    if (errors == 0) begin
      $display("RESET SIM PASS");
    end else begin
      $display("RESET SIM FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

// Lichen deskew and reset fault cases
`timescale 1ns/1ps

module lichen_faults_tb;

  // Frame and record layout
  localparam int LANES = 4;
  localparam int FRAME_WORDS = 34;
  localparam int FRAME_RECORDS = 16;
  localparam logic [15:0] MARKER = 16'hA5C3;
  localparam logic [31:0] TIMESTAMP_BASE = 32'h4000_0000;
  localparam logic [31:0] NO_MARKER_WORD = 32'h1234_0000;
  localparam int FILLER_SOURCE = 63;
  localparam int RECORD_CLASS = 1;

  // Bench table sizes
  localparam int RING_WORDS = 8192;
  localparam int MAX_FRAMES = 1024;

  // Command opcodes and control record kinds
  localparam logic [6:0] OP_CLEAR = 7'h03;
  localparam logic [6:0] OP_READOUT = 7'h04;
  localparam logic [6:0] OP_LANE_STATUS = 7'h05;
  localparam logic [6:0] OP_SOURCE_STATUS = 7'h06;
  localparam logic [7:0] KIND_END = 8'd3;
  localparam logic [7:0] KIND_RESPONSE = 8'd4;

  // Lane status fields
  localparam int LOCKED = 0;
  localparam int CRC_ERRORS = 1;
  localparam int OVERFLOWS = 2;
  localparam int LOSSES = 3;
  localparam int DISCARDS = 4;
  localparam int FIELDS = 5;

  // Ports
  logic         rx_clk [LANES];
  logic         rx_rst_n [LANES];
  logic         rx_valid [LANES];
  logic [31:0]  rx_data [LANES];
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         command_valid = 1'b0;
  logic         command_ready;
  logic [31:0]  command_data = '0;
  logic         readout_valid;
  logic         readout_ready = 1'b0;
  logic [127:0] readout_data;
  logic         readout_last;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic [575:0] mesh_out;
  logic [15:0]  scan_out;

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
    .mesh_in       ('0),
    .mesh_out      (mesh_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name = "";
  real   core_period = 0.941;
  real   lane_period = 1.28;
  real   lane_phase [LANES] = '{0.13, 0.47, 0.81, 1.09};
  bit    lane_clock_run [LANES] = '{1'b1, 1'b1, 1'b1, 1'b1};
  bit    clocks_go = 1'b0;
  real   watchdog_ns = 60000.0;
  int    command_timeout = 20000;

  // Reporting
  int error_count = 0;
  bit finished = 1'b0;

  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    error_count++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (error_count >= 12) finish_bench();
  endfunction

  function automatic void note(string message);
    if (finished) return;
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Clocks
  initial begin : core_clock
    wait (clocks_go);
    #(0.21);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin : fabric_clock
    wait (clocks_go);
    forever begin
      #(0.4);
      fabric_clk = ~fabric_clk;
    end
  end

  initial begin : watchdog
    wait (clocks_go);
    #(watchdog_ns);
    fail($sformatf("watchdog: %s has not finished after %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  end

  // Lane word rings. Bit 32 is the valid, bit 33 marks a word whose driving time a test waits for.
  logic [33:0] ring [LANES][RING_WORDS];
  int          ring_put [LANES];
  int          ring_take [LANES];
  int          marks_driven [LANES];

  for (genvar n = 0; n < LANES; n++) begin : lane
    initial begin : clock
      rx_clk[n] = 1'b0;
      wait (clocks_go);
      #(lane_phase[n]);
      forever begin
        if (!lane_clock_run[n]) wait (lane_clock_run[n]);
        rx_clk[n] = 1'b1;
        #(lane_period / 2.0);
        rx_clk[n] = 1'b0;
        #(lane_period / 2.0);
      end
    end

    initial begin : driver
      logic [33:0] word;
      rx_valid[n] = 1'b0;
      rx_data[n] = '0;
      wait (clocks_go);
      forever begin
        @(posedge rx_clk[n]);
        #(lane_period * 0.2);
        if (ring_take[n] != ring_put[n]) begin
          word = ring[n][ring_take[n] % RING_WORDS];
          ring_take[n]++;
          rx_valid[n] = word[32];
          rx_data[n] = word[31:0];
          if (word[33]) marks_driven[n]++;
        end
        else begin
          rx_valid[n] = 1'b0;
          rx_data[n] = '0;
        end
      end
    end
  end

  // Frames. Verilator inlines the bench's functions into the test process, so their loops are kept rolled to
  // hold the generated code small.
  int          frames_made = 0;
  logic [15:0] sequence_base = 16'h0100;
  int          frame_source [MAX_FRAMES];
  int          frame_class [MAX_FRAMES];
  int          frame_salt [MAX_FRAMES];
  logic [31:0] frame_crc [MAX_FRAMES][LANES];
  logic [15:0] frame_got [MAX_FRAMES];
  bit          source_used [64];

  // CRC-32 of IEEE 802.3, one little-endian word at a time
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [31:0] word);
    /* verilator unroll_disable */
    for (int i = 0; i < 32; i++) begin
      if (crc[0] ^ word[i]) crc = (crc >> 1) ^ 32'hEDB88320;
      else crc = crc >> 1;
    end
    return crc;
  endfunction

  // Build record k of frame f from its number, with its timestamp naming it
  function automatic logic [255:0] make_record(int f, int k);
    logic [255:0] record;
    int id;
    id = f * FRAME_RECORDS + k;
    /* verilator unroll_disable */
    for (int w = 0; w < 8; w++) record[32 * w +: 32] = 32'h9E37_79B9 * 32'(id * 8 + w + 1) ^ 32'(frame_salt[f] * (w + 3));
    record[255:250] = 6'(frame_source[f]);
    record[249:248] = 2'(frame_class[f]);
    record[247:216] = TIMESTAMP_BASE + 32'(id);

    // Keep the marker code out of every payload word
    /* verilator unroll_disable */
    for (int w = 0; w < 7; w++) begin
      if (record[32 * w + 16 +: 16] == MARKER) record[32 * w + 16] = ~record[32 * w + 16];
    end
    return record;
  endfunction

  function automatic logic [31:0] lane_word(int f, int n, int w);
    logic [255:0] record;
    logic [63:0] quarter;
    if (w == 0) return {MARKER, sequence_base + 16'(f)};
    if (w == FRAME_WORDS - 1) return frame_crc[f][n];
    record = make_record(f, (w - 1) / 2);
    quarter = record[64 * n +: 64];
    return (w % 2 == 1) ? quarter[31:0] : quarter[63:32];
  endfunction

  // Make a frame, changing its salt until no CRC word carries the marker code
  function automatic int new_frame(int source, int klass = RECORD_CLASS);
    int f;
    bit marker_crc;
    logic [31:0] crc;
    f = frames_made;
    if (f >= MAX_FRAMES) begin
      fail("bench frame table is full");
      finish_bench();
      return 0;
    end
    frames_made++;
    frame_source[f] = source;
    frame_class[f] = klass;
    frame_salt[f] = 0;
    frame_got[f] = '0;
    if (source < 64) source_used[source] = 1'b1;
    do begin
      marker_crc = 1'b0;
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        crc = 32'hFFFF_FFFF;
        /* verilator unroll_disable */
        for (int w = 0; w < FRAME_WORDS - 1; w++) crc = crc_step(crc, lane_word(f, n, w));
        frame_crc[f][n] = ~crc;
        if (frame_crc[f][n][31:16] == MARKER) marker_crc = 1'b1;
      end
      if (marker_crc) frame_salt[f]++;
    end while (marker_crc);
    return f;
  endfunction

  // Queue lane words
  function automatic void push_word(int n, bit valid, logic [31:0] data, bit mark = 1'b0);
    if (ring_put[n] - ring_take[n] >= RING_WORDS) begin
      fail($sformatf("lane %0d word ring is full", n));
      finish_bench();
      return;
    end
    ring[n][ring_put[n] % RING_WORDS] = {mark, valid, data};
    ring_put[n]++;
  endfunction

  function automatic void push_idle(int n, int count);
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) push_word(n, 1'b0, '0);
  endfunction

  // A bad number names the next frame in the marker, which also fails the frame's CRC
  function automatic void push_frame(int n, int f, bit bad_crc = 1'b0, bit bad_marker = 1'b0, bit mark_crc = 1'b0,
                                     bit bad_number = 1'b0);
    logic [31:0] word;
    /* verilator unroll_disable */
    for (int w = 0; w < FRAME_WORDS; w++) begin
      word = lane_word(f, n, w);
      if (w == 0 && bad_marker) word[31:16] = 16'h5A3C;
      if (w == 0 && bad_number) word[15:0] = word[15:0] + 16'd1;
      if (w == 9 && bad_crc) word[0] = ~word[0];
      push_word(n, 1'b1, word, mark_crc && w == FRAME_WORDS - 1);
    end
  endfunction

  // Core domain: command words, readout beats and responses
  logic [31:0]  command_queue [$];
  int           commands_accepted = 0;
  int           ends_seen = 0;
  int           responses_seen = 0;
  logic [255:0] last_response;
  logic [127:0] low_beat;
  bit           have_low = 1'b0;
  bit           core_watch = 1'b0;

  function automatic void trace_record(logic [255:0] record);
    int id;
    int f;
    int k;
    id = int'(record[247:216] - TIMESTAMP_BASE);
    f = id / FRAME_RECORDS;
    k = id % FRAME_RECORDS;
    if (id < 0 || f >= frames_made) begin
      fail($sformatf("record with unknown timestamp %h", record[247:216]));
      return;
    end
    if (record != make_record(f, k)) begin
      fail($sformatf("record %0d of frame %0d differs from the one sent: %h", k, f, record));
      return;
    end
    if (frame_got[f][k]) fail($sformatf("record %0d of frame %0d read out twice", k, f));
    frame_got[f][k] = 1'b1;
  endfunction

  function automatic void record_done(logic [255:0] record);
    if (record[255:250] != 6'd63) trace_record(record);
    else if (record[215:208] == KIND_END) ends_seen++;
    else if (record[215:208] == KIND_RESPONSE) begin
      last_response = record;
      responses_seen++;
    end
    else if (record[215:208] != 8'd1 && record[215:208] != 8'd2)
      fail($sformatf("control record of unknown kind %0d", record[215:208]));
  endfunction

  initial begin : core_domain
    wait (clocks_go);
    forever begin
      @(posedge core_clk);
      if (core_watch && core_rst_n) begin
        if (command_valid && command_ready) begin
          void'(command_queue.pop_front());
          commands_accepted++;
        end
        if (readout_valid && readout_ready) begin
          if (!have_low) begin
            if (readout_last) fail("readout_last is 1 on the first beat of a record");
            low_beat = readout_data;
            have_low = 1'b1;
          end
          else begin
            if (!readout_last) fail("readout_last is 0 on the second beat of a record");
            have_low = 1'b0;
            record_done({readout_data, low_beat});
          end
        end
      end
      #(core_period * 0.2);
      command_valid = core_rst_n && command_queue.size() > 0;
      command_data = command_valid ? command_queue[0] : '0;
      readout_ready = core_watch;
    end
  end

  // Test steps
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.1);
  endtask

  function automatic logic [31:0] header(logic [6:0] opcode, int immediate);
    return {1'b1, opcode, 4'd0, 20'(immediate)};
  endfunction

  task automatic send_command(logic [31:0] word);
    int target;
    int waited;
    command_queue.push_back(word);
    target = commands_accepted + command_queue.size();
    waited = 0;
    while (commands_accepted < target) begin
      wait_core(1);
      waited++;
      if (waited > command_timeout) begin
        fail($sformatf("command word %h not accepted within %0d core cycles", word, command_timeout));
        finish_bench();
      end
    end
  endtask

  // Wait for the end record (kind 3) or the response (kind 4) of the command just sent
  task automatic wait_record(int kind, int target, string what);
    int waited;
    waited = 0;
    while ((kind == 3 ? ends_seen : responses_seen) < target) begin
      wait_core(1);
      waited++;
      if (waited > command_timeout) begin
        fail($sformatf("no %s within %0d core cycles", what, command_timeout));
        finish_bench();
      end
    end
  endtask

  task automatic readout(int source);
    int target;
    target = ends_seen + 1;
    send_command(header(OP_READOUT, source));
    wait_record(3, target, $sformatf("end record for the readout of source %0d", source));
  endtask

  // Lane counts as LANE_STATUS gives them, and the copy taken at the start of an episode
  int counts [LANES][FIELDS];
  int baseline [LANES][FIELDS];

  task automatic read_lanes();
    int target;
    logic [255:0] r;
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) begin
      target = responses_seen + 1;
      send_command(header(OP_LANE_STATUS, n));
      wait_record(4, target, $sformatf("LANE_STATUS response for lane %0d", n));
      r = last_response;
      if (r[199:192] != 8'(n)) fail($sformatf("LANE_STATUS of lane %0d answers for lane %0d", n, r[199:192]));
      counts[n][LOCKED] = int'(r[191]);
      counts[n][CRC_ERRORS] = int'(r[175:160]);
      counts[n][OVERFLOWS] = int'(r[159:144]);
      counts[n][LOSSES] = int'(r[143:128]);
      counts[n][DISCARDS] = int'(r[127:112]);
    end
  endtask

  function automatic int change(int n, int field);
    return counts[n][field] - baseline[n][field];
  endfunction

  function automatic void expect_change(int n, int field, int expected, string what);
    if (change(n, field) != expected)
      fail($sformatf("lane %0d %s went up by %0d, expected %0d", n, what, change(n, field), expected));
  endfunction

  function automatic void expect_locked(int n);
    if (counts[n][LOCKED] != 1) fail($sformatf("lane %0d is not locked", n));
  endfunction

  // Wait until every lane has sent its words and the core has stored what it released
  task automatic wait_quiet(int cycles = 400);
    int waited;
    waited = 0;
    while (ring_take[0] != ring_put[0] || ring_take[1] != ring_put[1] || ring_take[2] != ring_put[2]
           || ring_take[3] != ring_put[3]) begin
      wait_core(1);
      waited++;
      if (waited > 200000) begin
        fail("lane words not sent within 200,000 core cycles");
        finish_bench();
      end
    end
    wait_core(cycles);
  endtask

  // Read out every source used since the last drain, which empties the store
  task automatic drain_store();
    /* verilator unroll_disable */
    for (int s = 0; s < 64; s++) begin
      if (!source_used[s] || s == FILLER_SOURCE) continue;
      readout(s);
      source_used[s] = 1'b0;
    end
  endtask

  task automatic start_episode();
    read_lanes();
    baseline = counts;
  endtask

  function automatic int records_of(int f);
    return $countones(frame_got[f]);
  endfunction

  // Check that every frame from first on reached the store whole or not at all
  function automatic void check_whole(int first);
    /* verilator unroll_disable */
    for (int f = first; f < frames_made; f++) begin
      if (records_of(f) != 0 && records_of(f) != FRAME_RECORDS)
        fail($sformatf("frame %0d (sequence %h) has %0d of its %0d records in the store (mask %h)", f - first,
                       sequence_base + 16'(f), records_of(f), FRAME_RECORDS, frame_got[f]));
    end
  endfunction

  // Each frame that a lane published is either released or discarded and counted on that lane, so the lane's
  // discard count goes up by the frames it published (counted by the test as it sends them) less those released
  int published [LANES];

  function automatic void check_conservation(int first);
    int released;
    released = 0;
    /* verilator unroll_disable */
    for (int f = first; f < frames_made; f++) if (records_of(f) == FRAME_RECORDS) released++;
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) begin
      if (change(n, DISCARDS) != published[n] - released)
        fail($sformatf("lane %0d counted %0d discards for %0d frames published and %0d released", n,
                       change(n, DISCARDS), published[n], released));
    end
  endfunction

  // Reset the core and lock and align the lanes on frames of the filler source
  task automatic start_bench(int reset_cycles = 8);
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) rx_rst_n[n] = 1'b1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    clocks_go = 1'b1;

    // Turn the design's assertions on once the reset has reached every domain. From a random power-up state the
    // simulator evaluates some registers at time 0, before the asynchronous resets have acted.
    wait_core(2);
    $asserton;
    wait_core(reset_cycles - 2);
    #(core_period * 0.1);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    core_watch = 1'b1;
    note($sformatf("core_rst_n released after %0d core cycles", reset_cycles));
    wait_core(8);
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      int f;
      f = new_frame(FILLER_SOURCE);
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) push_frame(n, f);
    end
    wait_quiet(200);
    read_lanes();
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) expect_locked(n);
    note("lanes locked and aligned");
  endtask

  // Fault 1: a lane loses lock at the first word of the frame after one whose release has started
  task automatic run_release_lock_loss();
    int gaps [12] = '{0, 2, 4, 6, 8, 10, 12, 16, 20, 24, 28, 30};
    int first;
    int q;
    int lane_down;
    int f;
    start_bench();
    foreach (gaps[e]) begin
      lane_down = e % LANES;
      start_episode();
      first = frames_made;
      published = '{0, 0, 0, 0};

      // Two frames, frame q, the gap, frame q+1 without its marker on one lane, four frames
      /* verilator unroll_disable */
      for (int i = 0; i < 8; i++) begin
        f = new_frame(i);
        if (i == 2) q = f;
        /* verilator unroll_disable */
        for (int n = 0; n < LANES; n++) begin
          if (i == 3) push_idle(n, gaps[e]);
          push_frame(n, f, 1'b0, i == 3 && n == lane_down);
          if (!(i == 3 && n == lane_down)) published[n]++;
        end
      end
      wait_quiet();
      drain_store();
      read_lanes();
      note($sformatf("lane %0d loses lock %0d idle words after frame q: %0d of frame q's records stored, discards +%0d +%0d +%0d +%0d",
                     lane_down, gaps[e], records_of(q), change(0, DISCARDS), change(1, DISCARDS), change(2, DISCARDS),
                     change(3, DISCARDS)));

      // The core sees the loss before it compares frame q's headers only for the shortest gaps, and then frame q is
      // discarded whole, so its release is required from 8 idle words on.
      check_whole(first);
      check_conservation(first);
      if (gaps[e] >= 8 && records_of(q) != FRAME_RECORDS)
        fail($sformatf("frame q lost with its release under way (%0d idle words before the loss on lane %0d)",
                       gaps[e], lane_down));
      if (records_of(first + 3) != 0) fail($sformatf("frame q+1 stored although lane %0d never published it", lane_down));
      /* verilator unroll_disable */
      for (f = first + 5; f < frames_made; f++)
        if (records_of(f) != FRAME_RECORDS) fail($sformatf("clean frame %0d after the relock is lost", f - first));
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        expect_locked(n);
        expect_change(n, LOSSES, n == lane_down ? 1 : 0, "lock losses");
      end
    end
  endtask

  // Fault 2: a lane reset in the release of a frame, on lanes skewed 0, 3, 6 and 9 words
  task automatic reset_episode(int reset_lane, int delay);
    int skew [LANES] = '{0, 3, 6, 9};
    int first;
    int q;
    int f;
    int issued;
    start_episode();
    first = frames_made;

    // One frame of one source, timed from lane 3's CRC word
    q = new_frame(5);
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) begin
      push_idle(n, skew[n]);
      push_frame(n, q, 1'b0, 1'b0, n == 3);
    end
    wait (marks_driven[3] > 0);
    marks_driven[3] = 0;
    repeat (delay) @(posedge core_clk);
    #(core_period * 0.55);
    rx_rst_n[reset_lane] = 1'b0;
    repeat (5) @(posedge core_clk);
    #(core_period * 0.55);
    rx_rst_n[reset_lane] = 1'b1;

    // One frame on the reset lane alone, then frames on every lane
    wait_core(150);
    f = new_frame(6);
    push_frame(reset_lane, f);
    wait_quiet(100);
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      f = new_frame(7 + i);
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        push_idle(n, skew[n]);
        push_frame(n, f);
      end
    end
    wait_quiet();
    drain_store();
    read_lanes();
    issued = records_of(q);
    note($sformatf("rx%0d_rst_n low %0d core cycles after lane 3's CRC word: %0d records released, discards +%0d +%0d +%0d +%0d",
                   reset_lane, delay, issued, change(0, DISCARDS), change(1, DISCARDS), change(2, DISCARDS),
                   change(3, DISCARDS)));

    // The records released before the clear stay, in order, and the frame counts as a discard on the lanes that
    // were not reset only when some of its records were lost. The reset lane's lone frame is discarded as older.
    if (frame_got[q] != 16'((32'd1 << issued) - 1))
      fail($sformatf("the records stored are not the frame's first %0d (mask %h)", issued, frame_got[q]));
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) begin
      if (n == reset_lane) expect_change(n, DISCARDS, 1, "discards (its lone frame only)");
      else expect_change(n, DISCARDS, issued < FRAME_RECORDS ? 1 : 0,
                         $sformatf("discards with %0d of 16 records released", issued));
      expect_locked(n);
    end
    if (records_of(first + 1) != 0) fail("the reset lane's lone frame reached the store");
    /* verilator unroll_disable */
    for (f = first + 2; f < frames_made; f++)
      if (records_of(f) != FRAME_RECORDS) fail($sformatf("frame %0d after the reset has %0d records", f - first, records_of(f)));
  endtask

  task automatic run_release_lane_reset();
    int delays [10] = '{38, 39, 37, 40, 42, 34, 30, 26, 20, 12};
    start_bench();
    foreach (delays[e]) reset_episode(3, delays[e]);
    reset_episode(0, 38);
    reset_episode(0, 39);
    reset_episode(0, 30);
  endtask

  // Fault 3: lane 1 loses lock in the idle slot before several frames in a row
  task automatic relock_episode(int losses, bit others_stopped);
    int first;
    int clean_first;
    int f;
    int lost;
    start_episode();
    first = frames_made;

    // Two clean frames, each after one idle word
    /* verilator unroll_disable */
    for (int i = 0; i < 2; i++) begin
      f = new_frame(i);
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        push_idle(n, 1);
        push_frame(n, f);
      end
    end

    // Optionally stop the other lane clocks with their lanes locked, and fill lane 1's buffer alone
    if (others_stopped) begin
      wait_quiet(100);
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) lane_clock_run[n] = (n == 1);
      note("lane clocks 0, 2 and 3 stopped");
      /* verilator unroll_disable */
      for (int i = 0; i < 3; i++) begin
        f = new_frame(FILLER_SOURCE);
        push_idle(1, 1);
        push_frame(1, f);
      end
    end

    // A word without the marker code in lane 1's idle slot before each frame
    /* verilator unroll_disable */
    for (int i = 0; i < losses; i++) begin
      f = new_frame(others_stopped ? FILLER_SOURCE : 2 + i);
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        if (others_stopped && n != 1) continue;
        if (n == 1) push_word(n, 1'b1, NO_MARKER_WORD);
        else push_idle(n, 1);
        push_frame(n, f);
      end
    end
    if (others_stopped) begin
      wait_quiet(20);
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) lane_clock_run[n] = 1'b1;
      note("lane clocks 0, 2 and 3 running again");
    end

    // Twenty clean frames on every lane
    clean_first = frames_made;
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++) begin
      f = new_frame(8 + i);
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        push_idle(n, 1);
        push_frame(n, f);
      end
    end
    wait_quiet();
    drain_store();
    read_lanes();
    lost = 0;
    /* verilator unroll_disable */
    for (f = clean_first; f < frames_made; f++) if (records_of(f) != FRAME_RECORDS) lost++;
    note($sformatf("%0d losses on lane 1%s: lane 1 locked %0d, lock losses +%0d, overflows +%0d, %0d of 20 clean frames lost",
                   losses, others_stopped ? string'(" with the other lane clocks stopped") : string'(""), counts[1][LOCKED],
                   change(1, LOSSES), change(1, OVERFLOWS), lost));

    // Lane 1 locks again without a reset. Its buffer still holds up to three older frames when it does, and a
    // marker that reaches it before the deskew has discarded them finds no room, so the first two clean frames may
    // be skipped as overflows on lane 1 and lost. Every later clean frame must reach the store.
    check_whole(first);
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) expect_locked(n);
    expect_change(1, LOSSES, losses, "lock losses");
    /* verilator unroll_disable */
    for (f = clean_first + 2; f < frames_made; f++)
      if (records_of(f) != FRAME_RECORDS)
        fail($sformatf("clean frame %0d after lane 1's last loss has %0d records in the store", f - clean_first, records_of(f)));
  endtask

  task automatic run_relock();
    start_bench();
    relock_episode(5, 1'b0);
    relock_episode(3, 1'b1);
  endtask

  // Fault 4: one bad CRC on the latest lane, lanes skewed 0, S/2, S/2 and S words, frames back to back
  task automatic crc_episode(int skew_words, int bad_lane, bit saturated = 1'b0);
    int skew [LANES];
    int first;
    int q;
    int f;
    skew = '{0, skew_words / 2, skew_words / 2, skew_words};
    start_episode();
    first = frames_made;
    /* verilator unroll_disable */
    for (int i = 0; i < 9; i++) begin
      f = new_frame(i);
      if (i == 3) q = f;
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        if (i == 0) push_idle(n, skew[n]);
        push_frame(n, f, i == 3 && n == bad_lane);
      end
    end
    wait_quiet();
    drain_store();
    read_lanes();
    note($sformatf("skew %0d words, bad CRC on lane %0d%s: overflows +%0d +%0d +%0d +%0d, discards +%0d +%0d +%0d +%0d",
                   skew_words, bad_lane, saturated ? string'(" with its CRC error count saturated") : string'(""),
                   change(0, OVERFLOWS), change(1, OVERFLOWS), change(2, OVERFLOWS),
                   change(3, OVERFLOWS), change(0, DISCARDS), change(1, DISCARDS), change(2, DISCARDS),
                   change(3, DISCARDS)));

    // Exactly frame q is lost
    check_whole(first);
    /* verilator unroll_disable */
    for (f = first; f < frames_made; f++) begin
      if (f == q && records_of(f) != 0) fail($sformatf("frame q with its bad CRC has %0d records stored", records_of(f)));
      if (f != q && records_of(f) != FRAME_RECORDS)
        fail($sformatf("good frame %0d lost at %0d words of skew (bad CRC on lane %0d in frame 3)", f - first,
                       skew_words, bad_lane));
    end
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) begin
      expect_locked(n);
      expect_change(n, CRC_ERRORS, (n == bad_lane && !saturated) ? 1 : 0, "CRC errors");
      expect_change(n, OVERFLOWS, 0, "overflows");
      expect_change(n, DISCARDS, n == bad_lane ? 0 : 1, "discards");
      expect_change(n, LOSSES, 0, "lock losses");
    end
  endtask

  task automatic run_crc_skew();
    int skews [10] = '{0, 8, 16, 23, 24, 28, 32, 40, 44, 48};
    start_bench();
    foreach (skews[e]) crc_episode(skews[e], 3);
    crc_episode(48, 0);
    crc_episode(24, 0);
  endtask

  // Fault 4 with lane 3's CRC error count saturated. 65,535 frames, each with a bad CRC word on lane 3 only, back to
  // back on lanes skewed 0, 24, 24 and 48 words, bring the count to 16'hFFFF. Their payload is zero and they are
  // numbered on from the frame table, which they bypass, so a record of theirs in the store fails as unknown.
  localparam int SATURATING_FRAMES = 65535;

  function automatic logic [31:0] zero_frame_crc(logic [15:0] number);
    logic [31:0] crc;
    crc = crc_step(32'hFFFF_FFFF, {MARKER, number});
    /* verilator unroll_disable */
    for (int w = 1; w < FRAME_WORDS - 1; w++) crc = crc_step(crc, 32'h0);
    return ~crc;
  endfunction

  function automatic void push_zero_frame(int n, logic [15:0] number, logic [31:0] crc_word);
    push_word(n, 1'b1, {MARKER, number});
    /* verilator unroll_disable */
    for (int w = 1; w < FRAME_WORDS - 1; w++) push_word(n, 1'b1, 32'h0);
    push_word(n, 1'b1, crc_word);
  endfunction

  task automatic saturate_crc_errors();
    int skew [LANES] = '{0, 24, 24, 48};
    logic [15:0] number;
    logic [31:0] crc;
    start_episode();
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) push_idle(n, skew[n]);
    /* verilator unroll_disable */
    for (int i = 0; i < SATURATING_FRAMES; i++) begin
      while (ring_put[3] - ring_take[3] > RING_WORDS - 2 * FRAME_WORDS) wait_core(16);
      number = sequence_base + 16'(frames_made + i);
      crc = zero_frame_crc(number);
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) push_zero_frame(n, number, n == 3 ? ~crc : crc);
    end
    sequence_base = sequence_base + 16'(SATURATING_FRAMES);
    wait_quiet();
    read_lanes();
    note($sformatf("%0d frames with a bad CRC word on lane 3: CRC errors %h %h %h %h, overflows +%0d +%0d +%0d +%0d, discards %h %h %h %h",
                   SATURATING_FRAMES, counts[0][CRC_ERRORS], counts[1][CRC_ERRORS], counts[2][CRC_ERRORS],
                   counts[3][CRC_ERRORS], change(0, OVERFLOWS), change(1, OVERFLOWS), change(2, OVERFLOWS),
                   change(3, OVERFLOWS), counts[0][DISCARDS], counts[1][DISCARDS], counts[2][DISCARDS],
                   counts[3][DISCARDS]));
    if (counts[3][CRC_ERRORS] != 16'hFFFF) fail($sformatf("lane 3 shows %0d CRC errors, not 16'hFFFF", counts[3][CRC_ERRORS]));
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) begin
      expect_locked(n);
      expect_change(n, OVERFLOWS, 0, "overflows");
      expect_change(n, LOSSES, 0, "lock losses");
      if (n != 3) expect_change(n, CRC_ERRORS, 0, "CRC errors");
      expect_change(n, DISCARDS, n == 3 ? 0 : SATURATING_FRAMES - baseline[n][DISCARDS], "discards");
    end

    // Clear the saturated discard counts, so that the next episodes see theirs
    send_command(header(OP_CLEAR, 0));
    read_lanes();
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++)
      if (counts[n][DISCARDS] != 0) fail($sformatf("lane %0d shows %0d discards after CLEAR", n, counts[n][DISCARDS]));
  endtask

  task automatic run_crc_saturated();
    int skews [4] = '{0, 24, 40, 48};
    watchdog_ns = 3200000.0;
    start_bench();
    saturate_crc_errors();
    foreach (skews[e]) crc_episode(skews[e], 3, 1'b1);
    crc_episode(48, 0);
  endtask

  // Fault 5: 16 records of source 1, class 2 after the first core reset. Random register values at power-up
  // come from the simulator's own options.
  task automatic run_power_up();
    int reset_cycles;
    int f;
    int target;
    logic [255:0] r;
    reset_cycles = 8;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    start_bench(reset_cycles);
    f = new_frame(1, 2);
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) push_frame(n, f);
    wait_quiet(200);

    // Check the chain by status before reading it out
    target = responses_seen + 1;
    send_command(header(OP_SOURCE_STATUS, 1));
    wait_record(4, target, "SOURCE_STATUS response for source 1");
    r = last_response;
    note($sformatf("source 1: chain %0d, class %0d, %0d segments", r[190], r[189:188], r[136:128]));
    if (r[190] != 1'b1 || r[189:188] != 2'd2 || r[136:128] != 9'd8)
      fail($sformatf("source 1 shows chain %0d, class %0d, %0d segments; expected 1, 2, 8", r[190], r[189:188], r[136:128]));
    drain_store();
    if (records_of(f) != FRAME_RECORDS) fail($sformatf("%0d of 16 records of source 1 read out", records_of(f)));
  endtask

  // Bad-frame headers: a lane held in reset, a frame skipped as an overflow, a lock on a skipped candidate and a
  // lane reset at the header's read

  // Check that the counts of every lane are the small numbers this bench can cause, not trace data read as a header
  function automatic void expect_sane_counts();
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) begin
      /* verilator unroll_disable */
      for (int field = CRC_ERRORS; field < FIELDS; field++)
        if (counts[n][field] > 200) fail($sformatf("lane %0d shows a count field of %0d", n, counts[n][field]));
    end
  endfunction

  // Lane 1 held in reset for 1.95 us while frame q fails its CRC on lane 3 only, lanes skewed 0, 3, 6 and 9 words
  task automatic lane_down_episode();
    int skew [LANES] = '{0, 3, 6, 9};
    int down_frames;
    int first;
    int down_first;
    int after;
    int q;
    int f;
    down_frames = 50;
    start_episode();
    first = frames_made;
    published = '{0, 0, 0, 0};

    // Queue three frames on every lane, marking lane 1's last CRC word
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) push_idle(n, skew[n]);
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      f = new_frame(i);
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        push_frame(n, f, 1'b0, 1'b0, n == 1 && i == 2);
        published[n]++;
      end
    end

    // Queue the frames that lane 1 misses, with idle words in their place on lane 1
    down_first = frames_made;
    /* verilator unroll_disable */
    for (int i = 0; i < down_frames; i++) begin
      f = new_frame(3 + i % 8);
      if (i == 20) q = f;
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        if (n == 1) push_idle(n, FRAME_WORDS);
        else begin
          push_frame(n, f, n == 3 && f == q);
          if (!(n == 3 && f == q)) published[n]++;
        end
      end
    end

    // Queue twelve frames on every lane
    after = frames_made;
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++) begin
      f = new_frame(11 + i % 4);
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        push_frame(n, f);
        published[n]++;
      end
    end

    // Hold lane 1 in reset once its third frame is released, and free it before its idle words end
    wait (marks_driven[1] > 0);
    marks_driven[1] = 0;
    wait_core(80);
    rx_rst_n[1] = 1'b0;
    note("rx1_rst_n low");
    #(1950.0);
    rx_rst_n[1] = 1'b1;
    note("rx1_rst_n high");
    wait_quiet();
    drain_store();
    read_lanes();
    note($sformatf("bad CRC on lane 3 with lane 1 in reset: CRC errors %0d %0d %0d %0d, discards +%0d +%0d +%0d +%0d, first frames after relock %0d and %0d records",
                   counts[0][CRC_ERRORS], counts[1][CRC_ERRORS], counts[2][CRC_ERRORS], counts[3][CRC_ERRORS],
                   change(0, DISCARDS), change(1, DISCARDS), change(2, DISCARDS), change(3, DISCARDS),
                   records_of(after), records_of(after + 1)));

    // Lane 1's reset clears its own counts, which start from zero in this run
    check_whole(first);
    check_conservation(first);
    expect_sane_counts();
    /* verilator unroll_disable */
    for (f = first; f < down_first; f++)
      if (records_of(f) != FRAME_RECORDS) fail($sformatf("frame %0d before lane 1's reset is lost", f - first));
    /* verilator unroll_disable */
    for (f = down_first; f < after; f++)
      if (records_of(f) != 0) fail($sformatf("frame %0d that lane 1 missed reached the store", f - first));
    /* verilator unroll_disable */
    for (f = after + 2; f < frames_made; f++)
      if (records_of(f) != FRAME_RECORDS) fail($sformatf("frame %0d after lane 1's relock is lost", f - after));
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) begin
      expect_locked(n);
      expect_change(n, CRC_ERRORS, n == 3 ? 1 : 0, "CRC errors");
      expect_change(n, OVERFLOWS, 0, "overflows");
      expect_change(n, LOSSES, 0, "lock losses");
    end
  endtask

  // Lane 0's clock stops with the lane locked, lanes 1 to 3 skip frames as overflows, and lane 0 then fails the
  // CRC of the fourth frame, which the other lanes met with three frames (51 entries) in their buffers
  task automatic overflow_episode();
    int skew [LANES] = '{0, 3, 6, 9};
    int sent [LANES] = '{0, 0, 0, 0};
    int first;
    int clean_first;
    int d;
    int f;
    start_episode();
    first = frames_made;
    lane_clock_run[0] = 1'b0;
    wait_core(10);
    note("rx0_clk stopped");

    // Queue eight frames on every lane, the fourth bad on lane 0
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) push_idle(n, skew[n]);
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      f = new_frame(i);
      if (i == 3) d = f;
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        push_frame(n, f, n == 0 && f == d);
        sent[n]++;
      end
    end

    // Let lanes 1 to 3 send their words, then lane 0
    while (ring_take[1] != ring_put[1] || ring_take[2] != ring_put[2] || ring_take[3] != ring_put[3]) wait_core(1);
    wait_core(200);
    lane_clock_run[0] = 1'b1;
    note("rx0_clk running again");
    wait_quiet(200);

    // Twelve clean frames on every lane
    clean_first = frames_made;
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) push_idle(n, skew[n]);
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++) begin
      f = new_frame(8 + i % 4);
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        push_frame(n, f);
        sent[n]++;
      end
    end
    wait_quiet();
    drain_store();
    read_lanes();
    note($sformatf("bad CRC on lane 0 in a frame skipped on lanes 1 to 3: overflows +%0d +%0d +%0d +%0d, discards +%0d +%0d +%0d +%0d, %0d of the first 8 frames stored",
                   change(0, OVERFLOWS), change(1, OVERFLOWS), change(2, OVERFLOWS), change(3, OVERFLOWS),
                   change(0, DISCARDS), change(1, DISCARDS), change(2, DISCARDS), change(3, DISCARDS),
                   (records_of(first) + records_of(first + 1) + records_of(first + 2) + records_of(first + 3)
                    + records_of(first + 4) + records_of(first + 5) + records_of(first + 6)
                    + records_of(first + 7)) / FRAME_RECORDS));

    // Which frames the full buffers skipped depends on the core's pace, so a lane's published frames are taken
    // as those sent less its overflows and CRC errors
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) published[n] = sent[n] - change(n, OVERFLOWS) - change(n, CRC_ERRORS);
    check_whole(first);
    check_conservation(first);
    expect_sane_counts();
    if (records_of(d) != 0) fail("the frame with lane 0's bad CRC reached the store");
    // Lane 0 still holds three stale frames when the clean frames start, and the next marker may find no room,
    // so the first two clean frames may be lost
    /* verilator unroll_disable */
    for (f = clean_first + 2; f < frames_made; f++)
      if (records_of(f) != FRAME_RECORDS) fail($sformatf("clean frame %0d after lane 0's restart is lost", f - clean_first));
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) begin
      expect_locked(n);
      expect_change(n, CRC_ERRORS, n == 0 ? 1 : 0, "CRC errors");
      expect_change(n, LOSSES, 0, "lock losses");
      if (n != 0 && change(n, OVERFLOWS) < 1) fail($sformatf("lane %0d skipped no frame while lane 0's clock was stopped", n));
    end
  endtask

  task automatic run_crc_lane_down();
    watchdog_ns = 100000.0;
    start_bench();
    lane_down_episode();
    overflow_episode();
  endtask

  // Lane 3, the latest lane, loses lock before four frames in a row. It relocks on the first three and keeps them
  // while it is down, so it meets the fourth with 51 entries in use, skips it and locks on it, then skips the fifth
  // as a locked overflow and fails the CRC of the sixth (frame 7), whose mark must carry that frame's number. Lane 3
  // publishes a mark for each skipped frame, so lanes 0 to 2 drop frames 5 and 6 without waiting for lane 3's next
  // header. The frames after frame 7 come with the given number of idle words between them: 12, and none, where a
  // skipped frame without a mark would cost lane 0 frame 9 from about 24 words of skew. A control episode sends
  // frame 7 good.
  localparam int SKIP_CONTROL = 0;
  localparam int SKIP_BAD_PAYLOAD = 1;
  localparam int SKIP_BAD_NUMBER = 2;

  task automatic skip_episode(int skew_words, int kind, int gap_after = 12);
    bit bad_number;
    bit bad_crc;
    int skew [LANES];
    int first;
    int bad;
    int f;
    skew = '{0, skew_words / 2, skew_words / 2, skew_words};
    bad_crc = (kind == SKIP_BAD_PAYLOAD);
    bad_number = (kind == SKIP_BAD_NUMBER);
    start_episode();
    first = frames_made;
    published = '{0, 0, 0, 0};
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) push_idle(n, skew[n]);
    /* verilator unroll_disable */
    for (int i = 0; i < 22; i++) begin
      f = new_frame(i % 12);
      if (i == 7) bad = f;
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        // Let the second frame's release end before lane 3 first loses lock
        if (i == 2) push_idle(n, 39);
        if (n == 3 && i >= 2 && i < 6) push_word(n, 1'b1, NO_MARKER_WORD);
        else push_idle(n, i > 7 ? gap_after : 1);
        push_frame(n, f, n == 3 && i == 7 && bad_crc, 1'b0, 1'b0, n == 3 && i == 7 && bad_number);
        if (!(n == 3 && (i == 5 || i == 6 || (i == 7 && kind != SKIP_CONTROL)))) published[n]++;
      end
    end
    wait_quiet();
    drain_store();
    read_lanes();
    note($sformatf("skew %0d words, %0d idle words after frame 7, %s on lane 3 after a lock on a skipped frame: overflows +%0d +%0d +%0d +%0d, discards +%0d +%0d +%0d +%0d",
                   skew_words, gap_after, kind == SKIP_CONTROL ? string'("frame 7 good") : kind == SKIP_BAD_NUMBER
                   ? string'("bad number in frame 7") : string'("bad payload in frame 7"), change(0, OVERFLOWS),
                   change(1, OVERFLOWS), change(2, OVERFLOWS), change(3, OVERFLOWS), change(0, DISCARDS),
                   change(1, DISCARDS), change(2, DISCARDS), change(3, DISCARDS)));

    // Frames 2 to 6 are lost to lane 3's losses and skips, frame 7 to its CRC, and nothing after it
    check_whole(first);
    check_conservation(first);
    expect_sane_counts();
    if (kind == SKIP_CONTROL && records_of(bad) != FRAME_RECORDS) fail("frame 7 of the control episode is lost");
    if (kind != SKIP_CONTROL && records_of(bad) != 0) fail("the frame with lane 3's bad CRC reached the store");
    /* verilator unroll_disable */
    for (f = first; f < frames_made; f++) begin
      if ((f < first + 2 || f > bad) && records_of(f) != FRAME_RECORDS)
        fail($sformatf("good frame %0d lost at %0d words of skew (bad frame 7 on lane 3 after a locked overflow)",
                       f - first, skew_words));
    end
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) begin
      expect_locked(n);
      expect_change(n, CRC_ERRORS, (n == 3 && kind != SKIP_CONTROL) ? 1 : 0, "CRC errors");
      expect_change(n, LOSSES, n == 3 ? 4 : 0, "lock losses");
      expect_change(n, OVERFLOWS, n == 3 ? 2 : 0, n == 3 ? "overflows (frames 5 and 6)" : "overflows");
    end
  endtask

  task automatic run_crc_after_skip();
    int skews [4] = '{24, 32, 40, 48};
    start_bench();
    foreach (skews[e]) begin
      skip_episode(skews[e], SKIP_CONTROL);
      skip_episode(skews[e], SKIP_BAD_PAYLOAD);
      skip_episode(skews[e], SKIP_BAD_NUMBER);
    end
  endtask

  task automatic run_skip_back_to_back();
    int skews [5] = '{16, 24, 32, 40, 48};
    start_bench();
    foreach (skews[e]) begin
      skip_episode(skews[e], SKIP_CONTROL, 0);
      skip_episode(skews[e], SKIP_BAD_PAYLOAD, 0);
      skip_episode(skews[e], SKIP_BAD_NUMBER, 0);
    end
  endtask

  // rx3_rst_n low for 5 core cycles, starting a given number of core cycles after lane 3's bad CRC word, lanes
  // skewed 0, 3, 6 and 9 words and frames back to back. Then one more bad frame on lane 3, with a bad number.
  task automatic lane_reset_episode(int delay);
    int skew [LANES] = '{0, 3, 6, 9};
    int first;
    int q;
    int r;
    int f;
    start_episode();
    first = frames_made;
    published = '{0, 0, 0, 0};

    // Two frames, frame q bad on lane 3, six frames
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) push_idle(n, skew[n]);
    /* verilator unroll_disable */
    for (int i = 0; i < 9; i++) begin
      f = new_frame(i);
      if (i == 2) q = f;
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        push_frame(n, f, n == 3 && i == 2, 1'b0, n == 3 && i == 2);
        if (!(n == 3 && (i == 2 || i == 3))) published[n]++;
      end
    end
    wait (marks_driven[3] > 0);
    marks_driven[3] = 0;
    repeat (delay) @(posedge core_clk);
    #(core_period * 0.55);
    rx_rst_n[3] = 1'b0;
    repeat (5) @(posedge core_clk);
    #(core_period * 0.55);
    rx_rst_n[3] = 1'b1;
    wait_quiet();
    read_lanes();

    // The reset clears lane 3's counts and the core's copy of them
    if (counts[3][CRC_ERRORS] != 0 || counts[3][OVERFLOWS] != 0 || counts[3][LOSSES] != 0)
      fail($sformatf("lane 3 shows CRC errors %0d, overflows %0d and lock losses %0d after its reset",
                     counts[3][CRC_ERRORS], counts[3][OVERFLOWS], counts[3][LOSSES]));

    // Frame r bad on lane 3, then five frames
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) push_idle(n, skew[n]);
    /* verilator unroll_disable */
    for (int i = 0; i < 7; i++) begin
      f = new_frame(9 + i);
      if (i == 1) r = f;
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        push_frame(n, f, 1'b0, 1'b0, 1'b0, n == 3 && i == 1);
        if (!(n == 3 && i == 1)) published[n]++;
      end
    end
    wait_quiet();
    drain_store();
    read_lanes();
    note($sformatf("rx3_rst_n low %0d core cycles after lane 3's bad CRC word: frames q+1 and q+2 %0d and %0d records, discards +%0d +%0d +%0d +%0d",
                   delay, records_of(q + 1), records_of(q + 2), change(0, DISCARDS), change(1, DISCARDS),
                   change(2, DISCARDS), change(3, DISCARDS)));

    // Lane 3 misses frame q+1 in reset and frame q+2 is published on the other lanes before it locks again
    check_whole(first);
    check_conservation(first);
    expect_sane_counts();
    /* verilator unroll_disable */
    for (f = first; f < frames_made; f++) begin
      if ((f == q || f == r) && records_of(f) != 0) fail($sformatf("frame %0d with a bad CRC on lane 3 reached the store", f - first));
      if (f != q && f != q + 1 && f != q + 2 && f != r && records_of(f) != FRAME_RECORDS)
        fail($sformatf("good frame %0d lost with rx3_rst_n low %0d core cycles after the bad CRC word", f - first, delay));
    end
    if (counts[3][CRC_ERRORS] != 1) fail($sformatf("lane 3 shows %0d CRC errors for one bad frame after its reset", counts[3][CRC_ERRORS]));
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) begin
      expect_locked(n);
      if (n != 3) begin
        expect_change(n, CRC_ERRORS, 0, "CRC errors");
        expect_change(n, OVERFLOWS, 0, "overflows");
        expect_change(n, LOSSES, 0, "lock losses");
      end
    end
  endtask

  task automatic run_crc_lane_reset();
    watchdog_ns = 150000.0;
    start_bench();
    /* verilator unroll_disable */
    for (int delay = 0; delay <= 20; delay++) lane_reset_episode(delay);
  endtask

  initial begin
    $assertoff;
    if ($value$plusargs("period_ns=%f", core_period)) begin end
    if (!$value$plusargs("test=%s", test_name)) test_name = "release_lock_loss";
    /* verilator unroll_disable */
    for (int n = 0; n < LANES; n++) begin
      ring_put[n] = 0;
      ring_take[n] = 0;
      marks_driven[n] = 0;
      rx_rst_n[n] = 1'b1;
    end
    /* verilator unroll_disable */
    for (int s = 0; s < 64; s++) source_used[s] = 1'b0;
    note("start");
    case (test_name)
      "release_lock_loss": run_release_lock_loss();
      "release_lane_reset": run_release_lane_reset();
      "relock": run_relock();
      "crc_skew": run_crc_skew();
      "crc_saturated": run_crc_saturated();
      "power_up": run_power_up();
      "crc_lane_down": run_crc_lane_down();
      "crc_after_skip": run_crc_after_skip();
      "skip_back_to_back": run_skip_back_to_back();
      "crc_lane_reset": run_crc_lane_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note("done");
    finish_bench();
  end

endmodule

// Lichen trace buffer

module lichen #(
  parameter int SOURCES = 36
) (
  input  logic          rx0_clk,
  input  logic          rx1_clk,
  input  logic          rx2_clk,
  input  logic          rx3_clk,
  input  logic          rx0_rst_n,
  input  logic          rx1_rst_n,
  input  logic          rx2_rst_n,
  input  logic          rx3_rst_n,
  input  logic          rx0_valid,
  input  logic          rx1_valid,
  input  logic          rx2_valid,
  input  logic          rx3_valid,
  input  logic [31:0]   rx0_data,
  input  logic [31:0]   rx1_data,
  input  logic [31:0]   rx2_data,
  input  logic [31:0]   rx3_data,
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          command_valid,
  output logic          command_ready,
  input  logic [31:0]   command_data,
  output logic          readout_valid,
  input  logic          readout_ready,
  output logic [127:0]  readout_data,
  output logic          readout_last,
  input  logic          fabric_clk,
  input  logic          fabric_rst_n,
  input  logic [575:0]  mesh_in,
  output logic [575:0]  mesh_out,
  // Scan enable and the chain inputs are read only once the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  // Resets
  // The core reset clears the synchronizers and the buffers' read sides
  // asynchronously and every other core register synchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic             core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic             fabric_reset_n;
  logic [3:0]       lane_raw_reset_n;
  logic [3:0]       lane_reset_n;
  logic [3:0]       lane_core_reset_n;
  logic [3:0]       lane_released;
  logic [3:0]       lane_clear;

  // Lanes
  logic [3:0]       lane_locked;
  logic [3:0]       lock_synced;
  logic [3:0]       lane_up;
  logic [3:0]       buffer_write;
  logic [3:0][5:0]  buffer_write_address;
  logic [3:0][63:0] buffer_write_data;
  logic [3:0]       publish_step;
  logic [3:0][6:0]  lane_read_pointer;
  logic [3:0][6:0]  write_pointer;
  logic [3:0][6:0]  read_pointer;
  logic [3:0]       read_enable;
  logic [3:0][5:0]  read_address;
  logic [3:0][63:0] read_data;
  logic [3:0]       read_step;

  // Deskew to allocator
  logic             record_valid;
  logic [255:0]     record_data;
  logic             record_ready;
  logic [3:0][15:0] crc_errors;
  logic [3:0][15:0] overflows;
  logic [3:0][15:0] lock_losses;
  logic [3:0][15:0] discards;

  // Configuration
  logic               capture_enable;
  logic [SOURCES-1:0] source_enable;
  logic               counter_clear;

  // Allocator to record store
  logic             store_write;
  logic [7:0]       store_segment;
  logic             store_slot;
  logic [255:0]     store_data;

  // Readout walk
  logic             walk_start;
  logic [5:0]       walk_source;
  logic             take_valid;
  logic             take_ready;
  logic             taken_valid;
  logic             taken_end;
  logic [7:0]       taken_segment;
  logic             taken_full;
  logic [15:0]      taken_evicted;
  logic             taken_drop_before;
  logic [31:0]      taken_timestamp;
  logic [15:0]      taken_dropped;
  logic             release_valid;
  logic [7:0]       release_segment;
  logic             release_ready;

  // Readout reads
  logic             store_read_valid;
  logic [7:0]       store_read_segment;
  logic             store_read_slot;
  logic             store_read_ready;
  logic             store_read_data_valid;
  logic [255:0]     store_read_data;

  // Source query
  logic             query_valid;
  logic [5:0]       query_source;
  logic             query_done;
  logic             query_enabled;
  logic             query_nonempty;
  logic [1:0]       query_class;
  logic [15:0]      query_evicted;
  logic [15:0]      query_dropped;
  logic [8:0]       query_segments;
  logic [15:0]      bad_source_count;

  // Command to readout
  logic             request_valid;
  logic [5:0]       request_source;
  logic             request_ready;
  logic             response_valid;
  logic [255:0]     response_data;
  logic             response_ready;

  // Stream handshakes before the reset gate
  logic             command_ready_q;
  logic             readout_valid_q;

  // Synchronize the domain resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .raw_rst_n (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n     (fabric_reset_n)
  );

  // Hold each lane in reset with the core so that both buffer sides restart together.
  assign lane_raw_reset_n[0] = rx0_rst_n & core_rst_n;
  assign lane_raw_reset_n[1] = rx1_rst_n & core_rst_n;
  assign lane_raw_reset_n[2] = rx2_rst_n & core_rst_n;
  assign lane_raw_reset_n[3] = rx3_rst_n & core_rst_n;

  // Synchronize lane resets on the lane side
  reset_sync u_lane_reset0 (
    .clk       (rx0_clk),
    .raw_rst_n (lane_raw_reset_n[0]),
    .test_mode (test_mode),
    .rst_n     (lane_reset_n[0])
  );

  reset_sync u_lane_reset1 (
    .clk       (rx1_clk),
    .raw_rst_n (lane_raw_reset_n[1]),
    .test_mode (test_mode),
    .rst_n     (lane_reset_n[1])
  );

  reset_sync u_lane_reset2 (
    .clk       (rx2_clk),
    .raw_rst_n (lane_raw_reset_n[2]),
    .test_mode (test_mode),
    .rst_n     (lane_reset_n[2])
  );

  reset_sync u_lane_reset3 (
    .clk       (rx3_clk),
    .raw_rst_n (lane_raw_reset_n[3]),
    .test_mode (test_mode),
    .rst_n     (lane_reset_n[3])
  );

  // Stretch lane resets on the core side, so that a short pulse is still seen
  reset_sync u_lane_core_reset0 (
    .clk       (core_clk),
    .raw_rst_n (lane_raw_reset_n[0]),
    .test_mode (test_mode),
    .rst_n     (lane_core_reset_n[0])
  );

  reset_sync u_lane_core_reset1 (
    .clk       (core_clk),
    .raw_rst_n (lane_raw_reset_n[1]),
    .test_mode (test_mode),
    .rst_n     (lane_core_reset_n[1])
  );

  reset_sync u_lane_core_reset2 (
    .clk       (core_clk),
    .raw_rst_n (lane_raw_reset_n[2]),
    .test_mode (test_mode),
    .rst_n     (lane_core_reset_n[2])
  );

  reset_sync u_lane_core_reset3 (
    .clk       (core_clk),
    .raw_rst_n (lane_raw_reset_n[3]),
    .test_mode (test_mode),
    .rst_n     (lane_core_reset_n[3])
  );

  // Bring each lane reset into the core as a level. The core side of the lane
  // is cleared synchronously from it, so running core logic sees the lane go
  // down a cycle before its pointers change.
  sync_2ff #(.WIDTH(1)) u_lane_release_sync0 (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (lane_core_reset_n[0]),
    .q     (lane_released[0])
  );

  sync_2ff #(.WIDTH(1)) u_lane_release_sync1 (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (lane_core_reset_n[1]),
    .q     (lane_released[1])
  );

  sync_2ff #(.WIDTH(1)) u_lane_release_sync2 (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (lane_core_reset_n[2]),
    .q     (lane_released[2])
  );

  sync_2ff #(.WIDTH(1)) u_lane_release_sync3 (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (lane_core_reset_n[3]),
    .q     (lane_released[3])
  );

  assign lane_clear = ~lane_released;

  // Lane receivers
  lane_rx u_lane_rx0 (
    .clk                  (rx0_clk),
    .rst_n                (lane_reset_n[0]),
    .rx_valid             (rx0_valid),
    .rx_data              (rx0_data),
    .buffer_write         (buffer_write[0]),
    .buffer_write_address (buffer_write_address[0]),
    .buffer_write_data    (buffer_write_data[0]),
    .publish_step         (publish_step[0]),
    .read_pointer         (lane_read_pointer[0]),
    .locked               (lane_locked[0])
  );

  lane_rx u_lane_rx1 (
    .clk                  (rx1_clk),
    .rst_n                (lane_reset_n[1]),
    .rx_valid             (rx1_valid),
    .rx_data              (rx1_data),
    .buffer_write         (buffer_write[1]),
    .buffer_write_address (buffer_write_address[1]),
    .buffer_write_data    (buffer_write_data[1]),
    .publish_step         (publish_step[1]),
    .read_pointer         (lane_read_pointer[1]),
    .locked               (lane_locked[1])
  );

  lane_rx u_lane_rx2 (
    .clk                  (rx2_clk),
    .rst_n                (lane_reset_n[2]),
    .rx_valid             (rx2_valid),
    .rx_data              (rx2_data),
    .buffer_write         (buffer_write[2]),
    .buffer_write_address (buffer_write_address[2]),
    .buffer_write_data    (buffer_write_data[2]),
    .publish_step         (publish_step[2]),
    .read_pointer         (lane_read_pointer[2]),
    .locked               (lane_locked[2])
  );

  lane_rx u_lane_rx3 (
    .clk                  (rx3_clk),
    .rst_n                (lane_reset_n[3]),
    .rx_valid             (rx3_valid),
    .rx_data              (rx3_data),
    .buffer_write         (buffer_write[3]),
    .buffer_write_address (buffer_write_address[3]),
    .buffer_write_data    (buffer_write_data[3]),
    .publish_step         (publish_step[3]),
    .read_pointer         (lane_read_pointer[3]),
    .locked               (lane_locked[3])
  );

  // Elastic buffers
  elastic_buffer u_buffer0 (
    .write_clk            (rx0_clk),
    .write_rst_n          (lane_reset_n[0]),
    .write_enable         (buffer_write[0]),
    .write_address        (buffer_write_address[0]),
    .write_data           (buffer_write_data[0]),
    .publish_step         (publish_step[0]),
    .read_pointer_synced  (lane_read_pointer[0]),
    .read_clk             (core_clk),
    .read_rst_n           (core_reset_n),
    .read_clear           (lane_clear[0]),
    .read_enable          (read_enable[0]),
    .read_address         (read_address[0]),
    .read_data            (read_data[0]),
    .read_step            (read_step[0]),
    .read_pointer         (read_pointer[0]),
    .write_pointer_synced (write_pointer[0])
  );

  elastic_buffer u_buffer1 (
    .write_clk            (rx1_clk),
    .write_rst_n          (lane_reset_n[1]),
    .write_enable         (buffer_write[1]),
    .write_address        (buffer_write_address[1]),
    .write_data           (buffer_write_data[1]),
    .publish_step         (publish_step[1]),
    .read_pointer_synced  (lane_read_pointer[1]),
    .read_clk             (core_clk),
    .read_rst_n           (core_reset_n),
    .read_clear           (lane_clear[1]),
    .read_enable          (read_enable[1]),
    .read_address         (read_address[1]),
    .read_data            (read_data[1]),
    .read_step            (read_step[1]),
    .read_pointer         (read_pointer[1]),
    .write_pointer_synced (write_pointer[1])
  );

  elastic_buffer u_buffer2 (
    .write_clk            (rx2_clk),
    .write_rst_n          (lane_reset_n[2]),
    .write_enable         (buffer_write[2]),
    .write_address        (buffer_write_address[2]),
    .write_data           (buffer_write_data[2]),
    .publish_step         (publish_step[2]),
    .read_pointer_synced  (lane_read_pointer[2]),
    .read_clk             (core_clk),
    .read_rst_n           (core_reset_n),
    .read_clear           (lane_clear[2]),
    .read_enable          (read_enable[2]),
    .read_address         (read_address[2]),
    .read_data            (read_data[2]),
    .read_step            (read_step[2]),
    .read_pointer         (read_pointer[2]),
    .write_pointer_synced (write_pointer[2])
  );

  elastic_buffer u_buffer3 (
    .write_clk            (rx3_clk),
    .write_rst_n          (lane_reset_n[3]),
    .write_enable         (buffer_write[3]),
    .write_address        (buffer_write_address[3]),
    .write_data           (buffer_write_data[3]),
    .publish_step         (publish_step[3]),
    .read_pointer_synced  (lane_read_pointer[3]),
    .read_clk             (core_clk),
    .read_rst_n           (core_reset_n),
    .read_clear           (lane_clear[3]),
    .read_enable          (read_enable[3]),
    .read_address         (read_address[3]),
    .read_data            (read_data[3]),
    .read_step            (read_step[3]),
    .read_pointer         (read_pointer[3]),
    .write_pointer_synced (write_pointer[3])
  );

  // Bring lane lock into the core
  sync_2ff #(.WIDTH(1)) u_lock_sync0 (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (lane_locked[0]),
    .q     (lock_synced[0])
  );

  sync_2ff #(.WIDTH(1)) u_lock_sync1 (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (lane_locked[1]),
    .q     (lock_synced[1])
  );

  sync_2ff #(.WIDTH(1)) u_lock_sync2 (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (lane_locked[2]),
    .q     (lock_synced[2])
  );

  sync_2ff #(.WIDTH(1)) u_lock_sync3 (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (lane_locked[3]),
    .q     (lock_synced[3])
  );

  assign lane_up = lock_synced & lane_released;

  // Core units
  deskew u_deskew (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .lane_up        (lane_up),
    .write_pointer  (write_pointer),
    .read_pointer   (read_pointer),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .read_step      (read_step),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_ready   (record_ready),
    .counter_clear  (counter_clear),
    .lane_clear     (lane_clear),
    .crc_errors     (crc_errors),
    .overflows      (overflows),
    .lock_losses    (lock_losses),
    .discards       (discards)
  );

  allocator #(.SOURCES(SOURCES)) u_allocator (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .record_valid      (record_valid),
    .record_data       (record_data),
    .record_ready      (record_ready),
    .capture_enable    (capture_enable),
    .source_enable     (source_enable),
    .counter_clear     (counter_clear),
    .store_write       (store_write),
    .store_segment     (store_segment),
    .store_slot        (store_slot),
    .store_data        (store_data),
    .walk_start        (walk_start),
    .walk_source       (walk_source),
    .take_valid        (take_valid),
    .take_ready        (take_ready),
    .taken_valid       (taken_valid),
    .taken_end         (taken_end),
    .taken_segment     (taken_segment),
    .taken_full        (taken_full),
    .taken_evicted     (taken_evicted),
    .taken_drop_before (taken_drop_before),
    .taken_timestamp   (taken_timestamp),
    .taken_dropped     (taken_dropped),
    .release_valid     (release_valid),
    .release_segment   (release_segment),
    .release_ready     (release_ready),
    .query_valid       (query_valid),
    .query_source      (query_source),
    .query_done        (query_done),
    .query_enabled     (query_enabled),
    .query_nonempty    (query_nonempty),
    .query_class       (query_class),
    .query_evicted     (query_evicted),
    .query_dropped     (query_dropped),
    .query_segments    (query_segments),
    .bad_source_count  (bad_source_count)
  );

  record_store u_record_store (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .write_valid     (store_write),
    .write_segment   (store_segment),
    .write_slot      (store_slot),
    .write_data      (store_data),
    .read_valid      (store_read_valid),
    .read_segment    (store_read_segment),
    .read_slot       (store_read_slot),
    .read_ready      (store_read_ready),
    .read_data_valid (store_read_data_valid),
    .read_data       (store_read_data)
  );

  readout u_readout (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .request_valid     (request_valid),
    .request_source    (request_source),
    .request_ready     (request_ready),
    .response_valid    (response_valid),
    .response_data     (response_data),
    .response_ready    (response_ready),
    .walk_start        (walk_start),
    .walk_source       (walk_source),
    .take_valid        (take_valid),
    .take_ready        (take_ready),
    .taken_valid       (taken_valid),
    .taken_end         (taken_end),
    .taken_segment     (taken_segment),
    .taken_full        (taken_full),
    .taken_evicted     (taken_evicted),
    .taken_drop_before (taken_drop_before),
    .taken_timestamp   (taken_timestamp),
    .taken_dropped     (taken_dropped),
    .release_valid     (release_valid),
    .release_segment   (release_segment),
    .release_ready     (release_ready),
    .read_valid        (store_read_valid),
    .read_segment      (store_read_segment),
    .read_slot         (store_read_slot),
    .read_ready        (store_read_ready),
    .read_data_valid   (store_read_data_valid),
    .read_data         (store_read_data),
    .readout_valid     (readout_valid_q),
    .readout_data      (readout_data),
    .readout_last      (readout_last),
    .readout_ready     (readout_ready)
  );

  command #(.SOURCES(SOURCES)) u_command (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .command_valid    (command_valid),
    .command_data     (command_data),
    .command_ready    (command_ready_q),
    .capture_enable   (capture_enable),
    .source_enable    (source_enable),
    .counter_clear    (counter_clear),
    .request_valid    (request_valid),
    .request_source   (request_source),
    .request_ready    (request_ready),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_ready   (response_ready),
    .query_valid      (query_valid),
    .query_source     (query_source),
    .query_done       (query_done),
    .query_enabled    (query_enabled),
    .query_nonempty   (query_nonempty),
    .query_class      (query_class),
    .query_evicted    (query_evicted),
    .query_dropped    (query_dropped),
    .query_segments   (query_segments),
    .lane_locked      (lane_up),
    .crc_errors       (crc_errors),
    .overflows        (overflows),
    .lock_losses      (lock_losses),
    .discards         (discards),
    .bad_source_count (bad_source_count)
  );

  // Mesh feedthrough
  feedthrough u_feedthrough (
    .clk      (fabric_clk),
    .rst_n    (fabric_reset_n),
    .mesh_in  (mesh_in),
    .mesh_out (mesh_out)
  );

  // Gate the stream handshakes with the core reset, which is asserted asynchronously.
  assign command_ready = command_ready_q & core_reset_n;
  assign readout_valid = readout_valid_q & core_reset_n;

  assign scan_out = 16'd0;

endmodule

// Command decoder

module command #(
  parameter int SOURCES = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 command_valid,
  input  logic [31:0]          command_data,
  output logic                 command_ready,
  output logic                 capture_enable,
  output logic [SOURCES-1:0]   source_enable,
  output logic                 counter_clear,
  output logic                 request_valid,
  output logic [5:0]           request_source,
  input  logic                 request_ready,
  output logic                 response_valid,
  output logic [255:0]         response_data,
  input  logic                 response_ready,
  output logic                 query_valid,
  output logic [5:0]           query_source,
  input  logic                 query_done,
  input  logic                 query_enabled,
  input  logic                 query_nonempty,
  input  logic [1:0]           query_class,
  input  logic [15:0]          query_evicted,
  input  logic [15:0]          query_dropped,
  input  logic [8:0]           query_segments,
  input  logic [3:0]           lane_locked,
  input  logic [3:0][15:0]     crc_errors,
  input  logic [3:0][15:0]     overflows,
  input  logic [3:0][15:0]     lock_losses,
  input  logic [3:0][15:0]     discards,
  input  logic [15:0]          bad_source_count
);

  localparam logic [6:0] OPCODE_CAPTURE = 7'h01;
  localparam logic [6:0] OPCODE_SOURCE_MASK = 7'h02;
  localparam logic [6:0] OPCODE_CLEAR = 7'h03;
  localparam logic [6:0] OPCODE_READOUT = 7'h04;
  localparam logic [6:0] OPCODE_LANE_STATUS = 7'h05;
  localparam logic [6:0] OPCODE_SOURCE_STATUS = 7'h06;
  localparam logic [5:0] CONTROL_SOURCE = 6'd63;
  localparam logic [7:0] KIND_RESPONSE = 8'd4;

  // Port word
  logic        ready_q;
  logic        word_valid;
  // Bits 19:16 of a word are read by no command.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Held command
  logic       held_valid;
  logic       held_readout;
  logic       held_lane;
  logic       held_source;
  logic [5:0] held_argument;

  // Packet state
  logic [3:0]  arguments_left;
  logic        mask_packet;
  logic [31:0] mask_staged;

  // Response state
  logic        response_is_source;
  logic [5:0]  response_argument;
  logic [3:0]  status_flags;
  logic [79:0] status_counts;
  logic [3:0]  status_flags_next;
  logic [79:0] status_counts_next;

  // Decode
  logic       word_seen;
  logic       word_header;
  logic [6:0] word_opcode;
  logic [3:0] word_count;
  logic       word_command;
  logic       capture_word;
  logic       clear_word;
  logic       readout_word;
  logic       lane_word;
  logic       source_word;
  logic       mask_argument;

  // Issue
  logic       action_readout;
  logic       action_lane;
  logic       action_source;
  logic [5:0] action_argument;
  logic       request_busy;
  logic       response_busy;
  logic       action_stall;
  logic       start_readout;
  logic       start_lane;
  logic       start_source;
  logic       source_in_range;
  logic       request_next;
  logic       response_load;
  logic       response_next;

  // Take words from the port while ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (ready_q) begin
      word_valid <= command_valid;
    end else if (!held_valid) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      word <= command_data;
    end
  end

  assign command_ready = ready_q;

  // Split the port word
  assign word_seen = word_valid && !held_valid;
  assign word_header = word[31];
  assign word_opcode = word[30:24];
  assign word_count = word[23:20];
  assign word_command = word_seen && word_header && word_count == 4'd0;
  assign capture_word = word_command && word_opcode == OPCODE_CAPTURE;
  assign clear_word = word_command && word_opcode == OPCODE_CLEAR;
  assign readout_word = word_command && word_opcode == OPCODE_READOUT;
  assign lane_word = word_command && word_opcode == OPCODE_LANE_STATUS;
  assign source_word = word_command && word_opcode == OPCODE_SOURCE_STATUS;

  // Track argument words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arguments_left <= 4'd0;
    end else if (word_seen) begin
      if (word_header) begin
        arguments_left <= word_count;
      end else if (arguments_left != 4'd0) begin
        arguments_left <= arguments_left - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_seen && word_header) begin
      mask_packet <= word_opcode == OPCODE_SOURCE_MASK && word_count == 4'd3;
    end
  end

  assign mask_argument = word_seen && !word_header && arguments_left != 4'd0 && mask_packet;

  // Stage the first two mask words
  always_ff @(posedge clk) begin
    if (mask_argument && arguments_left == 4'd3) begin
      mask_staged[15:0] <= word[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (mask_argument && arguments_left == 4'd2) begin
      mask_staged[31:16] <= word[15:0];
    end
  end

  // Apply the mask with its last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_enable <= '1;
    end else if (mask_argument && arguments_left == 4'd1) begin
      source_enable <= SOURCES'({word[15:0], mask_staged});
    end
  end

  // Apply capture and clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_enable <= 1'b1;
    end else if (capture_word) begin
      capture_enable <= word[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= clear_word;
    end
  end

  // Pick the held command ahead of the port word
  assign action_readout = held_valid ? held_readout : readout_word;
  assign action_lane = held_valid ? held_lane : lane_word;
  assign action_source = held_valid ? held_source : source_word;
  assign action_argument = held_valid ? held_argument : word[5:0];

  // Stall a status command for one cycle after a clear so that it reports cleared counters.
  assign request_busy = request_valid && !request_ready;
  assign response_busy = query_valid || (response_valid && !response_ready) || counter_clear;
  assign action_stall = (action_readout && request_busy) || ((action_lane || action_source) && response_busy);
  assign start_readout = action_readout && !request_busy;
  assign start_lane = action_lane && !response_busy;
  assign start_source = action_source && !response_busy;
  assign source_in_range = action_argument < 6'(SOURCES);

  // Hold a stalled command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= action_stall;
    end
  end

  always_ff @(posedge clk) begin
    if (word_seen) begin
      held_readout <= readout_word;
      held_lane <= lane_word;
      held_source <= source_word;
      held_argument <= word[5:0];
    end
  end

  // Drop ready while a command is held, a readout request waits or a response waits.
  // The port word is registered, so one more word can arrive in the cycle that ready falls;
  // the hold stage takes it and a third word is never accepted.
  assign request_next = request_busy || start_readout;
  assign response_next = response_load || (response_valid && !response_ready) || (start_source && source_in_range) || query_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= !action_stall && !request_next && !response_next;
    end
  end

  // Readout request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start_readout) begin
      request_source <= action_argument;
    end
  end

  // Source query
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_valid <= 1'b0;
    end else if (start_source && source_in_range) begin
      query_valid <= 1'b1;
    end else if (query_done) begin
      query_valid <= 1'b0;
    end
  end

  assign query_source = response_argument;

  // Response header fields
  always_ff @(posedge clk) begin
    if (start_lane || start_source) begin
      response_is_source <= action_source;
      response_argument <= action_lane ? {4'd0, action_argument[1:0]} : action_argument;
    end
  end

  // Status fields, zero for a source outside the contexts
  always_comb begin
    if (start_lane) begin
      status_flags_next = {lane_locked[action_argument[1:0]], capture_enable, 2'd0};
      status_counts_next = {crc_errors[action_argument[1:0]], overflows[action_argument[1:0]], lock_losses[action_argument[1:0]],
                            discards[action_argument[1:0]], bad_source_count};
    end else if (query_valid) begin
      status_flags_next = {query_enabled, query_nonempty, query_nonempty ? query_class : 2'd0};
      status_counts_next = {query_evicted, query_dropped, 7'd0, query_segments, 32'd0};
    end else begin
      status_flags_next = 4'd0;
      status_counts_next = 80'd0;
    end
  end

  assign response_load = start_lane || (start_source && !source_in_range) || (query_valid && query_done);

  always_ff @(posedge clk) begin
    if (response_load) begin
      status_flags <= status_flags_next;
      status_counts <= status_counts_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= response_load || (response_valid && !response_ready);
    end
  end

  // Assemble the response record
  assign response_data = {CONTROL_SOURCE, 2'd0, 32'd0, KIND_RESPONSE,
                          1'b0, response_is_source ? OPCODE_SOURCE_STATUS : OPCODE_LANE_STATUS,
                          2'd0, response_argument, status_flags, 12'd0, status_counts, 96'd0};

endmodule

// Lane deskew

module deskew (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       lane_up,
  input  logic [3:0][6:0]  write_pointer,
  input  logic [3:0][6:0]  read_pointer,
  output logic [3:0]       read_enable,
  output logic [3:0][5:0]  read_address,
  input  logic [3:0][63:0] read_data,
  output logic [3:0]       read_step,
  output logic             record_valid,
  output logic [255:0]     record_data,
  input  logic             record_ready,
  input  logic             counter_clear,
  input  logic [3:0]       lane_clear,
  output logic [3:0][15:0] crc_errors,
  output logic [3:0][15:0] overflows,
  output logic [3:0][15:0] lock_losses,
  output logic [3:0][15:0] discards
);

  localparam logic [6:0] BUFFER_ENTRIES = 7'd64;
  localparam logic [6:0] CROWDED_ENTRIES = 7'd51;
  localparam logic [4:0] FRAME_RECORDS = 5'd16;
  localparam logic [4:0] LAST_STEP = 5'd16;
  localparam logic [1:0] LAST_SLOT = 2'd2;
  localparam logic [2:0] SLOTS = 3'd3;
  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  typedef enum logic [2:0] {
    IDLE,
    HEADER_READ,
    HEADER_DATA,
    COMPARE,
    DECIDE,
    RELEASE,
    DISCARD
  } state_t;

  // Round control
  state_t           state_q;
  logic             aligned_q;
  logic [3:0]       round_q;
  logic [3:0]       active_q;
  logic [4:0]       step_count_q;
  logic [4:0]       read_count_q;
  logic [3:0][15:0] sequence_q;
  logic [3:0]       older_q;
  logic [3:0][6:0]  base_q;
  logic [3:0][6:0]  cursor_q;
  logic [3:0]       lost_q;
  logic [3:0]       bad_q;

  // Buffer read port
  logic [3:0]       read_enable_q;
  logic [3:0][5:0]  read_address_q;
  logic [3:0]       read_step_q;
  logic             payload_read_q;
  logic             payload_data_q;

  // Record slots
  logic [255:0]     slot_q [3];
  logic [1:0]       write_slot_q;
  logic [1:0]       read_slot_q;
  logic [1:0]       slot_count_q;

  // Lane status
  logic [3:0][15:0] crc_errors_q;
  logic [3:0][15:0] overflows_q;
  logic [3:0][15:0] lock_losses_q;
  logic [3:0][15:0] discards_q;
  logic [3:0]       discard_count_q;

  // Buffer levels
  logic [3:0][6:0]  pending_pointer;
  logic [3:0][6:0]  stored;
  logic [3:0]       header_ready;
  logic [3:0]       crowded;
  logic [3:0]       misplaced;
  logic [3:0]       lost;
  logic [3:0][6:0]  unread;
  logic [3:0]       entry_ready;
  logic [3:0]       other_down;
  logic             all_up;

  // Lane fields
  logic [3:0][5:0]  header_address;
  logic [3:0][5:0]  cursor_address;
  logic [3:0][15:0] header_sequence;
  logic [3:0][15:0] header_crc_errors;
  logic [3:0][15:0] header_overflows;
  logic [3:0][15:0] header_lock_losses;
  logic [3:0][1:0]  header_code;
  logic [3:0]       header_bad;
  logic [3:0]       header_crc_mark;
  logic [3:0][15:0] header_crc_count;

  // Round choice
  logic [3:0]       round_lanes;
  logic             round_aligned;
  logic [3:0]       older;
  logic [3:0]       discard_lanes;
  logic [3:0]       bad_header;

  // Release flow
  logic             pop;
  logic             push;
  logic [2:0]       occupancy;
  logic             issue;
  logic             release_step;
  logic [3:0]       discard_active;
  logic             discard_step;

  // Measure each buffer, counting a step still on its way
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pending_pointer[lane] = read_pointer[lane] + {6'd0, read_step_q[lane]};
      stored[lane] = write_pointer[lane] - pending_pointer[lane];
      header_ready[lane] = (stored[lane] != 7'd0) && (stored[lane] <= BUFFER_ENTRIES);
      crowded[lane] = (stored[lane] >= CROWDED_ENTRIES) && (stored[lane] <= BUFFER_ENTRIES);
      other_down[lane] = |(~lane_up & ~(4'b0001 << lane));
    end
  end

  // A lane reset seen during a round, or a read pointer that is not where this
  // round's own steps put it, means that the buffer was cleared. The flag holds
  // until the round ends, because a cleared pointer can land where the steps would
  // have put it. Steps that reach the buffer in the first cycles of the clear are
  // ignored by it.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      misplaced[lane] = (pending_pointer[lane] != base_q[lane] + {2'b00, step_count_q});
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      lost_q <= 4'b0000;
    end else begin
      lost_q <= lost_q | misplaced | lane_clear;
    end
  end

  assign lost = lost_q;

  // Check that the next payload entry of the frame is published
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      unread[lane] = write_pointer[lane] - cursor_q[lane];
      entry_ready[lane] = (unread[lane] != 7'd0) && (unread[lane] <= BUFFER_ENTRIES);
    end
  end

  assign all_up = &lane_up;

  // Split the lane fields
  for (genvar lane = 0; lane < 4; lane++) begin : g_field
    assign header_address[lane] = pending_pointer[lane][5:0];
    assign cursor_address[lane] = cursor_q[lane][5:0];
    assign header_sequence[lane] = read_data[lane][15:0];
    assign header_crc_errors[lane] = read_data[lane][31:16];
    assign header_overflows[lane] = read_data[lane][47:32];
    assign header_lock_losses[lane] = read_data[lane][63:48];
    assign header_code[lane] = header_crc_errors[lane][1:0] - crc_errors_q[lane][1:0];
    assign header_bad[lane] = (header_code[lane] != 2'd0);
    assign header_crc_mark[lane] = (header_code[lane] == 2'd1);
  end

  // Take the CRC error count from a header entry. A bad frame's mark past the saturated count
  // carries zero, and a skipped frame's mark leaves the count as it is.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!header_bad[lane]) begin
        header_crc_count[lane] = header_crc_errors[lane];
      end else if (!header_crc_mark[lane]) begin
        header_crc_count[lane] = crc_errors_q[lane];
      end else if (header_crc_errors[lane] == 16'd0) begin
        header_crc_count[lane] = COUNT_MAX;
      end else begin
        header_crc_count[lane] = header_crc_errors[lane];
      end
    end
  end

  // Choose the lanes of the next round
  always_comb begin
    if (!all_up) begin
      round_lanes = header_ready & other_down;
      round_aligned = 1'b0;
    end else if (!(&header_ready)) begin
      round_lanes = crowded;
      round_aligned = 1'b0;
    end else begin
      round_lanes = 4'b1111;
      round_aligned = 1'b1;
    end
  end

  // Find every lane older than another
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      older[lane] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (other != lane && (sequence_q[lane] - sequence_q[other]) >= 16'h8000) begin
          older[lane] = 1'b1;
        end
      end
    end
  end

  // Pace the release by the free record slots
  assign pop = record_valid & record_ready;
  assign occupancy = {1'b0, slot_count_q} + {2'b00, payload_read_q} + {2'b00, payload_data_q};
  // A lane that loses lock keeps its buffer, so only a cleared buffer stops a release
  assign issue = (state_q == RELEASE) && !(|lost) && (read_count_q != FRAME_RECORDS) && (&entry_ready)
                 && (occupancy < SLOTS + {2'b00, pop});

  // Step past the header and every payload entry already read
  assign release_step = (state_q == RELEASE) && !(|lost) && (step_count_q <= read_count_q);

  // Discard one entry a cycle once it is published on every lane
  assign discard_active = active_q & ~lost;
  assign discard_step = &(~discard_active | header_ready);

  // A header entry whose CRC error field differs from the copy's count is a mark, which
  // stands for a frame that the lane did not store. Every CRC error on a locked lane
  // publishes a mark, in order, so a header's field equals the copy. The two lowest bits
  // tell a bad frame's mark (the count plus one) from a skipped frame's (the count less one).
  assign bad_header = bad_q | ({4{state_q == HEADER_DATA}} & round_q & ~lost & header_bad);

  // Name the lanes whose frame is thrown away
  always_comb begin
    discard_lanes = 4'b0000;
    if (state_q == DECIDE) begin
      if (!aligned_q) begin
        discard_lanes = round_q & ~lost & ~bad_q;
      end else if (all_up && !(|lost)) begin
        discard_lanes = ((older_q == 4'b0000) ? {4{|bad_q}} : older_q) & ~bad_q;
      end
    end else if (state_q == RELEASE && (|lost) && read_count_q != FRAME_RECORDS) begin
      discard_lanes = active_q & ~lost;
    end
  end

  // Run the rounds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      aligned_q <= 1'b0;
      round_q <= '0;
      active_q <= '0;
      step_count_q <= '0;
      read_count_q <= '0;
      read_enable_q <= '0;
      read_step_q <= '0;
      payload_read_q <= 1'b0;
    end else begin
      read_enable_q <= 4'b0000;
      read_step_q <= 4'b0000;
      payload_read_q <= 1'b0;
      case (state_q)
        IDLE: begin
          step_count_q <= '0;
          read_count_q <= '0;
          if (round_lanes != 4'b0000) begin
            read_enable_q <= round_lanes;
            round_q <= round_lanes;
            aligned_q <= round_aligned;
            state_q <= HEADER_READ;
          end
        end
        HEADER_READ: begin
          state_q <= HEADER_DATA;
        end
        HEADER_DATA: begin
          state_q <= COMPARE;
        end
        COMPARE: begin
          state_q <= DECIDE;
        end
        DECIDE: begin
          if (aligned_q) begin
            if (!all_up || (|lost)) begin
              state_q <= IDLE;
            end else if (older_q == 4'b0000) begin
              active_q <= 4'b1111;
              if (|bad_q) begin
                state_q <= DISCARD;
              end else begin
                state_q <= RELEASE;
              end
            end else begin
              active_q <= older_q;
              state_q <= DISCARD;
            end
          end else if ((round_q & ~lost) == 4'b0000) begin
            state_q <= IDLE;
          end else begin
            active_q <= round_q & ~lost;
            state_q <= DISCARD;
          end
        end
        RELEASE: begin
          if (|lost) begin
            active_q <= active_q & ~lost;
            state_q <= DISCARD;
          end else begin
            read_enable_q <= {4{issue}};
            payload_read_q <= issue;
            read_step_q <= {4{release_step}};
            read_count_q <= read_count_q + {4'd0, issue};
            step_count_q <= step_count_q + {4'd0, release_step};
            if (release_step && step_count_q == LAST_STEP) begin
              state_q <= IDLE;
            end
          end
        end
        DISCARD: begin
          active_q <= discard_active;
          if (discard_active == 4'b0000) begin
            state_q <= IDLE;
          end else if (discard_step) begin
            read_step_q <= discard_active;
            step_count_q <= step_count_q + 5'd1;
            if (step_count_q == 5'd0) begin
              active_q <= discard_active & ~bad_q;
            end
            if (step_count_q == LAST_STEP) begin
              state_q <= IDLE;
            end
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Address the headers, then walk through the payload
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (state_q == IDLE) begin
        base_q[lane] <= pending_pointer[lane];
        cursor_q[lane] <= pending_pointer[lane] + 7'd1;
        read_address_q[lane] <= header_address[lane];
      end else if (issue) begin
        cursor_q[lane] <= cursor_q[lane] + 7'd1;
        read_address_q[lane] <= cursor_address[lane];
      end
    end
  end

  // Capture the headers
  always_ff @(posedge clk) begin
    if (state_q == HEADER_DATA) begin
      for (int lane = 0; lane < 4; lane++) begin
        sequence_q[lane] <= header_sequence[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == COMPARE) begin
      older_q <= older;
    end
  end

  // Remember a mark until it is stepped past, since a later round reads it again after the
  // copy has taken a bad frame's count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_q <= '0;
    end else if (state_q == DISCARD && discard_step && step_count_q == 5'd0) begin
      bad_q <= (bad_header & ~discard_active) & ~lane_clear;
    end else begin
      bad_q <= bad_header & ~lane_clear;
    end
  end

  // Keep the status of the last header read since the lane's reset. A lane reset
  // clears the lane's copy and wins over a header read in the same cycle, since that
  // header was written before the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_errors_q <= '0;
      overflows_q <= '0;
      lock_losses_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_clear[lane]) begin
          crc_errors_q[lane] <= '0;
          overflows_q[lane] <= '0;
          lock_losses_q[lane] <= '0;
        end else if (state_q == HEADER_DATA && round_q[lane] && !lost[lane]) begin
          crc_errors_q[lane] <= header_crc_count[lane];
          overflows_q[lane] <= header_overflows[lane];
          lock_losses_q[lane] <= header_lock_losses[lane];
        end
      end
    end
  end

  // Count discarded frames a cycle later, to keep the reset check off the counter path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_count_q <= '0;
    end else begin
      discard_count_q <= discard_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discards_q <= '0;
    end else if (counter_clear) begin
      discards_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (discard_count_q[lane] && discards_q[lane] != COUNT_MAX) begin
          discards_q[lane] <= discards_q[lane] + 16'd1;
        end
      end
    end
  end

  // Fill a record slot
  assign push = payload_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_data_q <= 1'b0;
      write_slot_q <= '0;
      read_slot_q <= '0;
      slot_count_q <= '0;
    end else begin
      payload_data_q <= payload_read_q;
      if (push) begin
        write_slot_q <= (write_slot_q == LAST_SLOT) ? 2'd0 : write_slot_q + 2'd1;
      end
      if (pop) begin
        read_slot_q <= (read_slot_q == LAST_SLOT) ? 2'd0 : read_slot_q + 2'd1;
      end
      slot_count_q <= slot_count_q + {1'b0, push} - {1'b0, pop};
    end
  end

  // Load the read data straight into a record slot
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (push && write_slot_q == 2'(slot)) begin
        slot_q[slot] <= read_data;
      end
    end
  end

  assign read_enable = read_enable_q;
  assign read_address = read_address_q;
  assign read_step = read_step_q;
  assign record_valid = (slot_count_q != 2'd0);
  assign record_data = slot_q[read_slot_q];
  assign crc_errors = crc_errors_q;
  assign overflows = overflows_q;
  assign lock_losses = lock_losses_q;
  assign discards = discards_q;

endmodule

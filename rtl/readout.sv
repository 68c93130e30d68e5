// Readout engine

module readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request_valid,
  input  logic [5:0]   request_source,
  output logic         request_ready,
  input  logic         response_valid,
  input  logic [255:0] response_data,
  output logic         response_ready,
  output logic         walk_start,
  output logic [5:0]   walk_source,
  output logic         take_valid,
  input  logic         take_ready,
  input  logic         taken_valid,
  input  logic         taken_end,
  input  logic [7:0]   taken_segment,
  input  logic         taken_full,
  input  logic [15:0]  taken_evicted,
  input  logic         taken_drop_before,
  input  logic [31:0]  taken_timestamp,
  input  logic [15:0]  taken_dropped,
  output logic         release_valid,
  output logic [7:0]   release_segment,
  input  logic         release_ready,
  output logic         read_valid,
  output logic [7:0]   read_segment,
  output logic         read_slot,
  input  logic         read_ready,
  input  logic         read_data_valid,
  input  logic [255:0] read_data,
  output logic         readout_valid,
  output logic [127:0] readout_data,
  output logic         readout_last,
  input  logic         readout_ready
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_RUN = 2'd1;
  localparam logic [1:0] STATE_DRAIN = 2'd2;

  localparam logic [2:0] STEP_LOAD = 3'd0;
  localparam logic [2:0] STEP_EVICTION_GAP = 3'd1;
  localparam logic [2:0] STEP_DROP_GAP = 3'd2;
  localparam logic [2:0] STEP_FIRST = 3'd3;
  localparam logic [2:0] STEP_SECOND = 3'd4;
  localparam logic [2:0] STEP_RELEASE = 3'd5;
  localparam logic [2:0] STEP_END = 3'd6;

  localparam logic [7:0] KIND_EVICTION_GAP = 8'd1;
  localparam logic [7:0] KIND_DROP_GAP = 8'd2;
  localparam logic [7:0] KIND_END = 8'd3;

  // Walk
  logic [1:0]  state;
  logic [5:0]  source;
  logic [31:0] last_timestamp;
  logic [15:0] sent;
  logic        take_outstanding;
  logic        end_received;

  // Taken segment waiting for its turn
  logic        buffer_valid;
  logic        buffer_end;
  logic [7:0]  buffer_segment;
  logic        buffer_full;
  logic [15:0] buffer_evicted;
  logic        buffer_drop_before;
  logic [31:0] buffer_timestamp;
  logic [15:0] buffer_dropped;

  // Segment being sent
  logic [2:0]  step;
  logic        work_end;
  logic [7:0]  work_segment;
  logic        work_full;
  logic [15:0] work_evicted;
  logic        work_drop_before;
  logic [31:0] work_timestamp;
  logic [15:0] work_dropped;
  logic        read_grant;

  // Control records
  logic         control_write;
  logic [7:0]   control_kind;
  logic [31:0]  control_timestamp;
  logic [15:0]  control_count;
  logic [15:0]  control_sent;
  logic [255:0] control_record;

  // Record queue
  logic [1:0][255:0] queue_data;
  logic [1:0]        queue_end;
  logic              queue_write_pointer;
  logic              queue_read_pointer;
  logic [1:0]        queue_count;
  logic              queue_write;
  logic [255:0]      queue_write_data;
  logic              queue_write_end;
  logic              queue_pop;
  logic              queue_room;

  // Beat sequencing
  logic         beat;
  logic         beat_response;
  logic         send_response;
  logic [255:0] send_record;
  logic         input_valid;
  logic [127:0] input_data;
  logic         input_end;
  logic         push;

  // Output stage
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         skid_end;
  logic         output_end;
  logic         end_sent;

  // Accept a readout request when idle
  assign request_ready = state == STATE_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      walk_start <= 1'b0;
    end else begin
      walk_start <= request_valid && request_ready;
      case (state)
        STATE_IDLE: begin
          if (request_valid) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (step == STEP_END && control_write) begin
            state <= STATE_DRAIN;
          end
        end
        default: begin
          if (end_sent) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && request_ready) begin
      source <= request_source;
    end
  end

  assign walk_source = source;

  // Ask for one segment at a time, while the previous one is sent
  assign take_valid = state == STATE_RUN && !walk_start && !take_outstanding && !buffer_valid && !end_received;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_outstanding <= 1'b0;
      buffer_valid <= 1'b0;
      end_received <= 1'b0;
    end else begin
      if (request_valid && request_ready) begin
        end_received <= 1'b0;
      end else if (taken_valid && taken_end) begin
        end_received <= 1'b1;
      end
      if (take_valid && take_ready) begin
        take_outstanding <= 1'b1;
      end else if (taken_valid) begin
        take_outstanding <= 1'b0;
      end
      if (taken_valid) begin
        buffer_valid <= 1'b1;
      end else if (step == STEP_LOAD && state == STATE_RUN) begin
        buffer_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken_valid) begin
      buffer_end <= taken_end;
      buffer_segment <= taken_segment;
      buffer_full <= taken_full;
      buffer_evicted <= taken_evicted;
      buffer_drop_before <= taken_drop_before;
      buffer_timestamp <= taken_timestamp;
      buffer_dropped <= taken_dropped;
    end
  end

  // Step through the segment: gaps, records, release. The end of the walk
  // also carries an eviction count, sent as a gap ahead of the end record.
  assign read_grant = read_valid && read_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_LOAD;
    end else if (state != STATE_RUN) begin
      step <= STEP_LOAD;
    end else begin
      case (step)
        STEP_LOAD: begin
          if (buffer_valid) begin
            if (buffer_evicted != 16'd0) begin
              step <= STEP_EVICTION_GAP;
            end else if (buffer_end) begin
              step <= STEP_END;
            end else if (buffer_drop_before) begin
              step <= STEP_DROP_GAP;
            end else begin
              step <= STEP_FIRST;
            end
          end
        end
        STEP_EVICTION_GAP: begin
          if (control_write) begin
            if (work_end) begin
              step <= STEP_END;
            end else if (work_drop_before) begin
              step <= STEP_DROP_GAP;
            end else begin
              step <= STEP_FIRST;
            end
          end
        end
        STEP_DROP_GAP: begin
          if (control_write) begin
            step <= STEP_FIRST;
          end
        end
        STEP_FIRST: begin
          if (read_grant) begin
            step <= work_full ? STEP_SECOND : STEP_RELEASE;
          end
        end
        STEP_SECOND: begin
          if (read_grant) begin
            step <= STEP_RELEASE;
          end
        end
        STEP_RELEASE: begin
          if (release_ready) begin
            step <= STEP_LOAD;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_LOAD && buffer_valid) begin
      work_end <= buffer_end;
      work_segment <= buffer_segment;
      work_full <= buffer_full;
      work_evicted <= buffer_evicted;
      work_drop_before <= buffer_drop_before;
      work_timestamp <= buffer_timestamp;
      work_dropped <= buffer_dropped;
    end
  end

  // Read a record once the queue has room for it
  assign queue_room = {1'b0, queue_count} + {2'd0, read_data_valid} < 3'd2;
  assign read_valid = state == STATE_RUN && (step == STEP_FIRST || step == STEP_SECOND) && queue_room;
  assign read_segment = work_segment;
  assign read_slot = step == STEP_SECOND;

  // Free the segment once its last read has returned
  assign release_valid = state == STATE_RUN && step == STEP_RELEASE;
  assign release_segment = work_segment;

  // Track what this readout has sent
  always_ff @(posedge clk) begin
    if (request_valid && request_ready) begin
      last_timestamp <= 32'd0;
      sent <= 16'd0;
    end else if (read_data_valid) begin
      last_timestamp <= read_data[247:216];
      sent <= sent + 16'd1;
    end
  end

  // Build gap and end records
  always_comb begin
    control_kind = KIND_EVICTION_GAP;
    control_timestamp = work_end ? 32'd0 : work_timestamp;
    control_count = work_evicted;
    control_sent = 16'd0;
    if (step == STEP_DROP_GAP) begin
      control_kind = KIND_DROP_GAP;
      control_count = 16'd0;
    end else if (step == STEP_END) begin
      control_kind = KIND_END;
      control_timestamp = 32'd0;
      control_count = work_dropped;
      control_sent = sent;
    end
  end

  assign control_record = {6'd63, 2'd0, control_timestamp, control_kind, 2'd0, source, control_count,
                           last_timestamp, control_sent, 136'd0};

  // Gap and end records wait for the previous records to return, so they carry the last timestamp.
  assign control_write = state == STATE_RUN && queue_count != 2'd2 && !read_data_valid &&
                         (step == STEP_EVICTION_GAP || step == STEP_DROP_GAP || step == STEP_END);

  // Queue records ahead of the output
  assign queue_write = read_data_valid || control_write;
  assign queue_write_data = read_data_valid ? read_data : control_record;
  assign queue_write_end = !read_data_valid && step == STEP_END;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (queue_write) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (queue_pop) begin
        queue_read_pointer <= !queue_read_pointer;
      end
      queue_count <= queue_count + {1'b0, queue_write} - {1'b0, queue_pop};
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    always_ff @(posedge clk) begin
      if (queue_write && queue_write_pointer == 1'(entry)) begin
        queue_data[entry] <= queue_write_data;
        queue_end[entry] <= queue_write_end;
      end
    end
  end

  // Send a waiting response at the next record boundary
  assign send_response = beat ? beat_response : response_valid;
  assign send_record = send_response ? response_data : queue_data[queue_read_pointer];
  assign input_valid = beat || response_valid || queue_count != 2'd0;
  assign input_data = beat ? send_record[255:128] : send_record[127:0];
  assign input_end = beat && !send_response && queue_end[queue_read_pointer];
  assign push = input_valid && !skid_valid;
  assign queue_pop = push && beat && !send_response;
  assign response_ready = push && beat && send_response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 1'b0;
    end else if (push) begin
      beat <= !beat;
    end
  end

  always_ff @(posedge clk) begin
    if (push && !beat) begin
      beat_response <= response_valid;
    end
  end

  // Output register with a skid register behind it. The port's ready only
  // enables the output register, so the rest of the readout sees the skid
  // register's state and one beat can move every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_valid <= 1'b0;
      skid_valid <= 1'b0;
      end_sent <= 1'b0;
    end else begin
      if (!readout_valid || readout_ready) begin
        readout_valid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
      end_sent <= readout_valid && readout_ready && output_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!readout_valid || readout_ready) begin
      readout_data <= skid_valid ? skid_data : input_data;
      readout_last <= skid_valid ? skid_last : beat;
      output_end <= skid_valid ? skid_end : input_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= input_data;
      skid_last <= beat;
      skid_end <= input_end;
    end
  end

endmodule

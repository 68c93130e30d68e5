// Lane receiver

module lane_rx (
  input  logic        clk,
  // The reset also clears the lock level asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  output logic        buffer_write,
  output logic [5:0]  buffer_write_address,
  output logic [63:0] buffer_write_data,
  output logic        publish_step,
  input  logic [6:0]  read_pointer,
  output logic        locked
);

  localparam logic [15:0] MARKER = 16'hA5C3;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;
  localparam logic [5:0] CRC_INDEX = 6'd33;
  localparam logic [6:0] USED_LIMIT = 7'd47;
  localparam logic [6:0] BUFFER_ENTRIES = 7'd64;
  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  // Advance a reflected CRC register over 32 bits
  function automatic logic [31:0] crc_shift(input logic [31:0] value);
    logic [31:0] state;
    state = value;
    for (int step = 0; step < 32; step++) begin
      if (state[0]) begin
        state = (state >> 1) ^ CRC_POLYNOMIAL;
      end else begin
        state = state >> 1;
      end
    end
    return state;
  endfunction

  // Collect the XOR terms of every CRC output bit, 32 bits per output bit
  function automatic logic [1023:0] crc_terms();
    logic [1023:0] terms;
    logic [31:0] column;
    terms = '0;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      column = crc_shift(32'd1 << input_bit);
      for (int output_bit = 0; output_bit < 32; output_bit++) begin
        terms[32 * output_bit + input_bit] = column[output_bit];
      end
    end
    return terms;
  endfunction

  localparam logic [1023:0] CRC_TERMS = crc_terms();

  // Input registers
  logic        word_valid_q;
  logic [31:0] word_q;

  // Frame tracking
  logic        in_frame_q;
  logic        skipping_q;
  logic [5:0]  word_index_q;
  logic [31:0] low_word_q;
  logic [31:0] crc_q;
  logic        locked_q;
  logic [15:0] frame_sequence_q;
  logic [15:0] expected_q;

  // Buffer pointers
  logic [6:0]  local_pointer_q;
  logic [6:0]  committed_pointer_q;
  logic [6:0]  published_pointer_q;
  logic        publish_step_q;

  // Lane counters
  logic [15:0] crc_errors_q;
  logic [15:0] overflows_q;
  logic [15:0] lock_losses_q;

  // Buffer write port
  logic        buffer_write_q;
  logic [5:0]  buffer_write_address_q;
  logic [63:0] buffer_write_data_q;

  // Decode
  logic        frame_busy;
  logic        word_marker;
  logic [6:0]  used_entries;
  logic        room;
  logic        first_word;
  logic        marker_word;
  logic        frame_start;
  logic        frame_overflow;
  logic        lock_lost;
  logic        payload_word;
  logic        entry_done;
  logic        checked_word;
  logic        last_word;
  logic        crc_word;
  logic        crc_good;
  logic        frame_good;
  logic        frame_bad;
  logic        candidate_good;
  logic        skipped_word;
  logic        mark_room;
  logic        crc_mark;
  logic        skip_mark;
  logic        mark;
  logic        entry_write;
  logic        write_any;
  logic [31:0] crc_base;
  logic [31:0] crc_input;
  logic [31:0] crc_next;
  logic [15:0] frame_number;
  logic [15:0] header_crc_errors;
  logic [15:0] header_sequence;
  logic [63:0] header;

  // Register the lane inputs
  always_ff @(posedge clk) begin
    word_valid_q <= rst_n && rx_valid;
    word_q <= rx_data;
  end

  // Classify the word
  assign frame_busy = in_frame_q | skipping_q;
  assign word_marker = (word_q[31:16] == MARKER);
  assign used_entries = local_pointer_q - read_pointer;
  assign room = (used_entries <= USED_LIMIT);
  assign first_word = word_valid_q & ~frame_busy;
  assign marker_word = first_word & word_marker;
  assign frame_start = marker_word & room;
  assign frame_overflow = marker_word & ~room;
  assign lock_lost = first_word & ~word_marker & locked_q;
  assign payload_word = word_valid_q & in_frame_q & (word_index_q != CRC_INDEX);
  assign entry_done = payload_word & ~word_index_q[0];
  assign checked_word = word_valid_q & frame_busy & (word_index_q != CRC_INDEX);
  assign last_word = word_valid_q & frame_busy & (word_index_q == CRC_INDEX);
  assign crc_word = last_word & in_frame_q;
  assign crc_good = (word_q == ~crc_q);
  assign frame_good = crc_word & crc_good;
  assign frame_bad = crc_word & ~crc_good;
  assign entry_write = frame_start | entry_done;

  // A hunting lane also checks a frame that it skips for want of room, and locks on it,
  // so that a full buffer cannot keep it hunting
  assign candidate_good = last_word & skipping_q & ~locked_q & crc_good;

  // Publish a header entry alone, a mark, in place of each frame that a locked lane does not
  // store, so that the deskew drops that frame on the other lanes at once: a frame that fails
  // its CRC, and a frame skipped for want of room. A bad frame's mark takes the frame's header
  // entry. A skipped frame's mark is written after its CRC word and needs one free entry, so
  // a full buffer leaves it out. A hunting lane marks no frame, since the other lanes discard
  // their frames while it is down.
  assign skipped_word = last_word & skipping_q;
  assign mark_room = (used_entries != BUFFER_ENTRIES);
  assign crc_mark = frame_bad & locked_q;
  assign skip_mark = skipped_word & locked_q & mark_room;
  assign mark = crc_mark | skip_mark;
  assign write_any = entry_write | mark;

  // Step the CRC over one word. It starts on every marker, which keeps the space
  // check off this path.
  assign crc_base = marker_word ? 32'hFFFFFFFF : crc_q;
  assign crc_input = crc_base ^ word_q;

  always_comb begin
    for (int output_bit = 0; output_bit < 32; output_bit++) begin
      crc_next[output_bit] = ^(crc_input & CRC_TERMS[32 * output_bit +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (marker_word || checked_word) begin
      crc_q <= crc_next;
    end
  end

  // Number each frame the lane takes, so that a mark carries the number that the link sent
  // rather than a possibly damaged marker
  always_ff @(posedge clk) begin
    if (marker_word) begin
      frame_sequence_q <= word_q[15:0];
    end
  end

  assign frame_number = crc_good ? frame_sequence_q : expected_q;

  always_ff @(posedge clk) begin
    if (last_word) begin
      expected_q <= frame_number + 16'd1;
    end
  end

  // Track the position in the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      skipping_q <= 1'b0;
      word_index_q <= '0;
    end else if (word_valid_q) begin
      if (frame_busy) begin
        if (word_index_q == CRC_INDEX) begin
          in_frame_q <= 1'b0;
          skipping_q <= 1'b0;
          word_index_q <= '0;
        end else begin
          word_index_q <= word_index_q + 6'd1;
        end
      end else if (word_marker) begin
        in_frame_q <= room;
        skipping_q <= ~room;
        word_index_q <= 6'd1;
      end
    end
  end

  // Hold the first word of each pair
  always_ff @(posedge clk) begin
    if (payload_word && word_index_q[0]) begin
      low_word_q <= word_q;
    end
  end

  // Move the local and committed pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_pointer_q <= '0;
      committed_pointer_q <= '0;
    end else if (entry_write) begin
      local_pointer_q <= local_pointer_q + 7'd1;
    end else if (frame_good) begin
      committed_pointer_q <= local_pointer_q;
    end else if (mark) begin
      local_pointer_q <= committed_pointer_q + 7'd1;
      committed_pointer_q <= committed_pointer_q + 7'd1;
    end else if (frame_bad) begin
      local_pointer_q <= committed_pointer_q;
    end
  end

  // Publish one entry per cycle up to the committed pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      published_pointer_q <= '0;
      publish_step_q <= 1'b0;
    end else if (published_pointer_q != committed_pointer_q) begin
      published_pointer_q <= published_pointer_q + 7'd1;
      publish_step_q <= 1'b1;
    end else begin
      publish_step_q <= 1'b0;
    end
  end

  // The lock level is also cleared asynchronously, because the core samples
  // it while the lane clock may be stopped in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_q <= 1'b0;
    end else if (frame_good || candidate_good) begin
      locked_q <= 1'b1;
    end else if (lock_lost) begin
      locked_q <= 1'b0;
    end
  end

  // Count lane events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_errors_q <= '0;
      overflows_q <= '0;
      lock_losses_q <= '0;
    end else begin
      if (frame_bad && locked_q && crc_errors_q != COUNT_MAX) begin
        crc_errors_q <= crc_errors_q + 16'd1;
      end
      if (frame_overflow && overflows_q != COUNT_MAX) begin
        overflows_q <= overflows_q + 16'd1;
      end
      if (lock_lost && lock_losses_q != COUNT_MAX) begin
        lock_losses_q <= lock_losses_q + 16'd1;
      end
    end
  end

  // Write the header at the marker and every payload pair. A header's CRC error field is the
  // count, and a mark's field differs from the count in the lane's last entry, by which the
  // deskew tells it: the count plus one (modulo 2^16) for a bad frame, the count less one
  // for a skipped frame. A mark carries the frame's number.
  always_comb begin
    if (crc_mark) begin
      header_crc_errors = crc_errors_q + 16'd1;
    end else if (skip_mark) begin
      header_crc_errors = crc_errors_q - 16'd1;
    end else begin
      header_crc_errors = crc_errors_q;
    end
  end

  assign header_sequence = mark ? frame_number : word_q[15:0];
  assign header = {lock_losses_q, overflows_q, header_crc_errors, header_sequence};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_q <= 1'b0;
    end else begin
      buffer_write_q <= write_any;
    end
  end

  always_ff @(posedge clk) begin
    if (write_any) begin
      buffer_write_address_q <= mark ? committed_pointer_q[5:0] : local_pointer_q[5:0];
      buffer_write_data_q <= entry_done ? {word_q, low_word_q} : header;
    end
  end

  assign buffer_write = buffer_write_q;
  assign buffer_write_address = buffer_write_address_q;
  assign buffer_write_data = buffer_write_data_q;
  assign publish_step = publish_step_q;
  assign locked = locked_q;

endmodule

// Segment allocator

module allocator #(
  parameter int SOURCES = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               record_valid,
  input  logic [255:0]       record_data,
  output logic               record_ready,
  input  logic               capture_enable,
  input  logic [SOURCES-1:0] source_enable,
  input  logic               counter_clear,
  output logic               store_write,
  output logic [7:0]         store_segment,
  output logic               store_slot,
  output logic [255:0]       store_data,
  input  logic               walk_start,
  input  logic [5:0]         walk_source,
  input  logic               take_valid,
  output logic               take_ready,
  output logic               taken_valid,
  output logic               taken_end,
  output logic [7:0]         taken_segment,
  output logic               taken_full,
  output logic [15:0]        taken_evicted,
  output logic               taken_drop_before,
  output logic [31:0]        taken_timestamp,
  output logic [15:0]        taken_dropped,
  input  logic               release_valid,
  input  logic [7:0]         release_segment,
  output logic               release_ready,
  input  logic               query_valid,
  input  logic [5:0]         query_source,
  output logic               query_done,
  output logic               query_enabled,
  output logic               query_nonempty,
  output logic [1:0]         query_class,
  output logic [15:0]        query_evicted,
  output logic [15:0]        query_dropped,
  output logic [8:0]         query_segments,
  output logic [15:0]        bad_source_count
);

  localparam int CLASSES = 4;

  // Owners of a link or time memory read, tagged on the cycle its data returns
  localparam logic [2:0] LAND_NONE = 3'd0;
  localparam logic [2:0] LAND_REFILL = 3'd1;
  localparam logic [2:0] LAND_PREFETCH = 3'd2;
  localparam logic [2:0] LAND_PATCH = 3'd3;

  // Age-list patch entries, each a read-modify-write of one link word
  localparam int PATCHES = 2;
  localparam logic [1:0] PATCH_READ = 2'd1;
  localparam logic [1:0] PATCH_WAIT = 2'd2;
  localparam logic [1:0] PATCH_WRITE = 2'd3;

  // Source contexts
  logic [SOURCES-1:0][7:0]  context_head;
  logic [SOURCES-1:0][7:0]  context_tail;
  logic [SOURCES-1:0][8:0]  context_count;
  logic [SOURCES-1:0]       context_chain;
  logic [SOURCES-1:0][1:0]  context_class;
  logic [SOURCES-1:0]       context_open;
  logic [SOURCES-1:0]       context_full;
  logic [SOURCES-1:0]       context_drop_pending;
  logic [SOURCES-1:0][7:0]  context_next_age;
  logic [SOURCES-1:0][7:0]  context_previous_age;
  logic [SOURCES-1:0][15:0] context_evicted;
  logic [SOURCES-1:0][15:0] context_dropped;

  // Class age lists and the cached link word of each head
  logic [CLASSES-1:0]       class_nonempty;
  logic [CLASSES-1:0][7:0]  class_head;
  logic [CLASSES-1:0][7:0]  class_tail;
  logic [CLASSES-1:0][5:0]  class_tail_source;
  logic [CLASSES-1:0][7:0]  class_head_next_chain;
  logic [CLASSES-1:0][7:0]  class_head_next_age;
  logic [CLASSES-1:0][5:0]  class_head_source;
  logic [CLASSES-1:0]       class_head_full;
  logic [CLASSES-1:0]       class_link_valid;
  logic [CLASSES-1:0]       class_time_valid;
  logic [CLASSES-1:0]       refill_link_need;
  logic [CLASSES-1:0]       refill_time_need;

  // Free segments
  logic [255:0] free_map;
  logic [255:0] free_candidates;
  logic         free_found;
  logic [7:0]   free_segment;

  // Ingest stage
  logic               ready_q;
  logic               ingest_valid;
  logic [255:0]       ingest_record;
  logic [SOURCES-1:0] ingest_select;
  logic               ingest_bad;
  logic [SOURCES-1:0] record_select;
  logic [5:0]         ingest_source;
  logic [1:0]         ingest_class;
  logic [31:0]        ingest_timestamp;
  logic [1:0]         record_chain_class;
  logic [1:0]         chain_class;

  // Context of the ingest source
  logic       source_enabled;
  logic       source_chain;
  logic [7:0] source_tail;
  logic [1:0] source_class;
  logic       source_open;
  logic       tail_close;
  logic       do_close;
  logic       source_drop_pending;
  logic [15:0] source_dropped;
  logic [15:0] dropped_increment;
  logic [7:0] source_next_age;
  logic [7:0] source_previous_age;

  // Ingest decision
  logic               lower_found;
  logic [1:0]         victim_class;
  logic               configuration_drop;
  logic               storable;
  logic               second_record;
  logic               free_allocate;
  logic               victim_allocate;
  logic               record_drop;
  logic               allocating;
  logic               victim_ready;
  logic               ingest_fire;
  logic               do_allocate;
  logic               do_evict;
  logic               do_second;
  logic               do_bad;
  logic [7:0]         new_segment;
  logic [7:0]         victim_segment;
  logic [7:0]         victim_next_chain;
  logic [7:0]         victim_next_age;
  logic [5:0]         victim_source;
  logic               victim_full;
  logic               victim_alone;
  logic [SOURCES-1:0] victim_select;
  logic [1:0]         target_class;
  logic               target_empty;
  logic [7:0]         target_tail;
  logic [5:0]         target_owner;
  logic [SOURCES-1:0] owner_select;
  logic               tail_linked;
  logic [7:0]         old_tail_next_age;

  // Walk of the readout source
  logic               walk_active;
  logic               walk_in_range;
  logic [SOURCES-1:0] walk_select;
  logic [8:0]         walk_count;
  logic               start_turn;
  logic [SOURCES-1:0] start_select;
  logic               start_in_range;
  logic               query_turn;
  logic               walk_turn;
  logic [SOURCES-1:0] read_select;
  logic [SOURCES-1:0] context_single;
  logic               start_evicted;
  logic               walk_evicted_head;

  // Context read of the shared port
  logic [8:0]         read_segments;
  logic               read_single;
  logic [7:0]         read_head;
  logic [7:0]         read_tail;
  logic               read_chain;
  logic               read_full;
  logic [1:0]         read_class;
  logic [7:0]         read_next_age;
  logic [7:0]         read_previous_age;
  logic [15:0]        read_evicted;
  logic [15:0]        read_dropped;

  // Copy of the walk source's context, read a cycle before the take
  logic               walk_written;
  logic               walk_fresh;
  logic               walk_single;
  logic [7:0]         walk_head;
  logic               walk_chain;
  logic               walk_full;
  logic [1:0]         walk_class;
  logic [7:0]         walk_next_age;
  logic [7:0]         walk_previous_age;
  logic [15:0]        walk_evicted;
  logic [15:0]        walk_dropped;
  logic               take_turn;
  logic               take_first;

  // Take decision
  logic               take_alone;
  logic [7:0]         take_next_chain;
  logic [7:0]         take_next_age;
  logic [7:0]         take_previous_age;
  logic [CLASSES-1:0] head_match;
  logic [CLASSES-1:0] tail_match;
  logic               take_class_head;
  logic               take_class_tail;
  logic               take_middle;
  logic [SOURCES-1:0] older_match;
  logic [SOURCES-1:0] newer_match;
  logic               older_cached;
  logic               newer_cached;
  logic [5:0]         older_owner;
  logic               walk_end;
  logic               prefetch_ready;
  logic               older_patch;
  logic               newer_patch;
  logic [PATCHES-1:0] older_hit;
  logic [PATCHES-1:0] older_walk_hit;
  logic [PATCHES-1:0] older_prefetch_hit;
  logic [PATCHES-1:0] newer_walk_hit;
  logic [PATCHES-1:0] newer_prefetch_hit;
  logic [PATCHES-1:0] newer_hit;
  logic [PATCHES-1:0] taken_hit;
  logic [PATCHES-1:0] older_slot;
  logic [PATCHES-1:0] newer_slot;
  logic               patch_room;
  logic               older_room;
  logic               newer_room;
  logic               take_fire;
  logic               end_fire;

  // Per-source update strobes
  logic [SOURCES-1:0] source_hits;
  logic [SOURCES-1:0] victim_hits;
  logic [SOURCES-1:0] owner_hits;
  logic [SOURCES-1:0] take_hits;
  logic [SOURCES-1:0] end_hits;
  logic [SOURCES-1:0] older_hits;
  logic [SOURCES-1:0] newer_hits;

  // Prefetch of the walk head
  logic        prefetch_target;
  logic        prefetch_restart;
  logic [7:0]  prefetch_segment;
  logic        prefetch_link_ok;
  logic        prefetch_link_wait;
  logic        prefetch_time_ok;
  logic        prefetch_time_wait;
  logic [7:0]  prefetch_next_chain;
  logic [7:0]  prefetch_next_age;
  logic [7:0]  prefetch_previous_age;
  logic [33:0] prefetch_time;
  logic [33:0] prefetch_time_next;
  logic        prefetch_link_request;
  logic        prefetch_time_request;

  // Age-list patches after a take
  logic [PATCHES-1:0]       patch_valid;
  logic [PATCHES-1:0][1:0]  patch_state;
  logic [PATCHES-1:0][7:0]  patch_segment;
  logic [PATCHES-1:0]       patch_set_next;
  logic [PATCHES-1:0][7:0]  patch_next_age;
  logic [PATCHES-1:0]       patch_set_previous;
  logic [PATCHES-1:0][7:0]  patch_previous_age;
  logic [PATCHES-1:0][31:0] patch_word;
  logic                     patch_write_request;
  logic                     patch_read_request;
  logic                     patch_write_entry;
  logic                     patch_read_entry;

  // Link memory port
  logic        link_enable;
  logic        link_write;
  logic [7:0]  link_address;
  logic [31:0] link_write_word;
  logic [31:0] link_read_data;
  logic        ingest_link_read;
  logic        link_write_pending;
  logic [7:0]  link_write_address;
  logic [31:0] link_write_data;
  logic        link_request;
  logic        link_request_write;
  logic [7:0]  link_request_address;
  logic [31:0] link_request_word;
  logic [2:0]  link_request_kind;
  logic [1:0]  link_request_class;
  logic        link_take_grant;
  logic [2:0]  link_land_kind;
  logic [1:0]  link_land_class;
  logic [7:0]  link_land_address;

  // Time memory port
  logic        time_enable;
  logic        time_write;
  logic [7:0]  time_address;
  logic [33:0] time_write_word;
  logic [33:0] time_read_data;
  logic        ingest_time_read;
  logic [7:0]  ingest_time_address;
  logic        time_write_pending;
  logic        time_write_merge;
  logic [7:0]  time_write_address;
  logic [33:0] time_write_data;
  logic        time_request;
  logic [7:0]  time_request_address;
  logic [2:0]  time_request_kind;
  logic [1:0]  time_request_class;
  logic        time_take_grant;
  logic [2:0]  time_land_kind;
  logic [1:0]  time_land_class;
  logic [7:0]  time_land_address;

  // Returning read data with later writes merged in
  logic [31:2]        land_word;
  logic               land_written;
  logic [SOURCES-1:0] land_tail_match;
  logic [7:0]         land_tail_next_age;
  logic [7:0]         land_tail_previous_age;
  logic [5:0]         land_tail_source;
  logic [7:0]         land_next_chain;
  logic [7:0]         land_next_age;
  logic [7:0]         land_previous_age;
  logic [5:0]         land_source;
  logic [33:0]        land_time;

  // Source status query
  logic [SOURCES-1:0] query_select;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] amount);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [SOURCES-1:0] decode_source(input logic [5:0] number);
    logic [SOURCES-1:0] select;
    for (int source = 0; source < SOURCES; source++) begin
      select[source] = number == 6'(source);
    end
    return select;
  endfunction

  function automatic logic [5:0] encode_source(input logic [SOURCES-1:0] select);
    logic [5:0] number;
    number = 6'd0;
    for (int source = 0; source < SOURCES; source++) begin
      if (select[source]) begin
        number = number | 6'(source);
      end
    end
    return number;
  endfunction

  // Take one record every two cycles
  assign record_select = decode_source(record_data[255:250]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ingest_valid <= 1'b0;
    end else begin
      ready_q <= ingest_fire || (!ingest_valid && !(record_valid && ready_q));
      if (record_valid && ready_q) begin
        ingest_valid <= 1'b1;
      end else if (ingest_fire) begin
        ingest_valid <= 1'b0;
      end
    end
  end

  // Look up the chain's class as the record is taken. It stays valid until the
  // update, because only an allocation for the source changes it and no ingest
  // update falls in this cycle.
  always_comb begin
    record_chain_class = 2'd0;
    for (int source = 0; source < SOURCES; source++) begin
      if (record_select[source]) begin
        record_chain_class = record_chain_class | context_class[source];
      end
    end
  end

  // The record stays here through the store write in the cycle after its update.
  always_ff @(posedge clk) begin
    if (record_valid && ready_q) begin
      ingest_record <= record_data;
      ingest_select <= record_select;
      ingest_bad <= record_data[255:250] >= 6'(SOURCES);
      chain_class <= record_chain_class;
    end
  end

  assign record_ready = ready_q;
  assign ingest_source = ingest_record[255:250];
  assign ingest_class = ingest_record[249:248];
  assign ingest_timestamp = ingest_record[247:216];

  // Read the source context
  always_comb begin
    source_chain = 1'b0;
    source_tail = 8'd0;
    source_class = 2'd0;
    source_open = 1'b0;
    source_drop_pending = 1'b0;
    source_next_age = 8'd0;
    source_previous_age = 8'd0;
    source_dropped = 16'd0;
    for (int source = 0; source < SOURCES; source++) begin
      if (ingest_select[source]) begin
        source_dropped = source_dropped | context_dropped[source];
        source_chain = source_chain | context_chain[source];
        source_tail = source_tail | context_tail[source];
        source_class = source_class | context_class[source];
        source_open = source_open | context_open[source];
        source_drop_pending = source_drop_pending | context_drop_pending[source];
        source_next_age = source_next_age | context_next_age[source];
        source_previous_age = source_previous_age | context_previous_age[source];
      end
    end
  end

  assign source_enabled = |(ingest_select & source_enable);

  // Count a drop once, for the ingest source, after any clear in the same cycle
  assign dropped_increment = saturating_add(counter_clear ? 16'd0 : source_dropped, 2'd1);

  // Pick the lowest non-empty class below the record's
  always_comb begin
    lower_found = 1'b0;
    victim_class = 2'd0;
    for (int level = CLASSES - 1; level >= 0; level--) begin
      if (2'(level) < ingest_class && class_nonempty[level]) begin
        lower_found = 1'b1;
        victim_class = 2'(level);
      end
    end
  end

  // Decide the record's fate
  assign configuration_drop = !capture_enable || !source_enabled;
  assign storable = !ingest_bad && !configuration_drop;
  assign second_record = storable && source_chain && source_open;
  assign free_allocate = storable && !second_record && free_found;
  assign victim_allocate = storable && !second_record && !free_found && lower_found;
  assign record_drop = !ingest_bad && !second_record && !free_allocate && !victim_allocate;
  assign allocating = free_allocate || victim_allocate;

  // Read the victim's head word. The top class is never below a record's, so
  // its head word is neither read nor refilled.
  always_comb begin
    victim_ready = 1'b0;
    victim_next_chain = 8'd0;
    victim_next_age = 8'd0;
    victim_source = 6'd0;
    victim_full = 1'b0;
    for (int level = 0; level < CLASSES - 1; level++) begin
      if (victim_class == 2'(level)) begin
        victim_ready = class_link_valid[level] && class_time_valid[level];
        victim_next_chain = class_head_next_chain[level];
        victim_next_age = class_head_next_age[level];
        victim_source = class_head_source[level];
        victim_full = class_head_full[level];
      end
    end
  end

  // Wait while the victim class head is being refilled, or for one cycle after
  // a take was refused for a stale copy, so that the take goes first
  assign ingest_fire = ingest_valid && !(victim_allocate && !victim_ready) && !take_first;
  assign do_allocate = ingest_fire && allocating;
  assign do_evict = ingest_fire && victim_allocate;
  assign do_second = ingest_fire && second_record;
  assign do_bad = ingest_fire && ingest_bad;

  // A drop that closes a one-record tail clears slot-1-valid, which every allocation sets
  assign tail_close = record_drop && source_chain && source_open;
  assign do_close = ingest_fire && tail_close;

  // Victim and new segment
  assign victim_segment = class_head[victim_class];
  assign victim_alone = class_head[victim_class] == class_tail[victim_class];
  assign victim_select = decode_source(victim_source);
  assign new_segment = victim_allocate ? victim_segment : free_segment;

  // A new segment joins the age list of its chain's class, or of the record's
  // class when the chain is empty. Both lists are looked up from registers and
  // chosen by the chain flag, which keeps the context read one mux from the list.
  // The list of a chain's class is never empty.
  assign target_class = source_chain ? chain_class : ingest_class;
  assign target_empty = !source_chain && !class_nonempty[ingest_class];
  assign target_tail = source_chain ? class_tail[chain_class] : class_tail[ingest_class];
  assign target_owner = source_chain ? class_tail_source[chain_class] : class_tail_source[ingest_class];
  assign owner_select = source_chain ? decode_source(class_tail_source[chain_class]) :
                                       decode_source(class_tail_source[ingest_class]);
  assign old_tail_next_age = (!target_empty && target_owner == ingest_source) ? new_segment : source_next_age;

  // A self eviction of a chain's only segment leaves no old tail to link
  assign tail_linked = source_chain && !(victim_allocate && victim_segment == source_tail);

  // Share one context read between the walk, its start and the status query.
  // A start or a query takes it for one cycle, and the walk copy made in that
  // cycle is stale. Both are registered first, to keep the ports off the take's path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_turn <= 1'b0;
      query_turn <= 1'b0;
    end else begin
      start_turn <= walk_start;
      query_turn <= query_valid && !query_turn && !query_done && !walk_start;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      start_select <= decode_source(walk_source);
      start_in_range <= walk_source < 6'(SOURCES);
    end
    if (query_valid) begin
      query_select <= decode_source(query_source);
    end
  end

  assign walk_turn = !query_turn && !start_turn;

  // Choose the next cycle's read a cycle ahead
  always_ff @(posedge clk) begin
    if (walk_start) begin
      read_select <= decode_source(walk_source);
    end else if (query_valid && !query_turn && !query_done) begin
      read_select <= decode_source(query_source);
    end else begin
      read_select <= start_turn ? start_select : walk_select;
    end
  end

  // Flag one-segment chains ahead of the walk read, to keep the head-to-tail
  // compare off the take's enable path
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      context_single[source] = context_count[source] == 9'd1;
    end
  end

  always_comb begin
    read_single = |(read_select & context_single);
    read_head = 8'd0;
    read_tail = 8'd0;
    read_chain = 1'b0;
    read_full = 1'b0;
    read_class = 2'd0;
    read_next_age = 8'd0;
    read_previous_age = 8'd0;
    read_evicted = 16'd0;
    read_dropped = 16'd0;
    read_segments = 9'd0;
    for (int source = 0; source < SOURCES; source++) begin
      if (read_select[source]) begin
        read_segments = read_segments | context_count[source];
        read_head = read_head | context_head[source];
        read_tail = read_tail | context_tail[source];
        read_chain = read_chain | context_chain[source];
        read_full = read_full | context_full[source];
        read_class = read_class | context_class[source];
        read_next_age = read_next_age | context_next_age[source];
        read_previous_age = read_previous_age | context_previous_age[source];
        read_evicted = read_evicted | context_evicted[source];
        read_dropped = read_dropped | context_dropped[source];
      end
    end
  end

  // Copy the read for the next cycle's take, which keeps the 36-way read off
  // the take's path. The copy is fresh only when this cycle was the walk's turn
  // and no update wrote the walk source's context, since it then still equals
  // that context.
  assign walk_written = |((source_hits | victim_hits | owner_hits) & walk_select) || take_fire || end_fire ||
                        counter_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_fresh <= 1'b0;
    end else begin
      walk_fresh <= walk_turn && !walk_written;
    end
  end

  always_ff @(posedge clk) begin
    walk_single <= read_single;
    walk_head <= read_head;
    walk_chain <= read_chain;
    walk_full <= read_full;
    walk_class <= read_class;
    walk_next_age <= read_next_age;
    walk_previous_age <= read_previous_age;
    walk_evicted <= read_evicted;
    walk_dropped <= read_dropped;
  end

  // Snapshot the segment count at the start of a walk
  assign start_evicted = do_evict && |(victim_select & start_select);
  assign walk_evicted_head = do_evict && |(victim_select & walk_select) && walk_count != 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
    end else if (start_turn) begin
      walk_active <= 1'b1;
    end else if (end_fire) begin
      walk_active <= 1'b0;
    end
  end

  // Clear the walk source with the core, since outside a walk the read falls back to it
  // and a power-up value with several bits set would OR their contexts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_select <= '0;
    end else if (start_turn) begin
      walk_select <= start_select;
    end
  end

  always_ff @(posedge clk) begin
    if (start_turn) begin
      walk_in_range <= start_in_range;
    end
  end

  always_ff @(posedge clk) begin
    if (start_turn) begin
      walk_count <= read_segments - {8'd0, start_evicted};
    end else if (take_fire || (walk_active && walk_evicted_head)) begin
      walk_count <= walk_count - 9'd1;
    end
  end

  // Link word of the head to take, from the tail cache when it is the tail.
  // A chain of one segment is the only one whose head is its tail.
  assign take_alone = walk_single;
  assign take_next_chain = prefetch_next_chain;
  assign take_next_age = take_alone ? walk_next_age : prefetch_next_age;
  assign take_previous_age = take_alone ? walk_previous_age : prefetch_previous_age;
  always_comb begin
    for (int level = 0; level < CLASSES; level++) begin
      head_match[level] = class_head[level] == walk_head;
      tail_match[level] = class_tail[level] == walk_head;
    end
  end

  assign take_class_head = head_match[walk_class];
  assign take_class_tail = tail_match[walk_class];
  assign take_middle = !take_class_head && !take_class_tail;

  // Find the age-list neighbours that are tails of some source
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      older_match[source] = context_chain[source] && context_tail[source] == take_previous_age;
      newer_match[source] = context_chain[source] && context_tail[source] == take_next_age;
    end
  end

  assign older_cached = |older_match;
  assign newer_cached = |newer_match;
  assign older_owner = encode_source(older_match);

  // Merge a patch into a pending entry of the same segment, or claim a free entry
  assign older_patch = take_middle && !older_cached;
  assign newer_patch = take_middle && !newer_cached;

  // Compare with both sources of the neighbours at once, then choose
  always_comb begin
    for (int entry = 0; entry < PATCHES; entry++) begin
      older_walk_hit[entry] = patch_segment[entry] == walk_previous_age;
      older_prefetch_hit[entry] = patch_segment[entry] == prefetch_previous_age;
      newer_walk_hit[entry] = patch_segment[entry] == walk_next_age;
      newer_prefetch_hit[entry] = patch_segment[entry] == prefetch_next_age;
      older_hit[entry] = patch_valid[entry] && (take_alone ? older_walk_hit[entry] : older_prefetch_hit[entry]);
      newer_hit[entry] = patch_valid[entry] && (take_alone ? newer_walk_hit[entry] : newer_prefetch_hit[entry]);
      taken_hit[entry] = patch_valid[entry] && patch_segment[entry] == walk_head;
    end
    older_slot = '0;
    newer_slot = '0;
    if (older_patch && !(|older_hit)) begin
      older_slot = patch_valid[0] ? 2'b10 : 2'b01;
      older_slot = older_slot & ~patch_valid;
    end
    if (newer_patch && !(|newer_hit)) begin
      newer_slot = (patch_valid[0] || older_slot[0]) ? 2'b10 : 2'b01;
      newer_slot = newer_slot & ~patch_valid & ~older_slot;
    end
  end

  // Count room as if both neighbours need memory patches, which keeps the
  // compare against every tail off the take's enable path
  assign older_room = take_middle && !(|older_hit);
  assign newer_room = take_middle && !(|newer_hit);
  assign patch_room = (!older_room && !newer_room) || (!patch_valid[0] && !patch_valid[1]) ||
                      ((!older_room || !newer_room) && !(patch_valid[0] && patch_valid[1]));

  // Take or end the walk from a fresh copy, in a cycle without an ingest update
  assign walk_end = !walk_in_range || walk_count == 9'd0 || !walk_chain;
  assign prefetch_ready = prefetch_segment == walk_head && prefetch_time_ok && (take_alone || prefetch_link_ok);
  assign take_turn = !ingest_valid || take_first;
  assign take_fire = take_valid && walk_active && walk_fresh && take_turn && !walk_end && prefetch_ready && patch_room;
  assign end_fire = take_valid && walk_active && walk_fresh && take_turn && walk_end;
  assign take_ready = take_fire || end_fire;

  // A take refused for a stale copy goes ahead of the ingest in the next
  // cycle. Its copy is then made in a cycle without an ingest update, so a
  // source that streams while it is read cannot hold its take off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_first <= 1'b0;
    end else begin
      take_first <= take_valid && walk_active && take_turn && !walk_fresh;
    end
  end

  // Per-source strobes
  assign source_hits = ingest_fire ? ingest_select : '0;
  assign victim_hits = do_evict ? victim_select : '0;
  assign owner_hits = (do_allocate && !target_empty) ? owner_select : '0;
  assign take_hits = take_fire ? walk_select : '0;
  assign end_hits = end_fire ? walk_select : '0;
  assign older_hits = (take_fire && take_middle) ? older_match : '0;
  assign newer_hits = (take_fire && take_middle) ? newer_match : '0;

  // Update the source contexts
  for (genvar source = 0; source < SOURCES; source++) begin : g_context
    logic        head_load;
    logic [7:0]  head_next;
    logic        count_load;
    logic [8:0]  count_next;
    logic        open_load;
    logic        open_next;
    logic        next_age_load;
    logic [7:0]  next_age_next;
    logic        previous_age_load;
    logic [7:0]  previous_age_next;
    logic        evicted_load;
    logic [15:0] evicted_next;
    logic        dropped_load;
    logic [15:0] dropped_next;
    logic        alloc_hit;
    logic [1:0]  victim_records;

    assign alloc_hit = source_hits[source] && allocating;

    // Count the victim's records, from this context when the victim is its tail
    always_comb begin
      victim_records = 2'd0;
      if (victim_hits[source]) begin
        if (context_count[source] == 9'd1) begin
          victim_records = context_full[source] ? 2'd2 : 2'd1;
        end else begin
          victim_records = victim_full ? 2'd2 : 2'd1;
        end
      end
    end

    always_comb begin
      head_load = 1'b0;
      head_next = new_segment;
      if (alloc_hit && !context_chain[source]) begin
        head_load = 1'b1;
      end else if (victim_hits[source] && context_count[source] != 9'd1) begin
        head_load = 1'b1;
        head_next = victim_next_chain;
      end else if (take_hits[source] && !take_alone) begin
        head_load = 1'b1;
        head_next = take_next_chain;
      end
    end

    // A self eviction takes the head and adds a tail, which leaves the count
    always_comb begin
      count_load = (alloc_hit != victim_hits[source]) || take_hits[source];
      count_next = alloc_hit ? context_count[source] + 9'd1 : context_count[source] - 9'd1;
    end

    always_comb begin
      open_load = 1'b0;
      open_next = 1'b0;
      if (source_hits[source] && (record_drop || second_record || allocating)) begin
        open_load = 1'b1;
        open_next = allocating;
      end else if ((victim_hits[source] || take_hits[source]) && context_count[source] == 9'd1) begin
        open_load = 1'b1;
      end
    end

    always_comb begin
      next_age_load = owner_hits[source] || older_hits[source];
      next_age_next = owner_hits[source] ? new_segment : take_next_age;
      previous_age_load = alloc_hit || newer_hits[source];
      previous_age_next = alloc_hit ? (target_empty ? 8'd0 : target_tail) : take_previous_age;
    end

    // Clear the counts first, so that this cycle's losses count after a clear.
    // The end of a walk hands the eviction count over like a take, but is
    // merged ahead of the take's select to keep the take path as it was.
    always_comb begin
      evicted_load = take_hits[source] || (counter_clear || victim_hits[source] || end_hits[source]);
      evicted_next = saturating_add(counter_clear ? 16'd0 : context_evicted[source], victim_records);
      if (end_hits[source]) begin
        evicted_next = 16'd0;
      end
      if (take_hits[source]) begin
        evicted_next = 16'd0;
      end
      dropped_load = counter_clear || (source_hits[source] && record_drop) || end_hits[source];
      dropped_next = (source_hits[source] && record_drop) ? dropped_increment : 16'd0;
    end

    always_ff @(posedge clk) begin
      if (head_load) begin
        context_head[source] <= head_next;
      end
      if (alloc_hit) begin
        context_tail[source] <= new_segment;
      end
      if (alloc_hit && !context_chain[source]) begin
        context_class[source] <= ingest_class;
      end
      if (next_age_load) begin
        context_next_age[source] <= next_age_next;
      end
      if (previous_age_load) begin
        context_previous_age[source] <= previous_age_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        context_count[source] <= 9'd0;
        context_chain[source] <= 1'b0;
        context_open[source] <= 1'b0;
        context_full[source] <= 1'b0;
        context_drop_pending[source] <= 1'b0;
        context_evicted[source] <= 16'd0;
        context_dropped[source] <= 16'd0;
      end else begin
        if (count_load) begin
          context_count[source] <= count_next;
          context_chain[source] <= count_next != 9'd0;
        end
        if (open_load) begin
          context_open[source] <= open_next;
        end
        if (alloc_hit || (source_hits[source] && second_record)) begin
          context_full[source] <= second_record;
        end
        if (source_hits[source] && (record_drop || allocating)) begin
          context_drop_pending[source] <= record_drop;
        end
        if (evicted_load) begin
          context_evicted[source] <= evicted_next;
        end
        if (dropped_load) begin
          context_dropped[source] <= dropped_next;
        end
      end
    end
  end

  // Arbitrate the link memory: ingest first, then refills, prefetch, patch writes and patch reads
  assign ingest_link_read = do_evict && !victim_alone;

  always_comb begin
    link_request = 1'b1;
    link_request_write = 1'b0;
    link_request_address = prefetch_segment;
    link_request_word = 32'd0;
    link_request_kind = LAND_PREFETCH;
    link_request_class = 2'd0;
    if (|refill_link_need) begin
      link_request_kind = LAND_REFILL;
      for (int level = CLASSES - 1; level >= 0; level--) begin
        if (refill_link_need[level]) begin
          link_request_class = 2'(level);
        end
      end
      link_request_address = class_head[link_request_class];
    end else if (prefetch_link_request) begin
      link_request_kind = LAND_PREFETCH;
    end else if (patch_write_request) begin
      link_request_write = 1'b1;
      link_request_address = patch_segment[patch_write_entry];
      link_request_word = patch_word[patch_write_entry];
      if (patch_set_next[patch_write_entry]) begin
        link_request_word[23:16] = patch_next_age[patch_write_entry];
      end
      if (patch_set_previous[patch_write_entry]) begin
        link_request_word[15:8] = patch_previous_age[patch_write_entry];
      end
      link_request_kind = LAND_NONE;
    end else if (patch_read_request) begin
      link_request_address = patch_segment[patch_read_entry];
      link_request_kind = LAND_PATCH;
      link_request_class = {1'b0, patch_read_entry};
    end else begin
      link_request = 1'b0;
    end
  end

  // Patch writes wait for a cycle with no ingest update, to keep them off its
  // path, and with no take, so that a take can merge into a pending entry.
  assign link_take_grant = link_request && !link_write_pending &&
                           (link_request_write ? !ingest_valid && !take_fire : !ingest_link_read);
  assign link_enable = ingest_link_read || link_write_pending || link_take_grant;
  assign link_write = link_write_pending || (link_take_grant && link_request_write);
  assign link_address = ingest_link_read ? victim_next_age : (link_write_pending ? link_write_address : link_request_address);
  assign link_write_word = link_write_pending ? link_write_data : link_request_word;

  link_ram u_link_ram (
    .clk        (clk),
    .enable     (link_enable),
    .write      (link_write),
    .address    (link_address),
    .write_data (link_write_word),
    .read_data  (link_read_data)
  );

  // Write the old tail's link word in the cycle after its update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_write_pending <= 1'b0;
    end else begin
      link_write_pending <= do_allocate && tail_linked;
    end
  end

  always_ff @(posedge clk) begin
    if (do_allocate) begin
      link_write_address <= source_tail;
      link_write_data <= {new_segment, old_tail_next_age, source_previous_age, ingest_source, source_class};
    end
  end

  // Tag the link read that returns next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_land_kind <= LAND_NONE;
    end else if (ingest_link_read) begin
      link_land_kind <= LAND_REFILL;
    end else if (link_take_grant && !link_request_write) begin
      link_land_kind <= link_request_kind;
    end else begin
      link_land_kind <= LAND_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (ingest_link_read) begin
      link_land_class <= victim_class;
      link_land_address <= victim_next_age;
    end else begin
      link_land_class <= link_request_class;
      link_land_address <= link_request_address;
    end
  end

  // Arbitrate the time memory: ingest first, then refills and prefetch
  assign ingest_time_read = (do_evict && !victim_alone) || do_close;
  assign ingest_time_address = tail_close ? source_tail : victim_next_age;

  always_comb begin
    time_request = 1'b1;
    time_request_address = prefetch_segment;
    time_request_kind = LAND_PREFETCH;
    time_request_class = 2'd0;
    if (|refill_time_need) begin
      time_request_kind = LAND_REFILL;
      for (int level = CLASSES - 1; level >= 0; level--) begin
        if (refill_time_need[level]) begin
          time_request_class = 2'(level);
        end
      end
      time_request_address = class_head[time_request_class];
    end else if (!prefetch_time_request) begin
      time_request = 1'b0;
    end
  end

  assign time_take_grant = time_request && !time_write_pending && !ingest_time_read;
  assign time_enable = ingest_time_read || time_write_pending || time_take_grant;
  assign time_write = time_write_pending;
  assign time_address = ingest_time_read ? ingest_time_address : (time_write_pending ? time_write_address : time_request_address);

  // Closing a tail clears slot-1-valid in the word read the cycle before. This
  // path runs from the memory output to its input through one mux, well inside
  // the cycle, so it is not registered.
  assign time_write_word = time_write_merge ? {time_read_data[33:2], 1'b0, time_read_data[0]} : time_write_data;

  time_ram u_time_ram (
    .clk        (clk),
    .enable     (time_enable),
    .write      (time_write),
    .address    (time_address),
    .write_data (time_write_word),
    .read_data  (time_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_write_pending <= 1'b0;
    end else begin
      time_write_pending <= do_allocate || do_close;
    end
  end

  always_ff @(posedge clk) begin
    if (ingest_fire) begin
      time_write_merge <= tail_close;
      time_write_address <= tail_close ? source_tail : new_segment;
      time_write_data <= {ingest_timestamp, 1'b1, source_drop_pending};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_land_kind <= LAND_NONE;
    end else if (time_take_grant) begin
      time_land_kind <= time_request_kind;
    end else if (do_evict && !victim_alone) begin
      time_land_kind <= LAND_REFILL;
    end else begin
      time_land_kind <= LAND_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (time_take_grant) begin
      time_land_class <= time_request_class;
      time_land_address <= time_request_address;
    end else begin
      time_land_class <= victim_class;
      time_land_address <= victim_next_age;
    end
  end

  // Merge a write in the return cycle, then prefer the tail cache, then forward pending patches
  assign land_written = link_write && link_address == link_land_address;
  assign land_word = land_written ? link_write_word[31:2] : link_read_data[31:2];

  always_comb begin
    land_tail_next_age = 8'd0;
    land_tail_previous_age = 8'd0;
    for (int source = 0; source < SOURCES; source++) begin
      land_tail_match[source] = context_chain[source] && context_tail[source] == link_land_address;
      if (land_tail_match[source]) begin
        land_tail_next_age = land_tail_next_age | context_next_age[source];
        land_tail_previous_age = land_tail_previous_age | context_previous_age[source];
      end
    end
    land_tail_source = encode_source(land_tail_match);
  end

  always_comb begin
    land_next_chain = land_word[31:24];
    land_next_age = land_word[23:16];
    land_previous_age = land_word[15:8];
    land_source = land_word[7:2];
    if (!land_written && |land_tail_match) begin
      land_next_age = land_tail_next_age;
      land_previous_age = land_tail_previous_age;
      land_source = land_tail_source;
    end
    for (int entry = 0; entry < PATCHES; entry++) begin
      if (patch_valid[entry] && patch_segment[entry] == link_land_address) begin
        if (patch_set_next[entry]) begin
          land_next_age = patch_next_age[entry];
        end
        if (patch_set_previous[entry]) begin
          land_previous_age = patch_previous_age[entry];
        end
      end
    end
  end

  // A time read never meets a write to its segment in the next cycle: that write
  // is to a fresh segment, or follows the ingest's own read.
  assign land_time = time_read_data;

  // Update the age lists and the cached head words
  for (genvar level = 0; level < CLASSES; level++) begin : g_class
    logic       nonempty_next;
    logic [7:0] head_next;
    logic [7:0] tail_next;
    logic [5:0] tail_source_next;
    logic [7:0] next_chain_next;
    logic [7:0] next_age_next;
    logic [5:0] source_next;
    logic       full_next;
    logic       link_valid_next;
    logic       time_valid_next;
    logic       link_need_next;
    logic       time_need_next;
    logic       append_here;
    logic       evict_here;
    logic       take_here;

    localparam logic EVICTABLE = level < CLASSES - 1;

    assign append_here = do_allocate && target_class == 2'(level);
    assign evict_here = do_evict && victim_class == 2'(level);
    assign take_here = take_fire && walk_class == 2'(level);

    always_comb begin
      nonempty_next = class_nonempty[level];
      head_next = class_head[level];
      tail_next = class_tail[level];
      tail_source_next = class_tail_source[level];
      next_chain_next = class_head_next_chain[level];
      next_age_next = class_head_next_age[level];
      source_next = class_head_source[level];
      full_next = class_head_full[level];
      link_valid_next = class_link_valid[level];
      time_valid_next = class_time_valid[level];
      link_need_next = refill_link_need[level];
      time_need_next = refill_time_need[level];

      // Refill data returning. Writes to the head need no update here, because
      // each one is applied to this copy in the cycle that decides it.
      if (link_land_kind == LAND_REFILL && link_land_class == 2'(level) && link_land_address == class_head[level]) begin
        next_chain_next = land_next_chain;
        next_age_next = land_next_age;
        source_next = land_source;
        link_valid_next = 1'b1;
      end
      if (time_land_kind == LAND_REFILL && time_land_class == 2'(level) && time_land_address == class_head[level]) begin
        full_next = land_time[1];
        time_valid_next = 1'b1;
      end
      if (link_take_grant && link_request_kind == LAND_REFILL && link_request_class == 2'(level)) begin
        link_need_next = 1'b0;
      end
      if (time_take_grant && time_request_kind == LAND_REFILL && time_request_class == 2'(level)) begin
        time_need_next = 1'b0;
      end

      // Evict the head
      if (evict_here) begin
        if (victim_alone) begin
          nonempty_next = 1'b0;
        end else begin
          head_next = victim_next_age;
          link_valid_next = 1'b0;
          time_valid_next = 1'b0;
        end
      end

      // Append a new segment. The same list can lose its head in this cycle,
      // and if that was its only segment the new one starts it again. The
      // words of a head that leaves are refilled, so only a kept head is patched.
      if (append_here) begin
        tail_next = new_segment;
        tail_source_next = ingest_source;
        if (target_empty || (evict_here && victim_alone)) begin
          nonempty_next = 1'b1;
          head_next = new_segment;
          source_next = ingest_source;
          full_next = 1'b1;
          link_valid_next = 1'b1;
          time_valid_next = 1'b1;
        end else if (!evict_here) begin
          if (class_head[level] == class_tail[level]) begin
            next_age_next = new_segment;
          end
          if (tail_linked && class_head[level] == source_tail) begin
            next_chain_next = new_segment;
            next_age_next = old_tail_next_age;
          end
        end
      end
      if (do_close && source_class == 2'(level) && class_head[level] == source_tail) begin
        full_next = 1'b0;
      end

      // Unlink a taken segment
      if (take_here) begin
        if (take_class_head && take_class_tail) begin
          nonempty_next = 1'b0;
        end else if (take_class_head) begin
          head_next = take_next_age;
          link_valid_next = 1'b0;
          time_valid_next = 1'b0;
          link_need_next = EVICTABLE;
          time_need_next = EVICTABLE;
        end else if (take_class_tail) begin
          tail_next = take_previous_age;
          tail_source_next = older_owner;
        end else if (class_head[level] == take_previous_age) begin
          next_age_next = take_next_age;
        end
      end
    end

    always_ff @(posedge clk) begin
      class_head[level] <= head_next;
      class_tail[level] <= tail_next;
      class_tail_source[level] <= tail_source_next;
      class_head_next_chain[level] <= next_chain_next;
      class_head_next_age[level] <= next_age_next;
      class_head_source[level] <= source_next;
      class_head_full[level] <= full_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        class_nonempty[level] <= 1'b0;
        class_link_valid[level] <= 1'b1;
        class_time_valid[level] <= 1'b1;
        refill_link_need[level] <= 1'b0;
        refill_time_need[level] <= 1'b0;
      end else begin
        class_nonempty[level] <= nonempty_next;
        class_link_valid[level] <= link_valid_next;
        class_time_valid[level] <= time_valid_next;
        refill_link_need[level] <= link_need_next;
        refill_time_need[level] <= time_need_next;
      end
    end
  end

  // Keep the free map, with a release visible to the search in its own cycle
  always_comb begin
    free_candidates = free_map;
    if (release_valid) begin
      free_candidates[release_segment] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      if (release_valid) begin
        free_map[release_segment] <= 1'b1;
      end
      if (ingest_fire && free_allocate) begin
        free_map[free_segment] <= 1'b0;
      end
    end
  end

  free_finder u_free_finder (
    .clk      (clk),
    .rst_n    (rst_n),
    .free_map (free_candidates),
    .found    (free_found),
    .segment  (free_segment)
  );

  assign release_ready = 1'b1;

  // Prefetch the link and time words of the walk head
  assign prefetch_target = walk_active && walk_in_range && walk_chain;
  assign prefetch_restart = walk_fresh && (!prefetch_target || prefetch_segment != walk_head || take_fire);
  assign prefetch_link_request = walk_fresh && prefetch_target && prefetch_segment == walk_head && !take_alone &&
                                 !prefetch_link_ok && !prefetch_link_wait;
  assign prefetch_time_request = walk_fresh && prefetch_target && prefetch_segment == walk_head &&
                                 !prefetch_time_ok && !prefetch_time_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_link_ok <= 1'b0;
      prefetch_link_wait <= 1'b0;
      prefetch_time_ok <= 1'b0;
      prefetch_time_wait <= 1'b0;
    end else if (prefetch_restart) begin
      prefetch_link_ok <= 1'b0;
      prefetch_link_wait <= 1'b0;
      prefetch_time_ok <= 1'b0;
      prefetch_time_wait <= 1'b0;
    end else begin
      if (link_take_grant && link_request_kind == LAND_PREFETCH) begin
        prefetch_link_wait <= 1'b1;
      end
      if (link_land_kind == LAND_PREFETCH && prefetch_link_wait) begin
        prefetch_link_ok <= 1'b1;
        prefetch_link_wait <= 1'b0;
      end
      if ((link_write && link_address == prefetch_segment) ||
          (do_allocate && tail_linked && source_tail == prefetch_segment)) begin
        prefetch_link_ok <= 1'b1;
      end
      if (time_take_grant && time_request_kind == LAND_PREFETCH) begin
        prefetch_time_wait <= 1'b1;
      end
      if (time_land_kind == LAND_PREFETCH && prefetch_time_wait) begin
        prefetch_time_ok <= 1'b1;
        prefetch_time_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_restart) begin
      prefetch_segment <= walk_head;
    end
  end

  // Keep the prefetched words current with every later write
  always_ff @(posedge clk) begin
    if (do_allocate && tail_linked && source_tail == prefetch_segment) begin
      prefetch_next_chain <= new_segment;
      prefetch_next_age <= old_tail_next_age;
      prefetch_previous_age <= source_previous_age;
    end else if (link_write && link_address == prefetch_segment) begin
      prefetch_next_chain <= link_write_word[31:24];
      prefetch_next_age <= link_write_word[23:16];
      prefetch_previous_age <= link_write_word[15:8];
    end else if (link_land_kind == LAND_PREFETCH && link_land_address == prefetch_segment) begin
      prefetch_next_chain <= land_next_chain;
      prefetch_next_age <= land_next_age;
      prefetch_previous_age <= land_previous_age;
    end
  end

  always_comb begin
    prefetch_time_next = prefetch_time;
    if (time_land_kind == LAND_PREFETCH && time_land_address == prefetch_segment) begin
      prefetch_time_next = land_time;
    end
    if (do_close && source_tail == prefetch_segment) begin
      prefetch_time_next[1] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    prefetch_time <= prefetch_time_next;
  end

  // Pick the patch entries that want the link memory
  always_comb begin
    patch_write_request = 1'b0;
    patch_write_entry = 1'b0;
    patch_read_request = 1'b0;
    patch_read_entry = 1'b0;
    for (int entry = PATCHES - 1; entry >= 0; entry--) begin
      if (patch_valid[entry] && patch_state[entry] == PATCH_WRITE) begin
        patch_write_request = 1'b1;
        patch_write_entry = 1'(entry);
      end
      if (patch_valid[entry] && patch_state[entry] == PATCH_READ) begin
        patch_read_request = 1'b1;
        patch_read_entry = 1'(entry);
      end
    end
  end

  // Run each entry through read, return and write, and drop it when its segment is taken or evicted
  for (genvar entry = 0; entry < PATCHES; entry++) begin : g_patch
    logic read_granted;
    logic write_granted;
    logic older_merge;
    logic newer_merge;

    assign read_granted = link_take_grant && !link_request_write && link_request_kind == LAND_PATCH &&
                          patch_read_entry == 1'(entry);
    assign write_granted = link_take_grant && link_request_write && patch_write_request && patch_write_entry == 1'(entry);
    assign older_merge = take_fire && older_patch && older_hit[entry];
    assign newer_merge = take_fire && newer_patch && newer_hit[entry];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        patch_valid[entry] <= 1'b0;
      end else if (take_fire && (older_slot[entry] || newer_slot[entry])) begin
        patch_valid[entry] <= 1'b1;
        patch_state[entry] <= PATCH_READ;
        patch_set_next[entry] <= older_slot[entry];
        patch_set_previous[entry] <= newer_slot[entry];
      end else if ((take_fire && taken_hit[entry]) || (do_evict && patch_valid[entry] && patch_segment[entry] == victim_segment)) begin
        patch_valid[entry] <= 1'b0;
      end else if (patch_valid[entry]) begin
        if (older_merge) begin
          patch_set_next[entry] <= 1'b1;
        end
        if (newer_merge) begin
          patch_set_previous[entry] <= 1'b1;
        end
        if (patch_state[entry] == PATCH_READ && read_granted) begin
          patch_state[entry] <= PATCH_WAIT;
        end
        if (patch_state[entry] == PATCH_WAIT && link_land_kind == LAND_PATCH && link_land_class[0] == 1'(entry)) begin
          patch_state[entry] <= PATCH_WRITE;
        end
        if (patch_state[entry] == PATCH_WRITE && write_granted) begin
          patch_valid[entry] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take_fire && (older_slot[entry] || newer_slot[entry])) begin
        patch_segment[entry] <= older_slot[entry] ? take_previous_age : take_next_age;
      end
      if ((take_fire && older_slot[entry]) || older_merge) begin
        patch_next_age[entry] <= take_next_age;
      end
      if ((take_fire && newer_slot[entry]) || newer_merge) begin
        patch_previous_age[entry] <= take_previous_age;
      end
      if (patch_valid[entry] && patch_state[entry] == PATCH_WAIT && link_land_kind == LAND_PATCH &&
          link_land_class[0] == 1'(entry)) begin
        patch_word[entry] <= link_read_data;
      end
    end
  end

  // Hand the taken segment over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= take_fire || end_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (take_fire || end_fire) begin
      taken_end <= end_fire;
      taken_segment <= walk_head;
      taken_full <= take_alone ? walk_full : prefetch_time[1];
      taken_evicted <= walk_evicted;
      taken_drop_before <= prefetch_time[0];
      taken_timestamp <= prefetch_time[33:2];
      taken_dropped <= walk_in_range ? walk_dropped : 16'd0;
    end
  end

  // Write the record store in the cycle after the update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= 1'b0;
    end else begin
      store_write <= do_allocate || do_second;
    end
  end

  always_ff @(posedge clk) begin
    if (ingest_fire) begin
      store_segment <= second_record ? source_tail : new_segment;
      store_slot <= second_record;
    end
  end

  assign store_data = ingest_record;

  // Count records of unknown sources
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_source_count <= 16'd0;
    end else if (counter_clear || do_bad) begin
      bad_source_count <= saturating_add(counter_clear ? 16'd0 : bad_source_count, {1'b0, do_bad});
    end
  end

  // Answer a source status query in the cycle after its turn on the shared read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_done <= 1'b0;
    end else begin
      query_done <= query_turn;
    end
  end

  always_ff @(posedge clk) begin
    if (query_turn) begin
      query_enabled <= |(query_select & source_enable);
      query_nonempty <= read_chain;
      query_class <= read_chain ? read_class : 2'd0;
      query_evicted <= read_evicted;
      query_dropped <= read_dropped;
      query_segments <= read_segments;
    end
  end

  // Check ownership of segments
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (ingest_fire && free_allocate) begin
        assert (free_map[free_segment])
          else $error("allocated segment is not free");
      end
      if (do_evict) begin
        assert (!free_map[victim_segment] && |(victim_select & context_chain))
          else $error("evicted segment is free or has no owner");
      end
      if (read_chain) begin
        assert (read_single == (read_head == read_tail))
          else $error("one-segment flag disagrees with the chain's head and tail");
      end
      if (walk_active && walk_turn) begin
        assert (read_select == walk_select)
          else $error("walk turn reads another source");
      end
      if (walk_active && walk_fresh) begin
        for (int source = 0; source < SOURCES; source++) begin
          if (walk_select[source]) begin
            assert (walk_single == context_single[source] && walk_head == context_head[source] &&
                    walk_chain == context_chain[source] && walk_full == context_full[source] &&
                    walk_class == context_class[source] && walk_next_age == context_next_age[source] &&
                    walk_previous_age == context_previous_age[source] && walk_evicted == context_evicted[source] &&
                    walk_dropped == context_dropped[source])
              else $error("fresh walk copy differs from the walk source's context");
          end
        end
      end
      if (take_fire) begin
        assert (!free_map[walk_head])
          else $error("taken segment is free");
        assert (!(take_class_tail && !take_class_head) || older_cached)
          else $error("new class tail is no source tail");
        assert ((older_match & (older_match - 1'b1)) == '0 && (newer_match & (newer_match - 1'b1)) == '0)
          else $error("segment is the tail of two sources");
      end
      if (release_valid) begin
        assert (!free_map[release_segment])
          else $error("released segment is already free");
      end
      if (do_allocate && !target_empty) begin
        assert (|(owner_select & context_chain))
          else $error("class tail has no owner");
      end
      if (ingest_link_read) begin
        assert (!link_write_pending)
          else $error("two ingest updates in adjacent cycles");
      end
      if (ingest_valid && source_chain) begin
        assert (chain_class == source_class)
          else $error("class looked up at acceptance differs from the chain's");
      end
      if (do_evict && victim_source == ingest_source) begin
        assert (target_class == victim_class)
          else $error("self eviction appends to another age list");
      end
      if (do_evict && do_allocate && target_class == victim_class && victim_alone) begin
        assert (victim_source == ingest_source)
          else $error("lone head of the target list belongs to another source");
      end
    end
  end

  // Count the segments that chains hold, and the free ones
  function automatic logic [9:0] chain_segments(input logic [SOURCES-1:0][8:0] counts);
    logic [9:0] total;
    total = 10'd0;
    for (int source = 0; source < SOURCES; source++) begin
      total = total + {1'b0, counts[source]};
    end
    return total;
  endfunction

  function automatic logic [9:0] free_segments(input logic [255:0] map);
    logic [9:0] total;
    total = 10'd0;
    for (int segment = 0; segment < 256; segment++) begin
      total = total + {9'd0, map[segment]};
    end
    return total;
  endfunction

  // Check the chains against the age lists. The readout holds at most two
  // taken segments, one being sent and one waiting.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (chain_segments(context_count) + free_segments(free_map) <= 10'd256 &&
              chain_segments(context_count) + free_segments(free_map) + 10'd2 >= 10'd256)
        else $error("segments in chains and free map do not add up");
      for (int source = 0; source < SOURCES; source++) begin
        if (context_chain[source]) begin
          assert (class_nonempty[context_class[source]])
            else $error("chain's class has an empty age list");
          assert (!free_map[context_head[source]] && !free_map[context_tail[source]])
            else $error("segment is both free and in a chain");
        end
        assert (context_chain[source] == (context_count[source] != 9'd0))
          else $error("chain flag disagrees with the segment count");
      end
      for (int level = 0; level < CLASSES; level++) begin
        if (class_nonempty[level]) begin
          assert (context_chain[class_tail_source[level]] && context_tail[class_tail_source[level]] == class_tail[level] &&
                  context_class[class_tail_source[level]] == 2'(level))
            else $error("class tail is not the tail of a chain of that class");
          assert (!free_map[class_head[level]] && !free_map[class_tail[level]])
            else $error("segment is both free and on an age list");
        end
        if (class_nonempty[level] && class_link_valid[level]) begin
          assert (context_chain[class_head_source[level]] && context_head[class_head_source[level]] == class_head[level] &&
                  context_class[class_head_source[level]] == 2'(level))
            else $error("class head is not the head of a chain of that class");
        end
      end
    end
  end

endmodule

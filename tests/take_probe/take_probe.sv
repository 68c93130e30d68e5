// Take race probe

// Bound into the allocator for `make take-probe`, outside the top-level bench, which must not reach inside the
// design. The take acts in cycle N+1 on the copy of the walk source's context made in cycle N. Most cases are an
// update in N that makes that copy stale, counted when the take or end in N+1 would otherwise have gone ahead,
// since the ports cannot show which cycle an update met.
module take_probe #(
  parameter int SOURCES = 32
) (
  input logic               clk,
  input logic               rst_n,
  input logic               do_second,
  input logic               do_allocate,
  input logic               do_evict,
  input logic               ingest_fire,
  input logic               record_drop,
  input logic [SOURCES-1:0] ingest_select,
  input logic [SOURCES-1:0] walk_select,
  input logic [SOURCES-1:0] victim_select,
  input logic [SOURCES-1:0] owner_hits,
  input logic [SOURCES-1:0] start_select,
  input logic               take_fire,
  input logic               end_fire,
  input logic               take_valid,
  input logic               take_turn,
  input logic               walk_active,
  input logic               walk_turn,
  input logic               walk_fresh,
  input logic               walk_end,
  input logic               walk_single,
  input logic [8:0]         walk_count,
  input logic               prefetch_ready,
  input logic               patch_room,
  input logic               query_turn,
  input logic               start_turn,
  input logic               link_take_grant,
  input logic               link_request_write,
  input logic [7:0]         link_address,
  input logic [7:0]         take_previous_age,
  input logic [7:0]         take_next_age
);

  localparam int CASES = 14;

  // Copy cycle N
  logic       asked_before;
  logic       second_before;
  logic       allocate_before;
  logic       evict_before;
  logic       self_evict_before;
  logic       owner_before;
  logic       drop_before;
  logic       query_before;
  logic       start_before;
  logic       start_after_end;
  logic       patch_before;
  logic [7:0] patch_segment_before;
  logic [8:0] count_before;

  longint count [CASES];
  string  label [CASES];
  int     since_end = 1000;
  int     waiting = 0;
  int     longest_wait = 0;

  wire walk_ingest = |(ingest_select & walk_select);
  wire walk_victim = |(victim_select & walk_select);
  wire asking = take_valid && walk_active;

  // Take or end that the copy alone can hold off in N+1
  wire would_take = asking && take_turn && !walk_end && prefetch_ready && patch_room;
  wire would_end = asking && take_turn && walk_end;

  initial begin
    label = '{"second record of a one-segment walk chain", "allocation behind a one-segment walk chain",
              "allocation behind a longer walk chain", "allocation of the walk source in the take cycle",
              "eviction of the walk head by another source", "self eviction of a one-segment walk chain",
              "another source joins the age list behind the walk head", "patch write to a neighbour of the take",
              "query in the context read", "start within 20 cycles of an end", "eviction in the start turn",
              "core reset near a take", "eviction that ends the walk count", "drop of the walk source before its end"};
    for (int i = 0; i < CASES; i++) count[i] = 0;
  end

  // Count each case in take cycle N+1
  always @(posedge clk) begin
    if (!rst_n) begin
      if (asked_before) count[11]++;
      asked_before <= 1'b0;
      since_end = 1000;
    end else begin
      if (would_take && second_before && walk_single) count[0]++;
      if (would_take && allocate_before && walk_single) count[1]++;
      if (would_take && allocate_before && !walk_single) count[2]++;
      if (asking && walk_fresh && !walk_end && prefetch_ready && patch_room && do_allocate && walk_ingest) count[3]++;
      if (would_take && evict_before) count[4]++;
      if ((would_take || would_end) && self_evict_before && walk_single) count[5]++;
      if (would_take && owner_before && walk_single) count[6]++;
      if (take_fire && patch_before && (patch_segment_before == take_previous_age || patch_segment_before == take_next_age))
        count[7]++;
      if ((would_take || would_end) && query_before) count[8]++;
      if (asking && start_before && start_after_end) count[9]++;
      if (start_turn && do_evict && |(victim_select & start_select)) count[10]++;
      if (would_end && evict_before && count_before == 9'd1) count[12]++;
      if (would_end && drop_before) count[13]++;

      // Measure how long a take waits
      if (asking && !(take_fire || end_fire)) begin
        waiting++;
        if (waiting > longest_wait) longest_wait = waiting;
      end else begin
        waiting = 0;
      end

      // Note the updates of copy cycle N
      asked_before <= asking && walk_turn;
      second_before <= walk_active && walk_turn && do_second && walk_ingest;
      allocate_before <= walk_active && walk_turn && do_allocate && walk_ingest;
      evict_before <= walk_active && walk_turn && do_evict && walk_victim && !walk_ingest;
      self_evict_before <= walk_active && walk_turn && do_evict && walk_victim && walk_ingest;
      owner_before <= walk_active && walk_turn && |(owner_hits & walk_select) && !walk_ingest;
      drop_before <= walk_active && walk_turn && ingest_fire && record_drop && walk_ingest;
      query_before <= walk_active && query_turn;
      start_before <= start_turn;
      start_after_end <= since_end <= 20;
      patch_before <= walk_active && walk_turn && link_take_grant && link_request_write;
      patch_segment_before <= link_address;
      count_before <= walk_count;
      since_end = end_fire ? 0 : since_end + 1;
    end
  end

  // Report every case, and fail when one was never reached
  final begin
    int missed;
    missed = 0;
    for (int i = 0; i < CASES; i++) begin
      $display("TAKE PROBE %-58s %0d", label[i], count[i]);
      if (count[i] == 0) missed++;
    end
    $display("TAKE PROBE longest wait of a take %0d cycles", longest_wait);
    if (missed == 0) $display("TAKE PROBE PASS");
    else $display("TAKE PROBE FAIL: %0d cases not reached", missed);
  end

endmodule

bind allocator take_probe #(.SOURCES(SOURCES)) u_take_probe (.*);

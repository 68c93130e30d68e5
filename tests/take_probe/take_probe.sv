// Take race probe

// Bound into the allocator for `make take-probe`, outside the top-level bench, which must not reach inside the
// design. It counts the cycles in which a take or the end of a walk decides right after an update that the
// review parts of the bench aim at, since the ports cannot show most of them.
module take_probe #(
  parameter int SOURCES = 32
) (
  input logic               clk,
  input logic               rst_n,
  input logic               do_second,
  input logic               do_allocate,
  input logic               do_evict,
  input logic               ingest_fire,
  input logic               ingest_valid,
  input logic               record_drop,
  input logic [SOURCES-1:0] ingest_select,
  input logic [SOURCES-1:0] walk_select,
  input logic [SOURCES-1:0] victim_select,
  input logic [SOURCES-1:0] owner_hits,
  input logic [SOURCES-1:0] start_select,
  input logic               take_fire,
  input logic               end_fire,
  input logic               take_valid,
  input logic               walk_active,
  input logic               walk_turn,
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

  // Updates of the cycle before
  logic       second_before;
  logic       allocate_before;
  logic       evict_before;
  logic       self_evict_before;
  logic       owner_before;
  logic       drop_before;
  logic       query_before;
  logic       patch_before;
  logic       single_before;
  logic       active_before;
  logic       asking_before;
  logic [7:0] patch_segment_before;
  logic [8:0] count_before;

  longint count [CASES];
  string  label [CASES];
  int     since_end = 1000;
  int     since_take = 1000;
  int     waiting = 0;
  int     longest_wait = 0;

  wire walk_ingest = |(ingest_select & walk_select);
  wire walk_victim = |(victim_select & walk_select);
  wire asking = take_valid && walk_active && walk_turn;

  initial begin
    label = '{"second record of a one-segment walk chain", "allocation behind a one-segment walk chain",
              "allocation behind a longer walk chain", "allocation of the walk source in the take cycle",
              "eviction of the walk head by another source", "self eviction of a one-segment walk chain",
              "another source joins the age list behind the walk head", "patch write to a neighbour of the take",
              "query in the context read", "start within 20 cycles of an end", "eviction in the start turn",
              "core reset near a take", "eviction that ends the walk count", "drop of the walk source before its end"};
    for (int i = 0; i < CASES; i++) count[i] = 0;
  end

  // Count each case in the cycle of the take or end
  always @(posedge clk) begin
    if (!rst_n) begin
      if (active_before && (asking_before || since_take <= 2)) count[11]++;
      active_before <= 1'b0;
      asking_before <= 1'b0;
    end else begin
      if (take_fire && second_before && single_before) count[0]++;
      if (take_fire && allocate_before && single_before) count[1]++;
      if (take_fire && allocate_before && !single_before) count[2]++;
      if (asking && !walk_end && prefetch_ready && patch_room && ingest_valid && do_allocate && walk_ingest) count[3]++;
      if (asking && evict_before) count[4]++;
      if ((take_fire || end_fire) && self_evict_before && single_before) count[5]++;
      if (asking && owner_before) count[6]++;
      if (asking && patch_before && (patch_segment_before == take_previous_age || patch_segment_before == take_next_age))
        count[7]++;
      if ((take_fire || end_fire) && query_before) count[8]++;
      if (start_turn && since_end <= 20) count[9]++;
      if (start_turn && do_evict && |(victim_select & start_select)) count[10]++;
      if (end_fire && evict_before && count_before == 9'd1) count[12]++;
      if (end_fire && drop_before) count[13]++;
      if (take_valid && walk_active && !(take_fire || end_fire)) begin
        waiting++;
        if (waiting > longest_wait) longest_wait = waiting;
      end else begin
        waiting = 0;
      end
      since_end = end_fire ? 0 : since_end + 1;
      since_take = take_fire ? 0 : since_take + 1;

      second_before <= do_second && walk_ingest && walk_active;
      allocate_before <= do_allocate && walk_ingest && walk_active;
      evict_before <= do_evict && walk_victim && !walk_ingest && walk_active;
      self_evict_before <= do_evict && walk_victim && walk_ingest && walk_active;
      owner_before <= do_allocate && |(owner_hits & walk_select) && !walk_ingest && walk_active;
      drop_before <= ingest_fire && record_drop && walk_ingest && walk_active;
      query_before <= query_turn;
      patch_before <= link_take_grant && link_request_write;
      patch_segment_before <= link_address;
      single_before <= walk_single;
      count_before <= walk_count;
      active_before <= walk_active;
      asking_before <= take_valid;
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

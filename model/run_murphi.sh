#!/usr/bin/env bash
# Murphi model checks
set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD:-$model_dir/../build/model}
# The progress run's liveness pass alone takes about 6 minutes.
time_limit=900
threads=${MODEL_THREADS:-4}
only=${1:-}
mkdir -p "$build_dir"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur)"
    exit 1
  fi
done

failures=0

# Build and run one configuration. Arguments: run name, model, expected
# result ("pass" or a piece of the error message), then sed edits.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  case $name in
    $only*) ;;
    *) return ;;
  esac
  local source=$build_dir/$name.m
  local log=$build_dir/$name.log
  cp "$model_dir/$model.m" "$source"
  for edit in "$@"; do
    sed -i "$edit" "$source"
  done

  echo "== $name"
  if ! rumur --threads "$threads" --pack-state off --deadlock-detection stuck \
       "$source" --output "$build_dir/$name.c" > "$build_dir/$name.rumur.log" 2>&1; then
    echo "FAIL: rumur could not translate $name"
    cat "$build_dir/$name.rumur.log"
    failures=$((failures + 1))
    return
  fi
  if ! cc -std=gnu11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread \
       > "$build_dir/$name.cc.log" 2>&1; then
    echo "FAIL: cc could not compile $name"
    tail -20 "$build_dir/$name.cc.log"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS status=0
  timeout "$time_limit" "$build_dir/$name" > "$log" 2>&1 || status=$?
  local elapsed=$((SECONDS - start))
  local explored
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$log" | tail -1 | sed 's/^[[:space:]]*//' || true)

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name ran past $time_limit s"
    failures=$((failures + 1))
    return
  fi
  if [ -z "$explored" ]; then
    echo "FAIL: $name stopped without a summary (exit $status)"
    tail -5 "$log"
    failures=$((failures + 1))
    return
  fi

  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "pass: $explored ($elapsed s)"
    else
      echo "FAIL: $name found an error: $explored ($elapsed s)"
      grep -A2 -E 'error trace for the error|violated|not hit' "$log" | head -8 || true
      failures=$((failures + 1))
    fi
  else
    if grep -q -- "$expect" "$log"; then
      echo "fails as expected, \"$expect\": $explored ($elapsed s)"
    else
      echo "FAIL: $name did not fail with \"$expect\": $explored ($elapsed s)"
      grep -A2 -E 'error trace for the error|violated' "$log" | head -8 || true
      failures=$((failures + 1))
    fi
  fi
}

drop_liveness='s/^liveness .*//'

# lane and deskew protocol: safety at 8 words of skew, progress and frame
# losses at 6
check lane_deskew lane_deskew pass "$drop_liveness"
check lane_deskew_progress lane_deskew pass 's/SKEW : 8;/SKEW : 6;/'

# allocator and readout pipeline, and once with a fifth segment so that both
# age-list neighbours of a take can need memory patches. At four segments a
# patch is always written before the next two-cycle take, so two takes that
# patch one segment are reached, and a patch write in a take cycle is caught,
# only at five.
check allocator allocator pass 's/cover "two takes patch one segment" true;//'
check allocator_five allocator pass 's/SEGMENTS : 4;/SEGMENTS : 5;/'

# status queries that take the context read during a walk, at four segments
check allocator_query allocator pass 's/QUERY_TURNS : false;/QUERY_TURNS : true;/' \
  's/cover "two takes patch one segment" true;//'

# lane and deskew protocol as first written, and each fault
check lane_lock_kept lane_deskew "healthy buffer overflowed" \
  's/LOCK_CLEARED_BY_RESET : true/LOCK_CLEARED_BY_RESET : false/' "$drop_liveness"
check lane_stalled lane_deskew "healthy buffer overflowed" \
  's/STALLED_LANE_IS_UP : true/STALLED_LANE_IS_UP : false/' "$drop_liveness"
check lane_gray_reset lane_deskew "reset buffer holds nothing" \
  's/GRAY_RESET_ASYNC : true/GRAY_RESET_ASYNC : false/' "$drop_liveness"
check lane_publish_jump lane_deskew "moved more than one entry" \
  's/PUBLISH_BY_STEPS : true/PUBLISH_BY_STEPS : false/' "$drop_liveness"
check lane_no_compare lane_deskew "quarters of different frames" \
  's/COMPARE_SEQUENCES : true/COMPARE_SEQUENCES : false/' "$drop_liveness"
check lane_no_discard lane_deskew "healthy buffer overflowed" \
  's/DISCARD_ON_LANE_DOWN : true/DISCARD_ON_LANE_DOWN : false/' "$drop_liveness"
check lane_repeat lane_deskew "out of sequence order" \
  's/STREAM_NEVER_REPEATS : true/STREAM_NEVER_REPEATS : false/' "$drop_liveness"

# release, lock and bad-frame rules before the mends. With skipped frames
# marked, one fault never leaves a hunting lane without room at a marker, so
# the hunt rule's run allows two faults: a lock loss on a lane that relocks
# holding its older frames, and a second one once that buffer is full.
check lane_release_cut lane_deskew "release ended early with no buffer cleared" \
  's/RELEASE_ENDS_ON_CLEAR : true/RELEASE_ENDS_ON_CLEAR : false/' "$drop_liveness"
check lane_hunt_skips lane_deskew "hunting lane passed a clean frame without locking" \
  's/HUNT_CHECKS_REFUSED_FRAME : true/HUNT_CHECKS_REFUSED_FRAME : false/' \
  's/FAULTS : 1;/FAULTS : 2;/' 's/SKEW : 8;/SKEW : 6;/' "$drop_liveness"
check lane_bad_frame_rewound lane_deskew "second frame lost after one CRC error" \
  's/BAD_FRAME_HEADER : true/BAD_FRAME_HEADER : false/' 's/SKEW : 8;/SKEW : 6;/' \
  "$drop_liveness"
check lane_bad_frame_released lane_deskew "release started on a marked frame" \
  's/BAD_FRAME_DROPPED_EVERYWHERE : true/BAD_FRAME_DROPPED_EVERYWHERE : false/' "$drop_liveness"

# Without the skipped-frame mark (SKIPPED_FRAME_MARK false) no property fails
# at 6 or 8 words of skew, and only the mark's own covers go unhit, so that
# switch has no run here.

# allocator as first written, and each fault of the design review
check allocator_memory_read allocator "cached words match the lists" \
  's/READ_NEWEST_COPY : true/READ_NEWEST_COPY : false/' "$drop_liveness"
check allocator_held_word allocator "take word names the wrong next segment in chain" \
  's/HELD_WORDS_KEPT_CURRENT : true/HELD_WORDS_KEPT_CURRENT : false/' "$drop_liveness"
check allocator_late_patch allocator "cached words match the lists" \
  's/PATCH_CACHED_AT_TAKE : true/PATCH_CACHED_AT_TAKE : false/' "$drop_liveness"
check allocator_head_word allocator "class head word that was not loaded" \
  's/EVICTION_WAITS_FOR_HEAD_WORD : true/EVICTION_WAITS_FOR_HEAD_WORD : false/' "$drop_liveness"
check allocator_patch_reused allocator "memory words match the lists" \
  's/PATCH_DROPPED_ON_EVICTION : true/PATCH_DROPPED_ON_EVICTION : false/' "$drop_liveness"
check allocator_r1 allocator "cached words match the lists" \
  's/TAKE_UNLINKS_AGE : true/TAKE_UNLINKS_AGE : false/' "$drop_liveness"
check allocator_r2 allocator "holds no record" \
  's/TAKE_BEFORE_READ : true/TAKE_BEFORE_READ : false/' "$drop_liveness"
check allocator_r3 allocator "exactly one" \
  's/TAKE_CLOSES_TAIL : true/TAKE_CLOSES_TAIL : false/' "$drop_liveness"
check allocator_r4 allocator "stored after the command" \
  's/WALK_COUNTS_EVICTIONS : true/WALK_COUNTS_EVICTIONS : false/' "$drop_liveness"

# age-list patch entries, class rule and end of readout
check allocator_patch_unmerged allocator "cached words match the lists" \
  's/PATCH_MERGED_INTO_READS : true/PATCH_MERGED_INTO_READS : false/' "$drop_liveness"
check allocator_patch_write_in_take allocator "memory words match the lists" \
  's/PATCH_WRITE_WAITS_FOR_TAKE : true/PATCH_WRITE_WAITS_FOR_TAKE : false/' 's/SEGMENTS : 4;/SEGMENTS : 5;/' \
  "$drop_liveness"
check allocator_record_class allocator "age list of its chain's class" \
  's/CHAIN_CLASS_GOVERNS : true/CHAIN_CLASS_GOVERNS : false/' "$drop_liveness"
check allocator_self_eviction allocator "context registers match the chains" \
  's/SELF_EVICTION_IN_ONE_UPDATE : true/SELF_EVICTION_IN_ONE_UPDATE : false/' "$drop_liveness"
check allocator_end_gap allocator "evicted records not reported" \
  's/END_REPORTS_EVICTIONS : true/END_REPORTS_EVICTIONS : false/' "$drop_liveness"

# two-cycle take: a copy used after a write to its context, and a take that
# keeps losing its turn to the ingest
check allocator_copy_unchecked allocator "take used a stale copy of the walk context" \
  's/COPY_STALE_ON_WRITE : true/COPY_STALE_ON_WRITE : false/' "$drop_liveness"
check allocator_copy_neighbour allocator "take used a stale copy of the walk context" \
  's/COPY_STALE_ON_NEIGHBOUR_APPEND : true/COPY_STALE_ON_NEIGHBOUR_APPEND : false/' "$drop_liveness"
check allocator_stale_wait allocator "take waited a second cycle for a stale copy" \
  's/TAKE_FIRST_AFTER_STALE_COPY : true/TAKE_FIRST_AFTER_STALE_COPY : false/' "$drop_liveness"

# A patch write that yields to a take waiting for a patch entry deadlocked the
# one-cycle take. The two-cycle take leaves the port time to write both patches
# before the next take, so that switch no longer fails at four or five
# segments and has no run here.

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures model runs"
  exit 1
fi
echo "all model runs as expected"

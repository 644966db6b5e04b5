#!/bin/sh
# Build and check the Murphi models, then check that each known-wrong rule fails
set -u

source_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${1:-build/model}
threads=${2:-4}
time_limit=300

if ! command -v rumur > /dev/null; then
  echo "model: rumur not found (Debian package rumur)" >&2
  exit 1
fi
mkdir -p "$build_dir"
summary="$build_dir/summary.txt"
: > "$summary"
failures=0

# Copy a model with a sed edit applied, and make sure the edit took.
variant() {
  model=$1
  name=$2
  edit=$3
  sed "$edit" "$source_dir/$model.m" > "$build_dir/$name.m"
  if cmp -s "$source_dir/$model.m" "$build_dir/$name.m"; then
    echo "$name: the edit did not change $model.m" | tee -a "$summary"
    failures=$((failures + 1))
    return 1
  fi
}

# Generate, compile and run one model. The expectation is either "pass" or
# a piece of the error message that the run must stop on.
check() {
  name=$1
  source=$2
  expect=$3
  log="$build_dir/$name.log"
  if ! rumur --quiet --threads "$threads" --pack-state off --output "$build_dir/$name.c" "$source"; then
    echo "$name: generation failed" | tee -a "$summary"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread; then
    echo "$name: compile failed" | tee -a "$summary"
    failures=$((failures + 1))
    return
  fi
  start=$(date +%s)
  timeout "$time_limit" "$build_dir/$name" > "$log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, [0-9][0-9]* rules fired.*/\1/p' "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    result="FAIL, ran past $time_limit s"
  elif [ -z "$states" ]; then
    result="FAIL, no result in $log"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      result="pass"
    else
      reason=$(grep -m 1 -E 'Assertion failed|" failed|" violated|undefined value|out-of-range|^[[:space:]]*deadlock' "$log")
      result="FAIL, $(echo "$reason" | sed 's/^[[:space:]]*//')"
    fi
  else
    if [ "$status" -ne 0 ] && grep -qF "$expect" "$log"; then
      result="fails as expected ($expect)"
    else
      result="FAIL, expected \"$expect\""
    fi
  fi
  case $result in
    FAIL*) failures=$((failures + 1)) ;;
  esac
  echo "$name: $result, ${states:-?} states, $seconds s" | tee -a "$summary"
}

check message "$source_dir/message.m" pass
check pick_pipeline "$source_dir/pick_pipeline.m" pass

# Known-wrong rules and settings, each of which must give a counterexample
variant message message_stale_match \
    's/^  STALE_MATCH: false;/  STALE_MATCH: true;/' \
  && check message_stale_match "$build_dir/message_stale_match.m" \
       "read returned other data than the last write before it"
variant message message_drain_holds_reads \
    's/^  DRAIN_HOLDS_READS: false;/  DRAIN_HOLDS_READS: true;/' \
  && check message_drain_holds_reads "$build_dir/message_drain_holds_reads.m" \
       'liveness property "every request is answered" violated'
variant pick_pipeline pick_pipeline_stale_match \
    's/^  STALE_MATCH: false;/  STALE_MATCH: true;/' \
  && check pick_pipeline_stale_match "$build_dir/pick_pipeline_stale_match.m" \
       "an entry waits only for a queued entry of its line in the other queue"

# The stranded read above is found first, so drop its invariant to reach the
# lost write as well.
variant pick_pipeline pick_pipeline_stale_match_data \
    's/^  STALE_MATCH: false;/  STALE_MATCH: true;/; s/^invariant "an entry waits only for a queued entry.*$/& true |/' \
  && check pick_pipeline_stale_match_data "$build_dir/pick_pipeline_stale_match_data.m" \
       "read returned other data than the last write before it"

# A limit of 40 lets the counterexample show a real stream of row hits
# rather than a wait just past the bound.
variant pick_pipeline pick_pipeline_urgent_non_urgent_only \
    's/^  URGENT_BLOCKS_NON_URGENT_ONLY: false;/  URGENT_BLOCKS_NON_URGENT_ONLY: true;/; s/^  URGENT_WAIT_LIMIT: 17;/  URGENT_WAIT_LIMIT: 40;/' \
  && check pick_pipeline_urgent_non_urgent_only "$build_dir/pick_pipeline_urgent_non_urgent_only.m" \
       "urgent entry starved"
variant pick_pipeline pick_pipeline_short_recovery \
    's/^  RESET_RECOVERY: T_RFC;/  RESET_RECOVERY: 1;/' \
  && check pick_pipeline_short_recovery "$build_dir/pick_pipeline_short_recovery.m" \
       "illegal command:"
variant pick_pipeline pick_pipeline_one_pick_mask \
    's/touches_bank(last, b) | touches_bank(before_last, b) then/touches_bank(last, b) then/' \
  && check pick_pipeline_one_pick_mask "$build_dir/pick_pipeline_one_pick_mask.m" \
       "illegal command:"
variant pick_pipeline pick_pipeline_tight_wait_limit \
    's/^  URGENT_WAIT_LIMIT: 17;/  URGENT_WAIT_LIMIT: 16;/' \
  && check pick_pipeline_tight_wait_limit "$build_dir/pick_pipeline_tight_wait_limit.m" \
       "urgent entry starved"

if [ "$failures" -ne 0 ]; then
  echo "model: $failures check(s) failed, see $build_dir" >&2
  exit 1
fi
echo "model: all checks as expected, see $summary"

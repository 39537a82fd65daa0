#!/bin/bash
# Planted faults in copies of the merge RTL; the testbench must fail on each
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${1:-$ROOT/build/merge/mutants}
PIPE=rtl/merge/rme_merge_pipeline.v
STORE=rtl/bandstore/rme_band_store.v

mutants=(
  "no forward from write stage@$PIPE@s1_from_s2 <= s1_valid \&\& (s1_addr == s0_addr);@s1_from_s2 <= 1'b0;"
  "no forward from last write@$PIPE@s1_from_s3 <= s2_valid \&\& (s2_addr == s0_addr);@s1_from_s3 <= 1'b0;"
  "overprint merged as knockout@$PIPE@if (s1_mode)@if (1'b0)"
  "run joined across modes@$PIPE@(merge_mode == pending_mode)@1'b1"
  "run joined across words@$PIPE@pending_same_word <= spans || !offset\[3\];@pending_same_word <= 1'b1;"
  "merge data on both buffers@$PIPE@(s1_valid \&\& target) ? merged : 32'd0@merged"
  "hand-over before last write@$PIPE@if (s2_end) begin@if (s1_end) begin"
  "buffers owned by the merge unit after reset@$PIPE@handed   <= 2'b11;@handed   <= 2'b00;"
  "overflow word dropped@$PIPE@next_overflow_valid = spans;@next_overflow_valid = 1'b0;"
  "group of level 0 pixels dropped, as a clear@$PIPE@= {15'd0, merge_mask} << offset;@= {15'd0, merge_mask \& {8{|merge_pixels}}} << offset;"
  "sequencer reads other buffer@$STORE@seq_rd_select\[n\] = seq_rd_en \&\& (seq_rd_buffer == n\[3\])@seq_rd_select[n] = seq_rd_en \&\& (seq_rd_buffer != n[3])"
)

caught=0
index=0
for entry in "${mutants[@]}"; do
  IFS='@' read -r name file from to <<< "$entry"
  index=$((index + 1))
  dir=$WORK/$index
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$ROOT/rtl" "$ROOT/fpga" "$ROOT/tb" "$ROOT/model" "$dir/"
  sed -i "s#$from#$to#" "$dir/$file"
  if cmp -s "$ROOT/$file" "$dir/$file"; then
    echo "mutant $index ($name): pattern not found, FAIL"
    continue
  fi
  if ! make -s -C "$dir/tb/merge" ROOT="$dir" BUILD="$dir/build" "$dir/build/obj/Vtb_merge_harness" > "$dir/make.log" 2>&1; then
    mkdir -p "$dir/build"
    if ! make -s -C "$dir/tb/merge" ROOT="$dir" BUILD="$dir/build" "$dir/build/obj/Vtb_merge_harness" > "$dir/make.log" 2>&1; then
      echo "mutant $index ($name): does not build, FAIL"
      continue
    fi
  fi
  timeout 120 "$dir/build/obj/Vtb_merge_harness" +seed=1 +verilator+rand+reset+2 +verilator+seed+1 > "$dir/run.log" 2>&1
  result=$(grep -E "^(PASS|FAIL)" "$dir/run.log" | head -1)
  if [[ "$result" == FAIL* ]]; then
    echo "mutant $index ($name): caught: $result"
    caught=$((caught + 1))
  else
    echo "mutant $index ($name): NOT caught: ${result:-no result}"
  fi
done

echo "$caught of $index planted faults caught"
if [ "$caught" -eq "$index" ]; then
  echo "PASS merge mutants"
else
  echo "FAIL merge mutants: $((index - caught)) not caught"
  exit 1
fi

#!/usr/bin/env bash
# the landing checks: each step runs, and the last line counts them
set -u
cd "$(dirname "$0")/.."
rm -rf build/check
mkdir -p build/check

# Each step leaves its PASS or FAIL line in build/check/NAME.result, because
# steps in background shells can't update the counts.
step() {
    local name=$1
    shift
    local log=build/check/$name.log
    local start=$SECONDS
    local result
    if "$@" >"$log" 2>&1; then
        result="PASS $name ($((SECONDS - start)) s)"
    else
        result="FAIL $name ($((SECONDS - start)) s), last lines of $log:
$(tail -n 15 "$log" | sed 's/^/    /')"
    fi
    echo "$result" >"build/check/$name.result"
    echo "$result"
}

# a signoff verdict other than FAIL or ERROR counts as a pass
verdict() {
    local log=$1
    shift
    "$@" >"$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && ! tail -n 1 "$log" | grep -q 'SIGNOFF \(FAIL\|ERROR\)'
}

# Twelve threads at most. The top's function checks take 4 beside the slice
# flow's 8, and once the slice is placed its 8 go to two lines of 4. The top
# synthesis counts as one, since it runs on about one core although the top
# flow pins OpenROAD at 10 threads.

# top function checks, the longest step
(
    step function_smm_top verdict build/check/function_smm_top.out \
        signoff run signoff/smm_top.toml -j 4 --only lock,design,bench,coverage,mutants \
        --out build/check/function_smm_top
    step four_state python3 tests/four_state/run.py
    step lanes python3 tests/lanes/run.py
) &

# slice flow through placement, 8 threads
step place_slice make -C flow/slice place

# top synthesis on views of the placed slice
(
    step synth_top make -C flow/top synth

    # Sign-off reads the slice's Liberty from build/slice/views, which the
    # slice flow writes only once routed. Without it the early run leaves
    # the slices' paths unjudged, so it gets the placed slice's views that
    # top synthesis read.
    if [ ! -f build/slice/views/smm_slice_slow.lib ] && [ -f build/top/slice_views/smm_slice_slow.lib ]; then
        mkdir -p build/slice/views
        cp build/top/slice_views/smm_slice.lef build/top/slice_views/smm_slice_*.lib \
            build/top/slice_views/smm_slice_*_latency.tsv build/slice/views/
    fi
    step early_top verdict build/check/early_top.out \
        signoff run signoff/smm_top.toml -j 4 --early build/top/1_synth.v --out build/check/early_top
) &

# placed slice and slice function checks
step floorplan_slice python3 flow/check_floorplan.py build/slice
step early_slice verdict build/check/early_slice.out \
    signoff run signoff/smm_slice.toml -j 4 --early build/slice/place.odb --out build/check/early_slice
step function_smm_slice verdict build/check/function_smm_slice.out \
    signoff run signoff/smm_slice.toml -j 4 --only lock,design,bench,coverage,mutants \
    --out build/check/function_smm_slice

wait

# a step that left no result line did not run, and counts as failed
passed=0
failed=0
missed=()
for name in function_smm_slice function_smm_top four_state lanes place_slice floorplan_slice early_slice \
    synth_top early_top; do
    if grep -qs '^PASS' "build/check/$name.result"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        missed+=("$name")
    fi
done

echo
echo "wall time $SECONDS s"
if [ ${#missed[@]} -gt 0 ]; then
    echo "missed: ${missed[*]}"
fi
echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Steps of the continuous-integration run, each logged under build/ci/.
# The function checks and the layout steps run side by side, and every step
# runs even when an earlier one failed. The last line counts them.
set -u
log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" > "$log_dir/$name.result"
    else
        echo "FAIL $name ($((SECONDS - start)) s)" > "$log_dir/$name.result"
    fi
    cat "$log_dir/$name.result"
}

# Function: lock, design, bench, coverage and mutants of both levels, the
# unit benches and the paired-stream run with its 16 draws
function_lane() {
    step bench_top signoff run signoff/colfax_tbu.toml --only lock,design,bench,coverage,mutants
    step bench_slice signoff run signoff/tbu_slice.toml --only lock,design,bench,coverage,mutants
    step units make units
    step bench_paired make bench-one TEST=paired
    step units_eco_rows make unit-eco-rows
}

# Synthesis, the slice's layout through placement, the constraints of every
# level before routing, and the metal-gap check on its bad and good layouts
layout_lane() {
    step own_bad_metal_gaps make own-bad-metal_gaps
    step synth_slice make synth-slice
    step synth_top make synth-top
    step place_slice make place-slice
    step check_floorplan make check-floorplan check-floorplan-bad
    step equiv_slice make equiv-slice-placed
    step early_slice make early-slice
    step early_top make early-top
}

# The 1000 MHz grade: the locked bench at its period on both levels, and the
# slice's constraints and taps before routing
grade_lane() {
    step bench_top_1000 signoff run signoff/colfax_tbu_1000.toml --only lock,design,bench --out build/ci/signoff_top_1000
    step bench_slice_1000 signoff run signoff/tbu_slice_1000.toml --only lock,design,bench --out build/ci/signoff_slice_1000
    step synth_slice_1000 make synth-slice GRADE=1000
    step early_slice_1000 make early-slice GRADE=1000
}

# GPU derivative: lock, design and bench of both levels with twelve trackers,
# the paired-stream run with its 16 draws, and the slice's constraints and
# taps before routing
gpu_lane() {
    step bench_slice_gpu signoff run signoff/tbu_slice_gpu.toml --only lock,design,bench --out build/ci/signoff_slice_gpu
    step bench_top_gpu signoff run signoff/colfax_tbu_gpu.toml --only lock,design,bench --out build/ci/signoff_top_gpu
    step bench_paired_gpu make gpu-bench GPU_RUNS=paired
    step early_slice_gpu make early-slice GRADE=gpu
}

# The derived copy of the sources, which later steps of several lanes read,
# is made once before the lanes start
step gpu_src make gpu-src

function_lane &
function_pid=$!
gpu_lane &
gpu_pid=$!
grade_lane &
grade_pid=$!
layout_lane
wait "$function_pid" "$grade_pid" "$gpu_pid"

passed=0
failed=0
for result in "$log_dir"/*.result; do
    if grep -q '^PASS' "$result"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        name=$(basename "$result" .result)
        echo "--- $name"
        tail -25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Steps of the continuous-integration run, each logged under build/ci/.
# Every step runs even when an earlier one failed, and the last line counts them.
set -u
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# Function: lock, design and bench of both levels, mutants at the top
step bench_top signoff run signoff/colfax_tbu.toml --only lock,design,bench,mutants
step bench_slice signoff run signoff/tbu_slice.toml --only lock,design,bench

# Synthesis and the slice's layout through global placement
step synth_slice make synth-slice
step synth_top make synth-top
step place_slice make place-slice
step check_floorplan make check-floorplan
step equiv_slice make equiv-slice-placed

# Constraints of every level before routing
step early_slice make early-slice
step early_top make early-top

echo "ci: ${failed_steps[*]:-no step} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

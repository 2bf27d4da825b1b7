#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci.sh: landing checks, one line each, with a closing count
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

ci_dir=build/ci
mkdir -p "$ci_dir"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=$ci_dir/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# Testbench, coverage and mutants on the RTL
step function signoff run signoff/gcr_packer.toml --only lock,design,bench,coverage,mutants \
    --out "$ci_dir/signoff_function" -j 8

# The same on the patched copy of the LAST_ERROR ECO
step eco_source make eco-source
step function_last_error signoff run signoff/gcr_packer_last_error.toml \
    --only lock,design,bench,coverage,mutants --out "$ci_dir/signoff_function_last_error" -j 8

# The same on the patched copy of the drain priority ECO
step eco_source_drain make LEVEL=drain eco-source
step function_drain signoff run signoff/gcr_packer_drain.toml \
    --only lock,design,bench,coverage,mutants --out "$ci_dir/signoff_function_drain" -j 8

# Synthesis and layout through global placement and scan stitching, with
# the flow's own checks
step flow make place build/layout/8_1_stitch.odb

# Placed and stitched netlist against the RTL
step equivalence make equiv EQUIV_NETLIST=build/layout/8_1_stitch.v EQUIV_DIR=build/ci/equiv

# Constraints and taps on the placed layout
step early signoff run signoff/gcr_packer.toml --early build/layout/8_1_stitch.def \
    --out "$ci_dir/signoff_early" -j 8

# Floorplan and scan targets, and the check's own failure tests
step floorplan make check-floorplan test-check-floorplan

echo "ci: $passed passed, $failed failed"
if ((failed)); then
    echo "failed: ${failures[*]}"
    exit 1
fi

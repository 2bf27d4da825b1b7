#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci.sh: landing checks, one line each, with a closing count
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

ci_dir=build/ci
mkdir -p "$ci_dir"
rm -f "$ci_dir"/*.status
passed=0
failed=0
failures=()

report() {
    local name=$1 status=$2 seconds=$3
    local log=$ci_dir/$name.log
    if ((status == 0)); then
        passed=$((passed + 1))
        echo "PASS  $name ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($seconds s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

step() {
    local name=$1
    shift
    local start=$SECONDS status=0
    "$@" > "$ci_dir/$name.log" 2>&1 || status=$?
    report "$name" "$status" $((SECONDS - start))
}

# A background step leaves its exit code and run time beside its log.
background() {
    local name=$1
    shift
    (
        start=$SECONDS
        status=0
        "$@" > "$ci_dir/$name.log" 2>&1 || status=$?
        echo "$status $((SECONDS - start))" > "$ci_dir/$name.status"
    ) &
}

collect() {
    local name
    for name in "$@"; do
        if [[ -f $ci_dir/$name.status ]]; then
            read -r status seconds < "$ci_dir/$name.status"
            report "$name" "$status" "$seconds"
        else
            echo "missing status" >> "$ci_dir/$name.log"
            report "$name" 1 0
        fi
    done
}

function_run() {
    signoff run "$1" --only lock,design,bench,coverage,mutants --out "$2" -j 3
}

# ------------------------------------------------------------------------------
# Patched copies of the ECO levels, of releases 1.4 to 1.8.1
# ------------------------------------------------------------------------------
step eco_source make eco-source
step eco_source_drain make LEVEL=drain eco-source
step eco_source_recovery make LEVEL=recovery eco-source
step eco_source_1200mhz make LEVEL=1200mhz eco-source
step eco_source_compact make LEVEL=compact eco-source
step eco_source_error_clear make LEVEL=error_clear eco-source
step eco_source_wide_sram make LEVEL=wide_sram eco-source
step eco_source_clear_guard make LEVEL=clear_guard eco-source
step eco_source_wide_guard make LEVEL=wide_guard eco-source

# ------------------------------------------------------------------------------
# Testbench, coverage and mutants on every configuration, in the background
# ------------------------------------------------------------------------------
background function function_run signoff/gcr_packer.toml "$ci_dir/signoff_function"
background function_last_error function_run signoff/gcr_packer_last_error.toml \
    "$ci_dir/signoff_function_last_error"
background function_drain function_run signoff/gcr_packer_drain.toml "$ci_dir/signoff_function_drain"
background function_recovery function_run signoff/gcr_packer_recovery.toml "$ci_dir/signoff_function_recovery"
background function_1200mhz function_run signoff/gcr_packer_1200mhz.toml "$ci_dir/signoff_function_1200mhz"
background function_error_clear function_run signoff/gcr_packer_error_clear.toml \
    "$ci_dir/signoff_function_error_clear"
background function_wide_sram function_run signoff/gcr_packer_wide_sram.toml \
    "$ci_dir/signoff_function_wide_sram"
background function_clear_guard function_run signoff/gcr_packer_clear_guard.toml \
    "$ci_dir/signoff_function_clear_guard"
background function_wide_guard function_run signoff/gcr_packer_wide_guard.toml \
    "$ci_dir/signoff_function_wide_guard"

# ------------------------------------------------------------------------------
# Release 1.0: flow through global placement and stitching, equivalence,
# constraints and taps, and the floorplan targets
# ------------------------------------------------------------------------------
# The constraint and tap runs (--early) go to the background once their
# level is placed, beside the function runs.
step flow make place build/layout/8_1_stitch.odb
step equivalence make equiv EQUIV_NETLIST=build/layout/8_1_stitch.v EQUIV_DIR=build/ci/equiv
background early signoff run signoff/gcr_packer.toml --early build/layout/8_1_stitch.def \
    --out "$ci_dir/signoff_early" -j 2
step floorplan make check-floorplan test-check-floorplan

# ------------------------------------------------------------------------------
# Release 1.4: the same on its own synthesis and layout
# ------------------------------------------------------------------------------
step flow_recovery make LEVEL=recovery place build/recovery/layout/8_1_stitch.odb
step equivalence_recovery make LEVEL=recovery equiv EQUIV_NETLIST=build/recovery/layout/8_1_stitch.v \
    EQUIV_DIR=build/ci/equiv_recovery
background early_recovery signoff run signoff/gcr_packer_recovery.toml --early build/recovery/layout/8_1_stitch.def \
    --out "$ci_dir/signoff_early_recovery" -j 2
step floorplan_recovery make LEVEL=recovery check-floorplan

# ------------------------------------------------------------------------------
# Release 1.5, the 1.2 GHz grade: the same on its own synthesis and layout
# ------------------------------------------------------------------------------
step flow_1200mhz make LEVEL=1200mhz place build/1200mhz/layout/8_1_stitch.odb
step equivalence_1200mhz make LEVEL=1200mhz equiv EQUIV_NETLIST=build/1200mhz/layout/8_1_stitch.v \
    EQUIV_DIR=build/ci/equiv_1200mhz
background early_1200mhz signoff run signoff/gcr_packer_1200mhz.toml --early build/1200mhz/layout/8_1_stitch.def \
    --out "$ci_dir/signoff_early_1200mhz" -j 2
step floorplan_1200mhz make LEVEL=1200mhz check-floorplan

# ------------------------------------------------------------------------------
# Release 1.6, the compact outline: its spare cells, placement and stitching
# ------------------------------------------------------------------------------
step flow_compact make LEVEL=compact place build/compact/layout/8_1_stitch.odb
step equivalence_compact make LEVEL=compact equiv EQUIV_NETLIST=build/compact/layout/8_1_stitch.v \
    EQUIV_DIR=build/ci/equiv_compact
background early_compact signoff run signoff/gcr_packer_compact.toml --early build/compact/layout/8_1_stitch.def \
    --out "$ci_dir/signoff_early_compact" -j 2
step floorplan_compact make LEVEL=compact check-floorplan

# ------------------------------------------------------------------------------
# Release 1.8, the 256x128 macro derivative: its synthesis, placement and
# stitching with equivalence, the floorplan targets and its pairs testbench
# ------------------------------------------------------------------------------
step flow_wide_sram make LEVEL=wide_sram place build/wide_sram/layout/8_1_stitch.odb
step equivalence_wide_sram make LEVEL=wide_sram equiv EQUIV_NETLIST=build/wide_sram/layout/8_1_stitch.v \
    EQUIV_DIR=build/ci/equiv_wide_sram
background early_wide_sram signoff run signoff/gcr_packer_wide_sram.toml --early build/wide_sram/layout/8_1_stitch.def \
    --out "$ci_dir/signoff_early_wide_sram" -j 2
step floorplan_wide_sram make LEVEL=wide_sram check-floorplan
step pairs_wide_sram make LEVEL=wide_sram pairs-bench

# ------------------------------------------------------------------------------
# Release 1.7, the metal-only ECO: its own synthesis, its equivalence with the
# patched RTL and its constraints
# ------------------------------------------------------------------------------
step synth_error_clear make LEVEL=error_clear eco-synth
step equivalence_error_clear make LEVEL=error_clear equiv EQUIV_NETLIST=build/error_clear/synth/gcr_packer.v \
    EQUIV_DIR=build/ci/equiv_error_clear
background early_error_clear signoff run signoff/gcr_packer_error_clear.toml --early build/error_clear/synth/gcr_packer.v \
    --out "$ci_dir/signoff_early_error_clear" -j 2

# ------------------------------------------------------------------------------
# Releases 1.7.1 and 1.8.1, the guarded clear in metal alone: their own
# syntheses, their equivalence with the patched RTL and their constraints
# ------------------------------------------------------------------------------
step synth_clear_guard make LEVEL=clear_guard eco-synth
step equivalence_clear_guard make LEVEL=clear_guard equiv EQUIV_NETLIST=build/clear_guard/synth/gcr_packer.v \
    EQUIV_DIR=build/ci/equiv_clear_guard
background early_clear_guard signoff run signoff/gcr_packer_clear_guard.toml --early build/clear_guard/synth/gcr_packer.v \
    --out "$ci_dir/signoff_early_clear_guard" -j 2
step synth_wide_guard make LEVEL=wide_guard eco-synth
step equivalence_wide_guard make LEVEL=wide_guard equiv EQUIV_NETLIST=build/wide_guard/synth/gcr_packer.v \
    EQUIV_DIR=build/ci/equiv_wide_guard
background early_wide_guard signoff run signoff/gcr_packer_wide_guard.toml --early build/wide_guard/synth/gcr_packer.v \
    --out "$ci_dir/signoff_early_wide_guard" -j 2

# ------------------------------------------------------------------------------
# Releases 1.1 and 1.2: constraints on their synthesized netlists
# ------------------------------------------------------------------------------
step synth_last_error make LEVEL=last_error eco-synth
step synth_drain make LEVEL=drain eco-synth
background early_last_error signoff run signoff/gcr_packer_last_error.toml --early build/last_error/synth/gcr_packer.v \
    --out "$ci_dir/signoff_early_last_error" -j 2
background early_drain signoff run signoff/gcr_packer_drain.toml --early build/drain/synth/gcr_packer.v \
    --out "$ci_dir/signoff_early_drain" -j 2

wait
collect function function_last_error function_drain function_recovery function_1200mhz function_error_clear \
    function_wide_sram function_clear_guard function_wide_guard
collect early early_recovery early_1200mhz early_compact early_wide_sram early_error_clear early_clear_guard \
    early_wide_guard early_last_error early_drain

echo "ci: $passed passed, $failed failed"
if ((failed)); then
    echo "failed: ${failures[*]}"
    exit 1
fi

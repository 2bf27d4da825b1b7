#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# equiv.sh: eqcheck of a netlist against the RTL
# ------------------------------------------------------------------------------
# tools/equiv.sh NETLIST STAGES OUT_DIR SOURCES..  (run from the project root)
set -euo pipefail

netlist=$1
stages=$2
out=$3
shift 3
sources=("$@")

platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
threads=${TOOL_THREADS:-4}

# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the resolved folder with every input copied one level below.
work=$(realpath -m "$out")/work
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in RVT LVT SLVT; do
    libs+=("$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*)
done
libs+=("$platform/lib/NLDM/${SRAM_MACRO:-fakeram_256x64}.lib" "$platform/lib/NLDM/fakeram7_128x64.lib")

# ------------------------------------------------------------------------------
# Reference and candidate
# ------------------------------------------------------------------------------
# scan_out is tied low in the RTL and driven by the chains in the layout, so it
# is taken off both sides. scan_en and scan_mode are held low in the job.
gatesyn ref --top gcr_packer --lib "${libs[*]}" --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" "${sources[@]}"

python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+gcr_packer\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"^(\s*)output(\s*\[15:0\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, flags=re.M)
if count != 1:
    sys.exit("scan_out declaration not found in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PYTHON

cp -r "$stages" "$work/in/stages"

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
# An x, an undriven net or a full or parallel case in the RTL lets the netlist
# take any value there, which only golden_x: dont_care accepts.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
    golden_x=dont_care
fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'gcr_packer'"
    echo "verilog_design2_top: 'gcr_packer'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'reg_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 5400"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
set +e
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
set -e

{
    echo "netlist   $netlist"
    echo "golden_x  $golden_x"
    echo "exit      $status"
    tail -n 3 "$work/run.log"
} > "$out/result.txt"
cat "$out/result.txt"
exit $status

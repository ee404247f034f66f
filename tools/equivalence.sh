#!/usr/bin/env bash
# Equivalence of a layout netlist
set -euo pipefail

folder=$1
netlist=$2
stages=$3
shift 3

# Compare the RTL with the copy that synthesis read
# A netlist of other RTL gives no answer within the budget instead of a difference, so stop here.
sources=$(dirname "$stages")/sources
echo "equivalence: RTL against the sources that synthesis read in $sources"
if [ ! -d "$sources" ]; then
    echo "equivalence: FAIL (synthesis left no copy of its sources, so synthesize again)"
    exit 1
fi
changed=0
for file in "$@"; do
    if ! cmp -s "$file" "$sources/${file#/}"; then
        echo "equivalence: $file differs from the source that synthesis read"
        changed=1
    fi
done
copies=$(find "$sources" -type f | wc -l)
if [ "$copies" -ne $# ]; then
    echo "equivalence: synthesis read $copies sources, the check was given $#"
    changed=1
fi
if [ $changed -ne 0 ]; then
    echo "equivalence: FAIL (the netlist was built from other RTL, so synthesize and place again)"
    exit 1
fi

# Lay the inputs one folder below a real working folder, as the checker refuses links and its own folder
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

platform=$FLOW_HOME/platforms/ihp-sg13g2
cells=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macros="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"

# Write the RTL as the reference, without the scan outputs that only the layout drives
echo "equivalence: reference from $# RTL files"
gatesyn ref --top shorelark_ere --lib "$cells" $(for lib in $macros; do echo --lib "$lib"; done) \
    --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# Take scan_out off a copy of the netlist
echo "equivalence: netlist $netlist without scan_out"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head, ports = re.subn(r",\s*scan_out\b|\bscan_out\s*,\s*", "", head, count=1)
rest, outputs = re.subn(r"\boutput\s+(\[7:0\]\s+)scan_out\s*;", r"wire \1scan_out;", rest, count=1)
if ports != 1 or outputs != 1:
    sys.exit("equivalence: the netlist has no 8-bit output scan_out to take off")
open(sys.argv[2], "w").write(head + ";" + rest)
PY

# Hold scan_en at 0, so that every scan flop takes its functional input, and name both clocks
budget=480
threads=4
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'shorelark_ere'
verilog_design2_top: 'shorelark_ere'
liberty_files: [$(for lib in $cells $macros; do printf "'%s', " "$lib"; done | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $budget
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

echo "equivalence: eqcheck in $work, $threads threads, $budget s at most"
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
if [ $status -ne 0 ]; then
    echo "equivalence: FAIL (eqcheck exit $status)"
    exit 1
fi
echo "equivalence: PASS"

#!/usr/bin/env bash
# Equivalence of a layout netlist
set -euo pipefail

folder=$1
netlist=$2
stages=$3
shift 3
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macros="$sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"

# Lay the inputs one folder below a real working folder, as the checker refuses links and its own folder
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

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
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
rest = re.sub(r"\boutput\s+(\[7:0\]\s+)scan_out\s*;", r"wire \1scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ";" + rest)
PY

# Hold scan_en at 0, so that every scan flop takes its functional input, and name both clocks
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
budget_wall_s: 900
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

echo "equivalence: eqcheck in $work"
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
tail -5 eqcheck.log || true
if [ $status -ne 0 ]; then
    echo "equivalence: FAIL (eqcheck exit $status)"
    exit 1
fi
echo "equivalence: PASS"

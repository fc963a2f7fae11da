#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

# Read the arguments
# Clocks are a comma-separated list, and the stages folder is "-" for none.
top=$1
netlist=$2
stages=$3
job_dir=$4
clocks=$5
shift 5
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
)

# Work in the real folder, with the inputs one folder below it
# eqcheck refuses paths through a link and inputs in its working folder.
mkdir -p "$job_dir"
job_dir=$(realpath "$job_dir")
root=$(pwd)
rm -rf "$job_dir/in"
mkdir -p "$job_dir/in"

# Write the reference without the scan outputs
echo "eqcheck: writing the reference of $top"
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
sources=()
for file in "$@"; do
    sources+=("$root/$file")
done
gatesyn ref --top "$top" "${lib_flags[@]}" --ignore-assertions --remove-port scan_out \
    --findings "$job_dir/in/findings.txt" -o "$job_dir/in/ref.v" "${sources[@]}" > "$job_dir/ref.log" 2>&1

# Copy the netlist without the scan outputs
# Scan is stitched in the layout, so the chain outputs have no counterpart
# in the RTL, whose scan outputs are tied low.
echo "eqcheck: copying $netlist"
python3 - "$root/$netlist" "$job_dir/in/net.v" "$top" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(top), text)
if not start:
    sys.exit(f"eqcheck: no module {top} in {source}")
end = text.index("endmodule", start.end())
body = text[start.start():end]
header_end = body.index(";")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", body[:header_end])
rest = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body[header_end:])
open(target, "w").write(text[:start.start()] + header + rest + text[end:])
PYTHON

# Let an x of the RTL take any value where the reference has one
# The RTL's own x (a read past the end of an array, say) leaves synthesis
# free to choose, so the proof must not hold the netlist to one value.
golden_x=free
if grep -E "^(x|undriven|full_case|parallel_case) " "$job_dir/in/findings.txt"; then
    golden_x=dont_care
    echo "eqcheck: the RTL leaves values open (above), so x is taken as any value"
fi

# Write the job
hints=""
if [ "$stages" != "-" ]; then
    rm -rf "$job_dir/in/stages"
    cp -r "$root/$stages" "$job_dir/in/stages"
    hints="hints: ['in/stages']"
fi
liberty=$(printf "'%s', " "${libs[@]}")
cat > "$job_dir/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks//,/, }]
control_rule: off
constants: {scan_en: 0}
budget_wall_s: 1200
threads: 4
report_json: 'report.json'
$hints
YAML

# Prove
echo "eqcheck: proving $netlist against the RTL of $top"
cd "$job_dir"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
if [ $status -ne 0 ]; then
    echo "eqcheck: FAIL ($top, exit $status, log in $job_dir/eqcheck.log)"
    exit 1
fi
echo "eqcheck: PASS ($top)"

#!/bin/sh
set -eu
work=$(realpath -m "$1")
netlist=$2
rm -rf "$work"
mkdir -p "$work/in"

libs=""
for lib in $SLOW_LIB_FILES $MACRO_LIB_FILES; do libs="$libs --lib $lib"; done

# REFERENCE
# The scan outputs exist only on the netlist's side, so they leave both designs.
gatesyn ref --top "$TOP" $libs --remove-port scan_out -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# CANDIDATE
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(");")
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + sep + body)
PY
cp -r "$SYNTH_STAGES" "$work/in/stages"

# JOB
lib_list=$(for lib in $SLOW_LIB_FILES $MACRO_LIB_FILES; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, pclk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIV_BUDGET_S
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
echo "equivalence exit $status"
exit $status

#!/bin/sh
set -eu
work=$(realpath -e "$1")
test -f "$work/in/golden.v" && test -f "$work/in/candidate.v" || { echo "no netlists in $work/in"; exit 2; }
rm -f "$work/points.txt" "$work/report.json"

# JOB
# Registers pair by instance name, and every pin of a pair must match. The checker has no key that leaves a
# compare point out (exclude_points and ignored_points end in exit 4, "the key ... is not read"), so a
# listed point is cut from both netlists before they reach this script.
lib_list=$(for lib in $SLOW_LIB_FILES $MACRO_LIB_FILES; do printf "'%s', " "$lib"; done | sed 's/, $//')
clock_list=$(echo $EQUIV_CLOCKS | sed 's/ /, /g')
hold_map=$(for hold in $EQUIV_HOLD; do printf "%s, " "$hold"; done | sed 's/=/: /g; s/, $//')
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$lib_list]
registers: paired
clock: [$clock_list]
constants: {$hold_map}
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET_S
max_reported_differences: 1000000
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
set +e
timeout $((EQUIV_BUDGET_S + 120)) eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h 'Verdict:\|diagnosis: points that differ' run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-400
echo "equivalence exit $status"
if [ $status -gt 1 ]; then tail -5 run.log; exit 2; fi

# POINTS
# A point is named register NAME for a register's data pin and point NAME for any other, one a line.
set +e
python3 - report.json $status > points.new <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
status = int(sys.argv[2])
problems = []

def expect(what, value, wanted):
    if value != wanted:
        problems.append(f"{what} is {value}, not {wanted}")

expect("exit_code", report["exit_code"], status)
expect("verdict", report["verdict"], "EQUIVALENT" if status == 0 else "NOT-EQUIVALENT")
expect("strictness", report["mode"]["strictness"], "strict")
for design in report["designs"]:
    points = design["compare_points"]
    for key in ("one_sided", "agreed_open", "open", "broken", "cell_mismatch"):
        expect(f"{design['role']} {key}", points[key], 0)
    for key, count in points["skipped"].items():
        expect(f"{design['role']} skipped {key}", count, 0)
    expect(f"{design['role']} one-sided free variables", design["free_variables"]["one_sided"], 0)
counted = report["counted"]
expect("instances_dropped", counted["instances_dropped"], [0, 0])
expect("sinks_let_off", counted["sinks_let_off"], 0)
expect("no_source_let_off", counted["no_source_let_off"], [False, False])
for assumption in report["assumes"]:
    if not assumption.startswith(("inputs held at constants:", "boxes, compared at their pins alone:")):
        problems.append(f"assumes {assumption}")
comparison = report["comparison"]
expect("compare_points_compared", comparison["compare_points_compared"], comparison["compare_points_comparable"])
# A difference found, with the search ended before every point was decided, is a partial answer: the points
# found are written, and the caller cuts them and asks again.
partial = status == 1 and (comparison["differences_truncated"] or report.get("diagnosis", {}).get("undecided") != 0)
if status == 1 and not partial:
    expect("differences listed", len(comparison["differences"]), comparison["differences_found"])
for difference in comparison.get("differences", []) if status == 1 else []:
    if difference["golden"] != difference["candidate"]:
        problems.append(f"unpaired difference {difference['golden']} / {difference['candidate']}")
    name = difference["golden"]
    print(f"register {name[:-5]}" if name.endswith(":data") else f"point {name}")
print(f"compared: {counted['outputs_compared']} outputs, {counted['box_pins_compared']} macro pins, "
      f"{counted['stores'][0]} register and clock gate pairs", file=sys.stderr)
if problems:
    for problem in problems:
        print(f"report: {problem}", file=sys.stderr)
    sys.exit(1)
if partial:
    print(f"partial answer: {len(comparison['differences'])} points differ, "
          f"{report.get('diagnosis', {}).get('undecided')} undecided", file=sys.stderr)
    sys.exit(3)
PY
read_status=$?
set -e
case $read_status in
  0) ;;
  3) status=3 ;;
  *) echo "the report cannot be read"; exit 2 ;;
esac
mv points.new points.txt
exit $status

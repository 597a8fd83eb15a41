#!/bin/bash
# Compare points that differ between two netlists

set -uo pipefail

# Arguments: work folder, golden netlist, candidate netlist, list of the points that must differ (regex a line)
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs one level below.
work=$(realpath -m "$1")
golden=$(realpath "$2")
candidate=$(realpath "$3")
expected=$(realpath "$4")
tools=$(dirname "$(realpath "$0")")

fail() {
    echo "changed points: $*"
    echo "CHANGED POINTS FAIL"
    exit 2
}

rm -rf "$work"
mkdir -p "$work/inputs" || fail "cannot make $work/inputs"
for file in $LIBERTY "$golden" "$candidate" "$expected"; do
    test -f "$file" || fail "missing $file"
done

# Netlist copies, scan outputs removed
python3 "$tools/../tests/equivalence/remove_ports.py" "$golden" "$work/inputs/golden.v" --port scan_out \
    || fail "golden copy not written"
python3 "$tools/../tests/equivalence/remove_ports.py" "$candidate" "$work/inputs/candidate.v" --port scan_out \
    || fail "candidate copy not written"

# Compare every point with the registers paired by name, and report every difference
liberty=$(printf "'%s', " $LIBERTY)
cat > "$work/job.yaml" <<EOF
input_paths: ['inputs/golden.v', 'inputs/candidate.v']
verilog_design1_top: 'mxu'
verilog_design2_top: 'mxu'
liberty_files: [${liberty%, }]
registers: paired
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
search: all
max_reported_differences: 100000
threads: $THREADS
budget_wall_s: $BUDGET
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
echo "changed points: comparing $golden with $candidate on $THREADS threads"
start=$SECONDS
(cd "$work" && timeout $((BUDGET + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
echo "changed points: exit $status after $((SECONDS - start)) s"
case $status in
    0) ;;
    1) ;;
    124) fail "timed out after $((BUDGET + 300)) s" ;;
    *) fail "no answer (exit $status), see $work/eqcheck.out" ;;
esac

# Hold the differences to the list
python3 - "$work/report.json" "$expected" "$status" <<'EOF'
import json
import re
import sys

report_path, expected_path, status = sys.argv[1], sys.argv[2], int(sys.argv[3])
try:
    report = json.load(open(report_path))
    comparison = report["comparison"]
    compared = comparison["compare_points_compared"]
    total = comparison["compare_points_comparable"]
    differences = comparison["differences"]
    found = comparison["differences_found"]
except (OSError, KeyError, ValueError) as error:
    print(f"changed points: cannot read {report_path}: {error}")
    print("CHANGED POINTS FAIL")
    sys.exit(2)
if compared != total or found != len(differences) or (status == 0) != (found == 0):
    print(f"changed points: {compared} of {total} points compared, {found} differences found, "
          f"{len(differences)} listed, exit {status}")
    print("CHANGED POINTS FAIL")
    sys.exit(2)
expected = [re.compile(line.strip()) for line in open(expected_path) if line.strip() and not line.startswith("#")]
names = sorted({re.sub(r":\w+$", "", re.sub(r"\$_[^:]*", "", entry["golden"])) for entry in differences})
unexpected = [name for name in names if not any(pattern.fullmatch(name) for pattern in expected)]
unmatched = [pattern.pattern for pattern in expected if not any(pattern.fullmatch(name) for name in names)]
print(f"changed points: {compared} compare points, {found} differ")
for name in names:
    print(f"changed points: differs {name}")
for name in unexpected:
    print(f"changed points: unexpected difference {name}")
for pattern in unmatched:
    print(f"changed points: expected difference not found {pattern}")
if unexpected or unmatched:
    print("CHANGED POINTS FAIL")
    sys.exit(1)
print("CHANGED POINTS PASS")
EOF

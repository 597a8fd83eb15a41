#!/bin/bash
# Equivalence of a netlist with the RTL

set -uo pipefail

# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs one level below.
work=$(realpath -m "$1")
netlist=$(realpath "$2")
tools=$(dirname "$(realpath "$0")")
inputs=$work/inputs

fail() {
    echo "equivalence: $*"
    echo "EQUIVALENCE FAIL"
    exit 2
}

rm -rf "$work"
mkdir -p "$inputs" || fail "cannot make $inputs"
for file in $RTL_FILES $LIBERTY "$netlist"; do
    test -f "$file" || fail "missing $file"
done
test -d "$STAGES" || fail "missing the synthesis stages in $STAGES"

# Reference from the RTL, scan outputs removed
echo "equivalence: reference from $(wc -w <<< "$RTL_FILES") RTL files, COLUMNS=$COLUMNS"
lib_args=()
for lib in $LIBERTY; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top mxu -G COLUMNS="$COLUMNS" "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/findings.txt" -o "$inputs/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 \
    || fail "reference not written, see $work/ref.log"
echo "equivalence: reference findings: $(cut -d' ' -f1 "$work/findings.txt" | sort | uniq -c | xargs)"

# Netlist copy, scan outputs removed
echo "equivalence: netlist $netlist"
python3 "$tools/../tests/equivalence/remove_ports.py" "$netlist" "$inputs/mxu.v" --port scan_out \
    || fail "netlist copy not written"
cp -r "$STAGES" "$inputs/stages" || fail "cannot copy $STAGES"

# Job from the template
liberty=$(printf "'%s', " $LIBERTY)
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$BUDGET|" \
    "$tools/equivalence.yaml" > "$work/job.yaml"

# Prove, with a guard above the tool's own budget
echo "equivalence: proving on $THREADS threads, budget $BUDGET s, scan_en and test_mode held at 0"
start=$SECONDS
(cd "$work" && timeout $((BUDGET + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
verdict=$(grep -h -m1 'Verdict:' "$work/eqcheck.out" | sed 's/.*Verdict: //')
echo "equivalence: exit $status after $((SECONDS - start)) s: ${verdict:-no verdict line}"

case $status in
    0)
        grep -q '"verdict":"EQUIVALENT"' "$work/report.json" || fail "exit 0 without an EQUIVALENT report"
        echo "EQUIVALENCE PASS"
        exit 0 ;;
    1)
        grep -h 'diagnosis: suspect' "$work/eqcheck.out" | head -n 3 | sed 's/.*diagnosis: /equivalence: /'
        echo "equivalence: not equivalent, see $work/eqcheck.log"
        echo "EQUIVALENCE FAIL"
        exit 1 ;;
    124)
        fail "timed out after $((BUDGET + 300)) s" ;;
    *)
        fail "no proof (exit $status), see $work/eqcheck.out" ;;
esac

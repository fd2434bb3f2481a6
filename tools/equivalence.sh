#!/bin/bash
# run from the project's root as: tools/equivalence.sh NETLIST WORK_FOLDER [scan]
# with DESIGN_NAME, RTL_FILES, SYNTH_LIB_FILES, SYNTH_DIR, CHECK_THREADS and EQUIVALENCE_BUDGET in the environment
set -uo pipefail

netlist=$1
scan=${3:-}

# eqcheck refuses a path through a link and inputs in its own folder
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

# reference from the RTL, without the scan outputs where the netlist has chains
libs=()
for lib in $SYNTH_LIB_FILES; do
  libs+=(--lib "$lib")
done
removed=()
if [[ $scan == scan ]]; then
  removed=(--remove-port scan_out)
fi
if ! gatesyn ref --top "$DESIGN_NAME" "${libs[@]}" "${removed[@]}" --threads "$CHECK_THREADS" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1; then
  tail -n 20 "$work/ref.log"
  echo "equivalence: the reference could not be written"
  exit 1
fi

# a copy of the netlist, its scan outputs turned into wires
if [[ $scan == scan ]]; then
  python3 - "$netlist" "$work/in/tdec.v" <<'PY' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");") + 2
header = text[:header_end]
body = text[header_end:]
header, ports = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", header, count=1)
body, outputs = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
if ports != 1 or outputs != 1:
    sys.exit("equivalence: scan_out is not a port of " + sys.argv[1])
open(sys.argv[2], "w").write(header + body)
PY
else
  cp "$netlist" "$work/in/tdec.v"
fi
cp -r "$SYNTH_DIR/stages" "$work/in/stages"

quoted=$(printf "'%s', " $SYNTH_LIB_FILES)
sed -e "s|@LIBERTY_FILES@|${quoted%, }|" -e "s|@BUDGET@|$EQUIVALENCE_BUDGET|" -e "s|@THREADS@|$CHECK_THREADS|" \
  tools/equivalence.yaml > "$work/job.yaml"
if [[ $scan == scan ]]; then
  echo "constants: {scan_en: 0}" >> "$work/job.yaml"
fi

# only exit 0 is a proof; 2 (no answer) can hide a real difference
cd "$work"
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -h "Verdict" run.log || tail -n 20 run.log
echo "equivalence: eqcheck exit $status for $netlist"
exit $status

#!/bin/bash
# run from the project's root, with DESIGN_NAME, RTL_FILES, SYNTH_LIB_FILES, SYNTH_DIR, CHECK_THREADS and
# EQUIVALENCE_BUDGET in the environment, as one of
#   tools/equivalence.sh rtl NETLIST WORK_FOLDER              the synthesized netlist against the RTL
#   tools/equivalence.sh layout GOLDEN NETLIST WORK_FOLDER    a layout's netlist against the synthesized one
set -uo pipefail

kind=$1
shift
if [[ $kind == rtl ]]; then
  netlist=$1
  work=$2
elif [[ $kind == layout ]]; then
  golden=$1
  netlist=$2
  work=$3
else
  echo "equivalence: unknown kind $kind"
  exit 1
fi

# eqcheck refuses a path through a link and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

# a copy of a netlist whose scan outputs become wires, as the RTL has no chains
without_scan_out() {
  python3 - "$1" "$2" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");") + 2
header, ports = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end], count=1)
body, outputs = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text[header_end:], count=1)
if ports != 1 or outputs != 1:
    sys.exit("equivalence: scan_out is not a port of " + sys.argv[1])
open(sys.argv[2], "w").write(header + body)
PY
}

if [[ $kind == rtl ]]; then
  libs=()
  for lib in $SYNTH_LIB_FILES; do
    libs+=(--lib "$lib")
  done
  if ! gatesyn ref --top "$DESIGN_NAME" "${libs[@]}" --threads "$CHECK_THREADS" \
      --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1; then
    tail -n 20 "$work/ref.log"
    echo "equivalence: the reference could not be written"
    exit 1
  fi
  cp "$netlist" "$work/in/tdec.v"
  cp -r "$SYNTH_DIR/stages" "$work/in/stages"
else
  without_scan_out "$golden" "$work/in/golden.v" || exit 1
  without_scan_out "$netlist" "$work/in/tdec.v" || exit 1
fi

quoted=$(printf "'%s', " $SYNTH_LIB_FILES)
sed -e "s|@LIBERTY_FILES@|${quoted%, }|" -e "s|@BUDGET@|$EQUIVALENCE_BUDGET|" -e "s|@THREADS@|$CHECK_THREADS|" \
  "tools/equivalence_$kind.yaml" > "$work/job.yaml"

# only exit 0 is a proof; 2 (no answer) can hide a real difference
cd "$work"
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -h "Verdict" run.log || tail -n 20 run.log
echo "equivalence: eqcheck exit $status for $netlist"
exit $status

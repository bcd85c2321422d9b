#!/bin/bash
# eqcheck job of a level's netlist against its RTL
# Usage: tools/equiv_job.sh DESIGN LEVEL_BUILD_DIR "SOURCES" NETLIST
set -euo pipefail

design=$1
level_dir=$2
sources=$3
netlist=$4
budget=${EQUIV_BUDGET_S:-1200}
threads=${THREADS:-4}

# eqcheck refuses paths through links and inputs in its own folder: work in the real folder, inputs below it
work=$(realpath -m "$level_dir")/equiv
rm -rf "$work"
mkdir -p "$work/in"
echo "equivalence: $design, $netlist against the RTL in $work"

# Reference from the RTL, with the macros and the clock gate as boxes of their Liberty views
lib_options=()
for lib in $FLOW_CELL_LIBS $FLOW_MACRO_LIBS; do
  lib_options+=(--lib "$lib")
done
# Outputs that layout rewires (EQUIV_REMOVED_PORTS) leave the reference here and the netlist's copy below
remove_options=()
for port in ${EQUIV_REMOVED_PORTS:-}; do
  remove_options+=(--remove-port "$port")
done
gatesyn ref --top "$design" "${lib_options[@]}" "${remove_options[@]}" --unit-per-file -y rtl \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }
if grep -Eq '^(x|undriven|full_case|parallel_case|stop)\b' "$work/in/findings.txt"; then
  echo "equivalence: the reference findings need a look:"
  grep -E '^(x|undriven|full_case|parallel_case|stop)\b' "$work/in/findings.txt" | head -20
fi

cp "$netlist" "$work/in/net.v"

# Make each removed output an inner wire of the netlist's copy, and fail if one is not there
for port in ${EQUIV_REMOVED_PORTS:-}; do
  python3 - "$work/in/net.v" "$design" "$port" <<'PYTHON' || exit 1
import re
import sys

path, design, port = sys.argv[1:4]
text = open(path).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(design), text, re.S)
if not header:
    sys.exit("equivalence: no module %s in %s" % (design, path))
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit("equivalence: %s has no port %s" % (design, port))
kept = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[[^]]*\])?\s+%s\s*;" % re.escape(port), r"\1wire\2 %s;" % port, text, count=1, flags=re.M)
if count != 1:
    sys.exit("equivalence: no output declaration of %s" % port)
open(path, "w").write(text)
print("equivalence: %s taken off the netlist's copy" % port)
PYTHON
done

cp -r "$level_dir/1_synth/stages" "$work/in/stages"

# Compare with scan shift held off, since the scan inputs only count while it is on
libraries=$(printf "'%s', " $FLOW_CELL_LIBS $FLOW_MACRO_LIBS)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equivalence: FAIL (eqcheck exit $status)"
  exit 1
fi
touch pass
echo "equivalence: PASS"

#!/bin/bash
set -euo pipefail
netlist=$(realpath "$1")
hints=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
shift 3
libs=()
while [ "$1" != "--" ]; do libs+=("$(realpath "$1")"); shift; done
shift
rtl=("$@")

# The checker refuses inputs beside its job and paths through links, so every input is copied
# one folder below the real working folder.
rm -rf "$work/reference" "$work/netlist" "$work/hints"
mkdir -p "$work/reference" "$work/netlist"
cp -r "$hints" "$work/hints"
gatesyn ref --top crepe_ilf -G LANES="${LANES:-2}" $(printf -- '--lib %s ' "${libs[@]}") \
  --remove-port scan_out --findings "$work/findings.txt" -o "$work/reference/reference.v" "${rtl[@]}" \
  > "$work/reference.log" 2>&1

# Values that the RTL leaves open (x, reads past an end, full_case) may take any value in the
# netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/findings.txt"; then
  golden_x=dont_care
fi
python3 - "$netlist" "$work/netlist/netlist.v" <<'SCRIPT'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
ports = [port.strip() for port in head[head.index("(") + 1:].split(",")]
head = head[:head.index("(") + 1] + ",\n    ".join(port for port in ports if port != "scan_out")
body = re.sub(r"^(\s*)output (\[\d+:0\] )?scan_out;", r"\1wire \2scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
SCRIPT

{
  echo "input_paths:"
  echo "  - ['reference/reference.v', 'reference/reference.v.boxes']"
  echo "  - ['netlist/netlist.v', 'reference/reference.v.boxes']"
  echo "verilog_design1_top: 'crepe_ilf'"
  echo "verilog_design2_top: 'crepe_ilf'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'ring_clk']"
  echo "control_rule: off"
  echo "clock_gates: as_enables"
  echo "constants: {scan_en: 0}"
  echo "hints: ['hints']"
  echo "budget_wall_s: ${EQUIVALENCE_SECONDS:-900}"
  echo "threads: ${THREADS:-8}"
  echo "report_json: 'report.json'"
} > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -5 eqcheck.log
exit $status

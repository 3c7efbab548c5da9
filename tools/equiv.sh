#!/usr/bin/env bash
# Equivalence of a netlist with its RTL
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: tools/equiv.sh LEVEL NETLIST HINTS_FOLDER WORK_FOLDER [-G NAME=VALUE]..." >&2
  exit 3
fi
level=$1
netlist=$2
hints=$3
out=$4
shift 4
parameters=("$@")
wall=${EQUIV_WALL_S:-1800}

[ -f "$netlist" ] || { echo "equiv: no netlist $netlist" >&2; exit 3; }
[ -f "rtl/$level.sv" ] || { echo "equiv: no rtl/$level.sv" >&2; exit 3; }

# Work in the real folder, since eqcheck refuses a path through a link
out=$(realpath -m "$out")
rm -rf "$out"
mkdir -p "$out/in"
echo "equiv: $level, $netlist, in $out"

# List the slow corner's libraries of every threshold
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
  libraries+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
              "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
              "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
              "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
              "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done

# Take the scan outputs and enable out of the comparison once the layout has stitched the chains
constants=""
removed=()
cp "$netlist" "$out/in/net.v"
if grep -q 'SDFH[x0-9]*_ASAP7' "$netlist"; then
  echo "equiv: scan flops found, so scan_enable is held 0 and scan_out is not compared"
  constants="constants: {scan_enable: 0}"
  removed=(--remove-port scan_out)
  python3 - "$out/in/net.v" "$level" <<'EOF'
import re, sys
path, top = sys.argv[1], sys.argv[2]
text = open(path).read()
found = re.search(rf"^\s*module\s+{top}\s*\(", text, flags=re.M)
if not found:
    sys.exit("equiv: no module " + top + " in the netlist")
start = found.start()
head_end = text.index(");", start)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[start:head_end])
body = text[head_end:]
body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
if count != 1:
    sys.exit("equiv: scan_out is not an output of " + top)
open(path, "w").write(text[:start] + head + body)
EOF
fi

# Write the reference
lib_words=()
for lib in "${libraries[@]}"; do lib_words+=(--lib "$lib"); done
param_words=()
for word in "${parameters[@]}"; do [ "$word" = "-G" ] || param_words+=(-G "$word"); done
gatesyn ref --top "$level" "${lib_words[@]}" -y rtl "${param_words[@]}" "${removed[@]}" \
  -o "$out/in/ref.v" --findings "$out/in/ref.findings" "rtl/$level.sv" 2> "$out/ref.log" \
  || { tail -20 "$out/ref.log"; echo "equiv: the reference failed" >&2; exit 3; }

# Let an x of the RTL match any value only where the RTL has one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$out/in/ref.findings"; then
  echo "equiv: the RTL leaves values open, so its x matches any value:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$out/in/ref.findings" | head -20
  golden_x=dont_care
fi

# Copy the synthesis stages as hints
hint_line=""
if [ -d "$hints" ]; then
  cp -r "$hints" "$out/in/st"
  hint_line="hints: ['in/st']"
fi

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk_port', 'clk_mc', 'clk_ring', 'scan_clk']"
  echo "control_rule: off"
  [ -n "$constants" ] && echo "$constants"
  [ -n "$hint_line" ] && echo "$hint_line"
  echo "threads: 4"
  echo "budget_wall_s: $wall"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$out/job.yaml"

# Run the check
cd "$out"
status=0
timeout $((wall + 300)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict:" run.log | tail -1 || true
if [ "$status" -ne 0 ]; then
  echo "equiv: FAIL, eqcheck exit $status (1 differs, 2 no answer, 3-5 refused or broken, 124 time-out); see $out/run.log" >&2
  exit 1
fi
echo "equiv: PASS"

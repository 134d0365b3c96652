#!/usr/bin/env bash
set -euo pipefail

netlist=$1
stages=$2
name=$3

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
work=$(readlink -f "$BUILD_DIR")/eqcheck/$name
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
lib_words=()
for lib in $LIBS; do
  lib_words+=(--lib "$lib")
done
$SYNTH ref --top "$TOP" "${lib_words[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# CANDIDATE
# The scan outputs leave the port list and stay as inner wires, as the
# reference has none.
sed -E -e 's/\bscan_out[[:space:]]*,[[:space:]]*//' \
  -e 's/^([[:space:]]*)output([[:space:]]+\[7:0\][[:space:]]+scan_out;)/\1wire\2/' \
  "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# JOB
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: [$(printf "'%s', " $LIBS | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'ring_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "reset: {rst_n: 0, ring_rst_n: 0}"
  echo "reset_cycles: 4"
  echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: 2400"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
exit $status

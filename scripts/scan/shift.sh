#!/bin/sh
# Scan shift check of one level: shift.sh LEVEL NETLIST OUT [PARTITION_NETLIST]
# SIMULATE is the simulator command from the tools make include, so this script names no tool.
set -u
absolute() {
  case $1 in
    /*|"") echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}
level=$1
netlist=$(absolute "$2")
out=$(absolute "$3")
partition=$(absolute "${4:-}")
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
report=$out/scan_shift.rpt

mkdir -p "$out"
rm -f "$report" "$out/trace.rpt" "$out/trace.log" "$out/expected.f" "$out/chains.txt" "$out/cells.v" \
  "$out/files.f" "$out/simulation.log"

fail() {
  echo "FAIL: $*" | tee -a "$report"
  exit 1
}

echo "Scan shift of $level" > "$report"
echo "Netlist: $netlist" >> "$report"
[ -n "$partition" ] && echo "Partition netlist, linked into every copy: $partition" >> "$report"

[ -n "${SIMULATE:-}" ] || fail "SIMULATE is not set"
models="$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/empty.v"
macros=""
[ "$level" = cseq_top ] && macros=$root/rtl/macro/fakeram7_256x32.sv
for file in $models $macros "$netlist" $partition; do
  [ -f "$file" ] || fail "$file is missing"
done

# Chains traced in the netlist
start=$(date +%s)
echo >> "$report"
echo "Trace" >> "$report"
python3 "$root/scripts/scan/scan_chains.py" "$netlist" --top "$level" --models $models $macros \
  ${partition:+--inner "$partition"} --report "$out/trace.rpt" --plusargs "$out/expected.f" \
  --members "$out/chains.txt" --cells "$out/cells.v" > "$out/trace.log" 2>&1
trace_status=$?
if [ -f "$out/trace.rpt" ]; then
  cat "$out/trace.rpt" >> "$report"
else
  tail -5 "$out/trace.log" >> "$report"
  fail "$level, the trace did not run"
fi

# Shift through every chain. Kit models are read in place, models of the other Vts are written by the trace.
{
  for file in $models "$out/cells.v"; do echo "-v $file"; done
  [ -n "$macros" ] && echo "-v $macros"
  [ -n "$partition" ] && echo "$partition"
  echo "$netlist"
  [ "$level" = cseq_top ] && echo "$root/scripts/scan/scan_dut_top.sv" || echo "$root/scripts/scan/scan_dut_chan.sv"
  echo "$root/scripts/scan/scan_tb.sv"
  echo "-f $out/expected.f"
} > "$out/files.f"
(cd "$out" && $SIMULATE -f files.f > simulation.log 2>&1)
simulation_status=$?
seconds=$(( $(date +%s) - start ))

echo >> "$report"
echo "Simulation, $seconds s with the trace" >> "$report"
grep '^scan:' "$out/simulation.log" >> "$report"

# Verdict, naming every chain that the trace or the simulation found at fault
broken=$(grep -ho "^FAIL trace: $level chain [0-7]\|^scan: chain [0-7] FAIL" "$out/trace.rpt" "$out/simulation.log" \
  | grep -o "chain [0-7]" | grep -o "[0-7]" | sort -u | tr '\n' ' ')
[ -z "$broken" ] || fail "$level, chains at fault: ${broken% }"
[ $trace_status -eq 0 ] || fail "$level, the trace failed (see $out/trace.log)"
[ $simulation_status -eq 0 ] || fail "$level, the simulation failed with exit $simulation_status (see $out/simulation.log)"
[ "$(grep -c '^scan: chain [0-7] pass' "$out/simulation.log")" -eq 8 ] && grep -q '^scan: pass' "$out/simulation.log" \
  || fail "$level, the simulation reached no verdict"
echo "pass: all 8 chains of $level shift their traced length and polarity" | tee -a "$report"

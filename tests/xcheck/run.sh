#!/bin/sh
# Four-state check of cseq_top. The simulator command comes from SIMULATE
# (the tools make include sets it), so this script names no tool.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${XCHECK_BUILD:-$root/build/xcheck}
rtl=${XCHECK_RTL:-$root/rtl}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

if [ -z "${SIMULATE:-}" ]; then
  echo "xcheck: FAIL, SIMULATE is not set"
  exit 1
fi
for file in "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
            "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$rtl/cseq_top.sv"; do
  if [ ! -f "$file" ]; then
    echo "xcheck: FAIL, $file is missing"
    exit 1
  fi
done

# File list: kit cell models read in place, then the RTL without its own cell
# models, then the bench
mkdir -p "$out"
{
  echo "-v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "-v $cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  find "$rtl" -name '*.sv' ! -path "$rtl/sim/*" | sort
  echo "$root/tests/xcheck/xcheck_tb.sv"
} > "$out/files.f"

cd "$out"
$SIMULATE -f files.f --top xcheck_tb > run.log 2>&1
status=$?
grep -E '^xcheck:|[Ee]rror' run.log | head -40

if [ $status -ne 0 ]; then
  echo "xcheck: FAIL, simulator exit $status (see $out/run.log)"
  exit 1
fi
if grep -qiE '(^|[^a-z])error' run.log || ! grep -q '^xcheck: PASS' run.log; then
  echo "xcheck: FAIL (see $out/run.log)"
  exit 1
fi
echo "xcheck: PASS"

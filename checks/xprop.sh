#!/bin/bash
# usage: checks/xprop.sh [NETLIST...]
set -uo pipefail
cd "$(dirname "$0")/.."

design=${*:-build/flow/results/asap7/srsce/base/1_2_yosys.v}
work=build/checks/xprop
mkdir -p "$work"

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
checks/models.sh build/checks/models/asap7_cells.v >/dev/null || fail "cell models not built"

for file in $design; do
  test -f "$file" || fail "no file $file"
done

rm -f "$work/xprop.vvp" "$work/xprop.log"

# the kit's SRAM model, whose reads are unknown while it is not enabled; specify blocks are ignored, so the cells' edge-sensitive paths only draw warnings
iverilog -g2012 -o "$work/xprop.vvp" -s xprop_tb checks/xprop_tb.sv $design \
  build/checks/models/asap7_cells.v build/checks/models/fakeram_256x128.v > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$work/xprop.vvp" ]; then
  grep -v 'ifnone with an edge-sensitive path' "$work/compile.log" | tail -n 20
  fail "compilation of $design failed"
fi

timeout ${XPROP_TIMEOUT:-1800} vvp -n "$work/xprop.vvp" > "$work/xprop.log" 2>&1
status=$?
grep -v '^warning: ce_in=1' "$work/xprop.log" | tail -n 25
[ $status -eq 0 ] || fail "simulation of $design stopped with status $status"
grep -q '^XPROP PASS' "$work/xprop.log" || exit 1

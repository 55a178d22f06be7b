#!/bin/bash
# usage: checks/xprop.sh [NETLIST | rtl]
set -uo pipefail
cd "$(dirname "$0")/.."

source=${1:-build/flow/results/asap7/srsce/base/1_2_yosys.v}
work=build/checks/xprop
mkdir -p "$work"

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
checks/models.sh build/checks/models/asap7_cells.v >/dev/null || fail "cell models not built"

if [ "$source" = rtl ]; then
  design=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
else
  test -f "$source" || fail "no netlist $source"
  design=$source
fi

# specify blocks are ignored, so the cells' edge-sensitive paths only draw warnings
iverilog -g2012 -o "$work/xprop.vvp" -s xprop_tb checks/xprop_tb.sv $design \
  build/checks/models/asap7_cells.v 2>&1 \
  | grep -v 'sorry: ifnone with an edge-sensitive path' > "$work/compile.log"
test -s "$work/xprop.vvp" && ! grep -q -i 'error' "$work/compile.log" \
  || { cat "$work/compile.log"; fail "compilation of $source failed"; }

timeout ${XPROP_TIMEOUT:-1800} vvp -n "$work/xprop.vvp" > "$work/xprop.log" 2>&1
status=$?
grep -v '^warning: ce_in=1' "$work/xprop.log" | tail -n 25
[ $status -eq 0 ] || fail "simulation of $source stopped with status $status"
grep -q '^XPROP PASS' "$work/xprop.log" || exit 1

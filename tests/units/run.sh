#!/bin/sh
# usage: tests/units/run.sh [broken]
# with "broken", one expected value of each bench is corrupted and every bench must fail
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/units"
mode=${1:-normal}
mkdir -p "$work"
cd "$root" || exit 1

for tool in python3 verilator; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

if [ "$mode" = broken ]; then
  vectors="$work/vectors_broken"
  python3 tests/units/vectors.py "$vectors" --broken || exit 1
else
  vectors="$work/vectors"
  python3 tests/units/vectors.py "$vectors" || exit 1
fi

models="tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v"
status=0
for unit in cmul butterfly digit_reverse power power_overlap csr; do
  log="$work/$unit.log"
  case $unit in
    power)
      sources="$models rtl/srsce_digit_reverse.sv rtl/srsce_sram.sv rtl/srsce_clock_gate.sv rtl/srsce_power.sv"
      options="" ;;
    power_overlap)
      # accumulation while busy must trip the unit's assertion
      [ "$mode" = broken ] || continue
      unit=power
      log="$work/power_overlap.log"
      options="+overlap" ;;
    digit_reverse)
      sources="rtl/srsce_digit_reverse.sv"
      options="" ;;
    csr)
      # directed bench, no vectors to corrupt
      [ "$mode" = broken ] && continue
      sources="rtl/srsce_csr.sv"
      options="" ;;
    *)
      sources="rtl/srsce_$unit.sv"
      options="" ;;
  esac
  if ! verilator --binary --timing -Wno-fatal --assert -Irtl rtl/srsce_pkg.sv $sources \
      "tests/units/srsce_${unit}_tb.sv" --top-module "srsce_${unit}_tb" -Mdir "$work/obj_$unit" -j 2 \
      >"$log" 2>&1; then
    echo "FAIL: srsce_$unit bench does not build, see $log"
    status=1
    continue
  fi
  if timeout 120 "$work/obj_$unit/Vsrsce_${unit}_tb" "+vectors=$vectors" $options >>"$log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  grep "passed,\|Assertion failed" "$log" || echo "srsce_$unit: no result line"
  if [ "$mode" = broken ]; then
    if [ "$result" = pass ]; then
      echo "FAIL: srsce_$unit bench passed a corrupted expected value"
      status=1
    fi
  elif [ "$result" = fail ]; then
    echo "FAIL: srsce_$unit, see $log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "units: all $mode checks behaved"
fi
exit $status

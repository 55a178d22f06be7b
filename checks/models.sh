#!/bin/bash
# usage: checks/models.sh OUTPUT_FILE, with the SRAM model written beside it
set -euo pipefail

output=$1
source_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
groups="AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020"
mkdir -p "$(dirname "$output")"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# primitives once, from the sequential file, which itself holds two copies
awk '/^primitive/ {keep = !seen[$2]++} keep {print} /^endprimitive/ {keep = 0}' \
  "$source_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/primitives.v"

# modules of every group, without their copies of the primitives
for group in $groups; do
  file=$source_dir/asap7sc7p5t_$group.v
  test -f "$file" || { echo "models: missing $file" >&2; exit 1; }
  awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$file"
done > "$work/rvt.v"
cat "$source_dir/empty.v" >> "$work/rvt.v"

# flip-flop and latch outputs get 10 ps, so that a zero-delay clock tree of any depth samples old data
sed -i -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' "$work/rvt.v"
grep -q 'buf #0.01 (QN, int_fwire_IQN)' "$work/rvt.v" || { echo "models: flop outputs not found" >&2; exit 1; }

# the SRAM without its specify block, which Icarus does not parse
sed '/^\s*specify/,/^\s*endspecify/d' "$source_dir/../fakeram_256x128.v" > "$work/fakeram.v"
grep -q '^module fakeram_256x128' "$work/fakeram.v" || { echo "models: no SRAM model" >&2; exit 1; }

# only RVT models ship: LVT and SLVT cells are renamed copies
{
  cat "$work/primitives.v"
  cat "$work/rvt.v"
  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$work/rvt.v"
  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$work/rvt.v"
} > "$output.new"
mv "$output.new" "$output"
mv "$work/fakeram.v" "$(dirname "$output")/fakeram_256x128.v"
echo "models: $(grep -c '^module' "$output") cell models in $output"

#!/usr/bin/env bash
# usage: checks/kit_cells.sh DIR
# writes the kit's cell models for every threshold voltage into DIR and lists them in DIR/cells.f
set -uo pipefail

out=$1
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
if ! ls "$cell_dir"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1; then
  echo "FAIL inputs: no cell models in $cell_dir"
  exit 1
fi
mkdir -p "$out"

# the kit has RVT models only, and its primitives are defined in more than one file
cat "$cell_dir"/asap7sc7p5t_*_RVT_*.v | awk -v out="$out" '
  /^primitive/ { name = $2; sub(/\(.*/, "", name); keep = !(name in seen); seen[name] = 1; inside = 1 }
  inside { if (keep) print > (out "/primitives.v"); if (/^endprimitive/) inside = 0; next }
  { print > (out "/cells_R.v") }'
for vt in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$out/cells_R.v" > "$out/cells_$vt.v"
done
printf '%s\n' "$out/primitives.v" "$out/cells_R.v" "$out/cells_L.v" "$out/cells_SL.v" > "$out/cells.f"

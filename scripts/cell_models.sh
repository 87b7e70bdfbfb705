#!/usr/bin/env bash
# =============================================================================
# cell_models.sh : simulation models of the kit's LVT and SLVT cells
# =============================================================================
# The platform ships Verilog models of its RVT cells only. They are renamed
# here for each flavour in use, into a folder outside the repository.
set -euo pipefail

out=$1
models=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# One copy of the primitives, which every flavour shares
awk '/^primitive/,/^endprimitive/' "$models"/asap7sc7p5t_SEQ_RVT_TT_*.v \
  | awk '/^primitive/ { name = $2; keep = !(name in seen); seen[name] = 1 } keep' \
  > "$out/primitives.v"

for flavour in R L SL; do
  cat "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_TT_*.v "$models"/empty.v \
    | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
    > "$out/cells_${flavour}.v"
done

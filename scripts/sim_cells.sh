#!/bin/sh
# Writes the kit's cell models in every threshold flavour, for Icarus
set -eu

kit=$1
icg_model=$2
out=$3

work=$(mktemp "$out.XXXXXX")
trap 'rm -f "$work"' EXIT

# The kit has RVT models only, so we rename them to each flavour. Icarus
# rejects the edge-sensitive ifnone paths of the ICG cells and of the
# asynchronous flop, so the ICG cells come from our own model and the flop,
# which ulm does not use, is left out. Every flop and latch output gets 20 ps
# so that a zero-delay clock tree cannot race the data behind it.
for flavour in R L SL; do
  for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v; do
    awk '/^module (ICG|DFFASRHQN)/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' "$file" |
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
          -e 's/^\(\s*\)buf (\(QN\|Q\), \(int_fwire_IQN\|int_fwire_IQ\));/\1buf #0.020 (\2, \3);/'
  done
  for cell in $(sed -n 's/^module \(ICG[A-Za-z0-9]*\)_ASAP7_75t_R\b.*/\1/p' "$kit"/asap7sc7p5t_SEQ_RVT_TT_*.v); do
    sed "s/\bICGx2_ASAP7_75t_L\b/${cell}_ASAP7_75t_$flavour/" "$icg_model"
  done
done > "$work"

# stop on a kit whose models no longer match the patterns above
delayed=$(grep -c 'buf #0.020' "$work" || true)
gates=$(grep -c '^module ICG' "$work" || true)
if [ "$delayed" -lt 60 ] || [ "$gates" -lt 30 ]; then
  echo "sim_cells: only $delayed delayed outputs and $gates clock gates written from $kit" >&2
  exit 1
fi

chmod 644 "$work"
mv "$work" "$out"
trap - EXIT
echo "sim_cells: $out, $delayed flop and latch outputs delayed, $gates clock gates from our model"

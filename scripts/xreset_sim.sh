#!/bin/sh
# Four-state reset simulation of a synthesized ulm netlist in Icarus
set -eu

netlist=$1
cells=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)

[ -f "$netlist" ] || { echo "xreset-sim: no netlist at $netlist"; exit 1; }
[ -f "$cells" ] || { echo "xreset-sim: no cell models at $cells"; exit 1; }
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || { echo "xreset-sim: missing tool $tool"; exit 1; }
done
mkdir -p "$work"
rm -f "$work/tag_probes.svh" "$work/xreset.vvp" "$work/run.log"

python3 "$root/scripts/tag_flops.py" probes "$netlist" "$work/tag_probes.svh"

# compile
if ! iverilog -g2012 -s ulm_xreset_tb -I "$work" -o "$work/xreset.vvp" "$root/tb/ulm_xreset_tb.sv" \
    "$netlist" "$cells" "$root/tb/models/fakeregfile_128x64.sv" > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "xreset-sim: the bench does not compile"
  exit 1
fi

# Icarus carries on past some constructs that it does not support, so its
# messages are read as well.
if grep -v 'System task (\$error) cannot be synthesized in an always_ff process' "$work/compile.log" | grep .; then
  echo "xreset-sim: unexpected compiler messages, see $work/compile.log"
  exit 1
fi

# run
start=$(date +%s)
status=0
timeout 1200 vvp -n "$work/xreset.vvp" > "$work/run.log" 2>&1 || status=$?
grep -v '\$finish called' "$work/run.log" || true
echo "xreset-sim: simulated in $(($(date +%s) - start)) s"
if [ $status -ne 0 ]; then
  echo "xreset-sim: the simulation stopped with status $status"
  exit 1
fi
if grep -v -e '^PASS ' -e '^FAIL ' -e '^xreset-sim: ' -e '\$finish called' "$work/run.log" | grep -q .; then
  echo "xreset-sim: unexpected simulator messages above, FAIL"
  exit 1
fi
grep -q '^xreset-sim: .*, 0 failed, PASS$' "$work/run.log"

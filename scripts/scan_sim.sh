#!/bin/sh
# Shifts every scan chain of a ulm netlist in Icarus and checks it against the netlist's own walk
set -eu

netlist=$1
cells=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)

[ -f "$netlist" ] || { echo "scan-sim: no netlist at $netlist"; exit 1; }
[ -f "$cells" ] || { echo "scan-sim: no cell models at $cells"; exit 1; }
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || { echo "scan-sim: missing tool $tool"; exit 1; }
done
mkdir -p "$work"
rm -f "$work/walk.json" "$work/stream.txt" "$work/scan.vvp"

# structure
python3 "$root/scripts/check_scan.py" walk "$netlist" "$work/walk.json"
longest=$(python3 -c 'import json, sys; print(max(chain["length"] for chain in json.load(open(sys.argv[1]))["chains"]))' "$work/walk.json")
cycles=$((longest + 128))

# compile
if ! iverilog -g2012 -s ulm_scan_tb -o "$work/scan.vvp" "$root/tb/ulm_scan_tb.sv" "$netlist" "$cells" \
    "$root/tb/models/fakeregfile_128x64.sv" > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "scan-sim: the netlist does not compile"
  exit 1
fi

# Icarus carries on past some constructs that it does not support, so its
# messages are read as well.
if grep -v 'System task (\$error) cannot be synthesized in an always_ff process' "$work/compile.log" | grep .; then
  echo "scan-sim: unexpected compiler messages, see $work/compile.log"
  exit 1
fi

# shift
start=$(date +%s)
if ! timeout 1200 vvp -n "$work/scan.vvp" +cycles=$cycles +stream="$work/stream.txt" > "$work/run.log" 2>&1; then
  cat "$work/run.log"
  echo "scan-sim: the simulation did not finish"
  exit 1
fi
if ! grep -q "^ulm_scan_tb: $cycles shift cycles written" "$work/run.log"; then
  cat "$work/run.log"
  echo "scan-sim: the simulation did not write its stream"
  exit 1
fi
if grep -v -e '^ulm_scan_tb: ' -e '\$finish called' "$work/run.log" | grep .; then
  echo "scan-sim: unexpected simulator messages, see $work/run.log"
  exit 1
fi
echo "scan-sim: $cycles cycles simulated in $(($(date +%s) - start)) s"

python3 "$root/scripts/check_scan.py" check "$work/walk.json" "$work/stream.txt"

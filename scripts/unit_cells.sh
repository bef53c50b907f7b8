#!/bin/sh
# Cells and flops of each unit of ulm, each synthesized alone with the flow's
# libraries (SS, LVT RVT SLVT) and barred cells. Flat synthesis of the whole
# block merges and moves logic across units, so the sum differs a little
# from the block's own count.
# Usage: scripts/unit_cells.sh OUTPUT_FOLDER

set -u
if [ $# -ne 1 ]; then
    echo "usage: $0 OUTPUT_FOLDER" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
mkdir -p "$out" || exit 1
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        file=$(ls "$lib"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -1)
        if [ -z "$file" ]; then
            echo "FAIL: no $group $vt SS Liberty in $lib" >&2
            exit 1
        fi
        libs="$libs -liberty $file"
    done
done
seq=$(ls "$lib"/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib | head -1)
files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=$(for f in $files; do printf '%s/%s ' "$root" "$f"; done)

status=0
printf '%-14s %8s %8s\n' unit cells flops > "$out/unit_cells.txt"
for unit in ${UNITS:-ulm_oc_port ulm_lsu_seq ulm_l2_port ulm_alloc ulm_remap ulm_arbiter \
            ulm_req_xbar ulm_ret_xbar ulm_tags ulm_fill}; do
    cat > "$out/$unit.ys" <<SCRIPT
read_liberty -lib $lib/fakeregfile_128x64.lib
read_verilog -lib $root/tb/ulm_icg_model.v
read_slang $sources --top $unit
synth -flatten -top $unit
dfflibmap -liberty $seq -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use DFFHQx4*
abc $libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*
opt_clean
tee -o $out/$unit.stat stat
SCRIPT
    if ! TMPDIR=/tmp timeout 1800 yosys -q -l "$out/$unit.log" "$out/$unit.ys" > /dev/null 2>&1; then
        echo "FAIL: synthesis of $unit, see $out/$unit.log" >&2
        status=1
        continue
    fi
    cells=$(grep -E '^ +[0-9]+ +cells$' "$out/$unit.stat" | awk '{print $1}' | tail -1)
    flops=$(grep -E '^ +[0-9]+ +(DFF|SDF|ICG)' "$out/$unit.stat" | grep -v ICG | awk '{s += $1} END {print s + 0}')
    if [ -z "$cells" ]; then
        echo "FAIL: no cell count in $out/$unit.stat" >&2
        status=1
        continue
    fi
    printf '%-14s %8s %8s\n' "$unit" "$cells" "$flops" >> "$out/unit_cells.txt"
done
cat "$out/unit_cells.txt"
exit $status

#!/bin/bash
set -euo pipefail

level=$1
design=$2
folder=$3
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
nldm=$PLATFORM_DIR/lib/NLDM

rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(cd -P "$folder" && pwd)
root=$(pwd)

# slow-corner cells and the macros, as in synthesis
libs=()
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        libs+=("$nldm"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)
    done
    libs+=("$nldm"/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)
done
libs+=("$nldm/fakeram_256x128.lib" "$nldm/fakeram_256x64.lib")

read -r top files clocks < <(python3 - "designs/$level.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"], ",".join(design["files"]), ",".join(clock["port"] for clock in design["clocks"]))
PY
)

# the partition is a black box at the top, and test mode is a port only of the partition
boxes=()
constants="scan_en: 0"
if [ "$level" = srf_part ]; then
    constants="scan_en: 0, test_mode: 0"
else
    boxes=(--blackbox srf_part)
fi

# scan outputs are left out on both sides
lib_options=()
for lib in "${libs[@]}"; do
    lib_options+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_options[@]}" "${boxes[@]}" --remove-port scan_out \
    --findings "$folder/findings.txt" -o "$folder/in/ref.v" ${files//,/ } > "$folder/ref.log" 2>&1 \
    || { tail -20 "$folder/ref.log"; exit 1; }

# x in the reference, as from an unwritten memory word, may take any value that serves
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$folder/findings.txt"; then
    golden_x=dont_care
fi

case $design in
    *.odb)
        DATABASE=$design NETLIST=$folder/in/netlist.v \
            laypnr -exit -no_splash -threads "$threads" -log "$folder/netlist.log" tools/netlist.tcl > /dev/null \
            || { tail -20 "$folder/netlist.log"; exit 1; }
        netlist=$folder/in/netlist.v
        ;;
    *)
        netlist=$design
        ;;
esac

python3 - "$netlist" "$folder/in/net.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.compile(r"(module\s+%s\s*\()([^;]*)(\)\s*;)" % re.escape(top))
match = header.search(text)
ports = [port.strip() for port in match.group(2).split(",") if port.strip() != "scan_out"]
text = text[:match.start(2)] + ", ".join(ports) + text[match.end(2):]
text, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
if count != 1:
    sys.exit("no scan_out output in " + source)
open(target, "w").write(text)
PY

quoted=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@LIBS@|${quoted%, }|" -e "s|@CLOCKS@|${clocks//,/, }|" \
    -e "s|@CONSTANTS@|$constants|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    "$root/tools/equiv.job" > "$folder/job.yaml"

cd "$folder"
start=$SECONDS
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
echo "equivalence $level $(basename "$design"): exit $status after $((SECONDS - start)) s"
exit $status

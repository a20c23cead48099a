#!/bin/bash
# Proves a layout netlist equal to the RTL: eqcheck.sh TOP NETLIST FILE_LIST WORK_DIR
set -euo pipefail
top=$1
netlist=$2
file_list=$3
work=$(realpath -m "$4")
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

rm -rf "$work"
mkdir -p "$work/in"

# The checker refuses links and inputs in its own folder, so real copies go one folder below it.
cat "$platform/sg13g2_stdcell_slow_1p08V_125C.lib" > "$work/in/cells.lib"
libs=(--lib "$work/in/cells.lib")
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    view=$platform/${macro}_slow_1p08V_125C.lib
    [ -f "$view" ] || view=$sram/${macro}_slow_1p08V_125C.lib
    cp "$view" "$work/in/$macro.lib"
    libs+=(--lib "$work/in/$macro.lib")
done

# The scan outputs leave both sides: the reference drops the port, the netlist keeps it as an inner net.
gatesyn ref --top "$top" "${libs[@]}" --remove-port 'scan_out' --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $(cat "$file_list")
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header, rest = text.split(");", 1)
header = re.sub(r"\s*\bscan_out\b\s*,?", "", header).rstrip().rstrip(",")
rest = re.sub(r"^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)", r"\1wire\2", rest, count=1, flags=re.M)
open(sys.argv[2], "w").write(header + ");" + rest)
PYTHON
lib_list=$(cd "$work" && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)
sed -e "s/@TOP@/$top/" -e "s/@THREADS@/${THREADS:-4}/" -e "s|\['in/cells.lib'\]|[$lib_list]|" "$(dirname "$0")/eqcheck_job.yaml" > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml --keep proof

#!/bin/bash
# tools/eqcheck/prove.sh TOP DATABASE STAGES OUT FILES..
set -euo pipefail
top=$1
database=$2
stages=$3
out=$4
shift 4
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$out")
rm -rf "$work"
mkdir -p "$work/in"

# scan outputs are driven only once the chains are stitched, so both sides lose them
gatesyn ref --top "$top" --lib "$liberty" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1
DATABASE=$(realpath "$database") NETLIST="$work/in/placed.v" \
  laypnr -no_init -exit tools/eqcheck/netlist.tcl > "$work/netlist.log" 2>&1
python3 - "$work/in/placed.v" "$work/in/netlist.v" "$top" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(sys.argv[3]), text, re.S)
ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit("scan_out is not an output of the placed netlist")
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$(realpath "$stages")" "$work/in/stages"
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|$liberty|" tools/eqcheck/job.yaml > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
if [ "$status" -ne 0 ]; then
  echo "eqcheck: $top not proved equal (exit $status), see $work/run.log"
  exit 1
fi

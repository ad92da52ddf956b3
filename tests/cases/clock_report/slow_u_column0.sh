#!/bin/bash
# usage: tests/cases/clock_report/slow_u_column0.sh FOLDER
# a copy of the top whose cell before u_column0's clock pin is a delay gate,
# with the extracted wires of the top unchanged
set -eu
folder=$1
top=build/periphery
mkdir -p "$folder/periphery"
for corner in ss_100C_1v60 ff_n40C_1v95; do
  ln -sf "$(realpath "$top/7_final_$corner.spef")" "$folder/periphery/7_final_$corner.spef"
done
python3 - "$top/7_final.v" "$folder/periphery/7_final.v" <<'PY'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
pin = re.search(r"column_readout\s+u_column0\s*\(\s*\.clk\(([^)\s]+)\)", text)
if not pin:
    sys.exit("no clock net at u_column0")
net = re.escape(pin.group(1))
driver = re.compile(r"(sky130_fd_sc_hd__\w+)(\s+\S+\s*\([^;]*\.X\(" + net + r"\))")
if len(driver.findall(text)) != 1:
    sys.exit("not one driver of %s" % pin.group(1))
open(target, "w").write(driver.sub(r"sky130_fd_sc_hd__dlygate4sd3_1\2", text))
PY
echo "u_column0 registers"

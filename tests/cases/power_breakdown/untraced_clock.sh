# one fetch register takes its clock from its own data input, which logic drives
folder=$1
run=build/signoff/column_readout
mkdir -p "$folder/run"
cp -r "$run/report.json" "$run/power" "$folder/run/"
NETLIST=build/column_readout/7_final.v OUT="$folder/7_final.v" python3 -c '
import os
import re
import sys
text = open(os.environ["NETLIST"]).read()
name = re.escape("\\g_dcol[5].u_fetch.fresh$_DFFE_PN0P_")
found = re.search(r"(\n\s*\w+\s+" + name + r"\s+\()(.*?)(\);)", text, re.S)
if not found:
    sys.exit(1)
body = found.group(2)
data = re.search(r"\.D\(([^()]*)\)", body).group(1)
body = re.sub(r"\.CLK\([^()]*\)", lambda match: ".CLK(%s)" % data, body)
open(os.environ["OUT"], "w").write(text[:found.start(2)] + body + text[found.end(2):])'
echo 'FAIL, 1 clocks of .* cannot be traced .*g_dcol\[5\]\.u_fetch\.fresh'

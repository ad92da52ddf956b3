# the hold check of clu_ready left out of the model
$PYTHON - "$1/model.lib" <<'SCRIPT'
import re
import sys

path = sys.argv[1]
text = open(path).read()
pin = re.search(r'pin\("clu_ready"\) \{.*?\n    \}\n', text, re.S)
hold = re.search(r"      timing\(\) \{\s*related_pin : \"clk\";\s*timing_type : hold_rising;.*?\n      \}\n", pin.group(0), re.S)
open(path, "w").write(text.replace(pin.group(0), pin.group(0).replace(hold.group(0), "")))
SCRIPT
echo "input hold: clu_ready (rise|fall) timed in the layout .*, not in the model"

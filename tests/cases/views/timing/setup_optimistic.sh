# the setup tables of clu_ready made 0.1 ns smaller
$PYTHON - "$1/model.lib" <<'SCRIPT'
import re
import sys

path = sys.argv[1]
text = open(path).read()
pin = re.search(r'pin\("clu_ready"\) \{.*?\n    \}\n', text, re.S)
setup = re.search(r"timing_type : setup_rising;.*?\n      \}\n", pin.group(0), re.S)
lowered = re.sub(r"-?\d+\.\d+", lambda value: "%.5f" % (float(value.group(0)) - 0.1), setup.group(0))
spoiled = pin.group(0).replace(setup.group(0), lowered)
open(path, "w").write(text.replace(pin.group(0), spoiled))
SCRIPT
echo "input setup: clu_ready (rise|fall) optimistic by 0\.(09|10)"

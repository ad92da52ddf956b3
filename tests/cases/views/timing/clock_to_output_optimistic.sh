# every clock-to-output table of clu_valid made 0.1 ns smaller
$PYTHON - "$1/model.lib" <<'SCRIPT'
import re
import sys

path = sys.argv[1]
text = open(path).read()
pin = re.search(r'pin\("clu_valid"\) \{.*?\n    \}\n', text, re.S)
spoiled = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)\);",
                 lambda table: table.group(1) + re.sub(r"\d+\.\d+", lambda value: "%.5f" % (float(value.group(0)) - 0.1),
                                                       table.group(2)) + ");",
                 pin.group(0), flags=re.S)
assert spoiled != pin.group(0)
open(path, "w").write(text.replace(pin.group(0), spoiled))
SCRIPT
echo "output max: clu_valid (rise|fall) optimistic by 0\.(09|10)"

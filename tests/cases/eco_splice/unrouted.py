"""The router leaves one two-pin net of the patch without wires: the splice must stop."""
import re
import sys

source, spoiled = sys.argv[1:3]
text = open(source).read()
entry = re.search(r"(?m)^    - eco_seen .*?;\n", text, re.S)
head = entry.group(0).split("+ ROUTED", 1)[0].rstrip() + " ;\n"
open(spoiled, "w").write(text[:entry.start()] + head + text[entry.end():])
print("case: eco_seen left without wires")

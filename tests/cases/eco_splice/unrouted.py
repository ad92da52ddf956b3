"""The router leaves one net of the patch with two or more pins without wires: the splice must stop."""
import re
import sys

source, spoiled, nets_file = sys.argv[1:4]
text = open(source).read()
names = [line.strip() for line in open(nets_file) if line.strip()]
start = text.index("\nNETS ")
for name in names:
    # the DEF may escape a bus index
    forms = {name, name.replace("[", "\\[").replace("]", "\\]")}
    pattern = r"(?m)^    - (?:" + "|".join(re.escape(form) for form in forms) + r") .*?;\n"
    entry = re.compile(pattern, re.S).search(text, start)
    if entry and "+ ROUTED" in entry.group(0) and entry.group(0).split("+ ROUTED", 1)[0].count("(") >= 2:
        break
else:
    sys.exit("case: no routed net of two or more pins among %s" % ", ".join(names))
head = entry.group(0).split("+ ROUTED", 1)[0].rstrip() + " ;\n"
open(spoiled, "w").write(text[:entry.start()] + head + text[entry.end():])
print("case: %s left without wires" % name)

"""A net outside the patch gets another route: the ECO's net comparison must stop."""
import re
import sys

source, spoiled = sys.argv[1:3]
text = open(source).read()
start = text.index("\nNETS ")
entry = re.compile(r"(?m)^    - (net\d+) [^;]*?\+ ROUTED met1 \( (\d+) (\d+) \)", re.S).search(text, start)
x = int(entry.group(2))
moved = entry.group(0)[:entry.start(2) - entry.start()] + str(x + 460) + entry.group(0)[entry.end(2) - entry.start():]
open(spoiled, "w").write(text[:entry.start()] + moved + text[entry.end():])
print("case: the route of %s moved by 0.46 um" % entry.group(1))

"""Put the ECO's routes of the changed nets into the patched layout's DEF."""
import re
import sys

patched_path, routed_path, nets_path, out_path = sys.argv[1:5]
changed = set(open(nets_path).read().split())


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index("\n", start + 1) + 1:end + 1]
    entries = re.split(r"(?m)^(?=    - )", body)
    named = {}
    for entry in entries:
        if entry.strip():
            named[entry.split()[1]] = entry
    return start, end, entries, named


patched = open(patched_path).read()
routed = open(routed_path).read()
start, end, entries, _ = net_entries(patched)
_, _, _, routed_named = net_entries(routed)

missing = [name for name in changed if name not in routed_named]
if missing:
    sys.exit("splice: %d changed nets missing from %s: %s" % (len(missing), routed_path, " ".join(sorted(missing)[:5])))
def pins(entry):
    head = entry.split("+", 1)[0]
    return len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))


unrouted = [name for name in changed if pins(routed_named[name]) >= 2 and "ROUTED" not in routed_named[name]]
if unrouted:
    sys.exit("splice: %d changed nets without wires in %s: %s" % (len(unrouted), routed_path, " ".join(sorted(unrouted)[:5])))

spliced = []
replaced = 0
for entry in entries:
    name = entry.split()[1] if entry.strip() else None
    if name in changed:
        spliced.append(routed_named[name])
        replaced += 1
    else:
        spliced.append(entry)
if replaced != len(changed):
    sys.exit("splice: replaced %d nets of %d" % (replaced, len(changed)))

header_end = patched.index("\n", start + 1) + 1
open(out_path, "w").write(patched[:header_end] + "".join(spliced) + patched[end + 1:])
print("splice: %d nets taken from %s" % (replaced, routed_path))

"""Nets that the ECO routed again, their wire layers before and after, and the masks they touch."""
import re
import sys

base_path, eco_path, nets_path = sys.argv[1:4]
changed = open(nets_path).read().split()
vias = {
    "L1M1": ("li1", "mcon", "met1"),
    "M1M2": ("met1", "via", "met2"),
    "M2M3": ("met2", "via2", "met3"),
    "M3M4": ("met3", "via3", "met4"),
    "M4M5": ("met4", "via4", "met5"),
}


def nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index("\n", start + 1) + 1:end + 1]
    return {entry.split()[1]: entry for entry in re.split(r"(?m)^(?=    - )", body) if entry.strip()}


def layers(entry):
    found = set(re.findall(r"\b(li1|met[1-5])\b", entry))
    for via in re.findall(r"\b(L1M1|M1M2|M2M3|M3M4|M4M5)_\w+", entry):
        found.update(vias[via])
    return found


def length(entry, units):
    """Routed wire length in um; a * repeats the previous coordinate, and patches (RECT) are left out."""
    total = 0
    for segment in re.split(r"\bNEW\b|\+ ROUTED\b", entry)[1:]:
        segment = re.sub(r"RECT\s*\([^)]*\)", "", segment)
        previous = None
        for x, y in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)[^)]*\)", segment):
            point = (int(x) if x != "*" else previous[0], int(y) if y != "*" else previous[1])
            if previous is not None:
                total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return total / units


units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(eco_path).read()).group(1))
base = nets(base_path)
eco = nets(eco_path)
touched = set()
print("%-40s %-34s %-34s %8s %8s" % ("net", "layers before", "layers after", "um before", "um after"))
for name in changed:
    before = layers(base[name]) if name in base else set()
    after = layers(eco[name])
    touched |= before | after
    old_length = length(base[name], units) if name in base else 0.0
    print("%-40s %-34s %-34s %8.1f %8.1f" % (name, " ".join(sorted(before)) or "(new)", " ".join(sorted(after)), old_length, length(eco[name], units)))
others = [name for name in base if name in eco and name not in changed and base[name] != eco[name]]
print("nets rerouted: %d; other nets changed: %d" % (len(changed), len(others)))
print("masks touched: %s" % " ".join(sorted(touched, key=lambda layer: ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"].index(layer))))
if others:
    sys.exit("eco report: %d nets outside the patch differ, the first %s" % (len(others), others[0]))

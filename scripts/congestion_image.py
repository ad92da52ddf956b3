#!/usr/bin/env python3
# python3 scripts/congestion_image.py OUT.ppm FLOORPLAN_LOG GUIDES REPORT [FLOORPLAN_LOG GUIDES REPORT ...]
import re
import sys

gcell = 6.9
pitches = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92, "met5": 3.4}
horizontal = {"met1", "met3", "met5"}
scale = 2
gap = 8


def read_floorplan(path):
    text = open(path).read()
    width, height = map(float, re.search(r"die ([\d.]+) x ([\d.]+) um", text).groups())
    macros = [tuple(map(float, box)) for box in re.findall(r"^macro \S+ \S+ at ([\d.]+) ([\d.]+) to ([\d.]+) ([\d.]+)", text, re.M)]
    return width, height, macros


def read_usage(path, columns, rows, dbu):
    usage = {layer: [[0] * columns for _ in range(rows)] for layer in pitches}
    step = gcell * dbu
    for line in open(path):
        fields = line.split()
        if len(fields) != 5 or fields[4] not in pitches:
            continue
        left, bottom, right, top = (int(value) for value in fields[:4])
        layer = fields[4]
        if layer in horizontal and right - left > step:
            row = int(bottom // step)
            for column in range(int(left // step), int((right - 1) // step) + 1):
                usage[layer][row][column] += 1
        elif layer not in horizontal and top - bottom > step:
            column = int(left // step)
            for row in range(int(bottom // step), int((top - 1) // step) + 1):
                usage[layer][row][column] += 1
    return usage


def read_overflow(path):
    cells = {}
    overflow = None
    for line in open(path):
        found = re.search(r"congestion:(\d+)", line)
        if found:
            overflow = int(found.group(1))
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found and overflow is not None:
            x = (float(found.group(1)) + float(found.group(3))) / 2
            y = (float(found.group(2)) + float(found.group(4))) / 2
            key = (int(x // gcell), int(y // gcell))
            cells[key] = cells.get(key, 0) + overflow
            overflow = None
    return cells


def colour(ratio):
    if ratio < 0:
        return (190, 190, 190)
    if ratio == 0:
        return (255, 255, 255)
    shade = min(ratio, 1.0)
    return (int(255 - 200 * shade), int(255 - 90 * shade), int(255 - 40 * shade))


strips = []
for index in range(2, len(sys.argv), 3):
    width, height, macros = read_floorplan(sys.argv[index])
    columns = int(width // gcell) + 1
    rows = int(height // gcell) + 1
    usage = read_usage(sys.argv[index + 1], columns, rows, 1000)
    overflow = read_overflow(sys.argv[index + 2])
    picture = []
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            x = (column + 0.5) * gcell
            y = (row + 0.5) * gcell
            covered = any(left <= x < right and bottom <= y < top for left, bottom, right, top in macros)
            ratio = 0.0
            for layer, pitch in pitches.items():
                if covered and layer != "met5":
                    continue
                ratio = max(ratio, usage[layer][row][column] / (gcell / pitch))
            shade = colour(ratio)
            if covered and ratio == 0:
                shade = colour(-1)
            if (column, row) in overflow:
                shade = (230, 0, 0) if overflow[(column, row)] < 3 else (110, 0, 0)
            line.append(shade)
        picture.append(line)
    strips.append(picture)

image_width = len(strips[0][0]) * scale
if any(len(picture[0]) * scale != image_width for picture in strips):
    sys.exit("congestion image: the dies differ in width")
image_height = sum(len(picture) * scale + gap for picture in strips) - gap
pixels = bytearray()
for number, picture in enumerate(strips):
    for line in picture:
        row = bytearray()
        for shade in line:
            row += bytes(shade) * scale
        pixels += bytes(row) * scale
    if number < len(strips) - 1:
        pixels += bytes((0, 0, 0)) * (image_width * gap)
with open(sys.argv[1], "wb") as out:
    out.write(b"P6 %d %d 255\n" % (image_width, image_height))
    out.write(pixels)

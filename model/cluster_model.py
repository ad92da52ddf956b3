#!/usr/bin/env python3
import argparse
import sys

DOUBLE_COLUMNS = 32
WINDOWS = 64
WINDOW_PIXELS = 16
REGION_WINDOWS = 4
PIXELS = WINDOWS * WINDOW_PIXELS
CLUSTER_PIXELS = 16

# case file layout, in 32-bit entries for $readmemh
WINDOW_BASE = 0x000
FLAG_BASE = 0x800
MASK_ADDRESS = 0x820
COUNT_ADDRESS = 0x821
WORD_BASE = 0x822
CASE_ENTRIES = WORD_BASE + DOUBLE_COLUMNS * WINDOWS


def pixel_seen(windows, flags, pixel):
    if pixel >= PIXELS:
        return False
    window = pixel // WINDOW_PIXELS
    if not (flags >> (window // REGION_WINDOWS)) & 1:
        return False
    return bool((windows[window] >> (pixel % WINDOW_PIXELS)) & 1)


def double_column_words(index, windows, flags):
    """Words of double-column index in readout order; windows holds its 64 windows, flags its 16 region flags."""
    words = []
    pixel = 0
    while pixel < PIXELS:
        if not pixel_seen(windows, flags, pixel):
            pixel += 1
            continue
        bitmap = 0
        for place in range(CLUSTER_PIXELS - 1):
            if pixel_seen(windows, flags, pixel + 1 + place):
                bitmap |= 1 << place
        column = 2 * index + pixel % 2
        row = pixel // 2
        words.append(column << 24 | row << 15 | bitmap)
        pixel += CLUSTER_PIXELS
    return words


def partition_words(windows, flags, enable):
    """Words of every double-column of a partition, a list per double-column.

    windows holds 64 windows per double-column (entry 64 i + w), flags a 16-bit word per double-column,
    and enable the 32-bit mask of the partition's ring segment.
    """
    words = []
    for index in range(DOUBLE_COLUMNS):
        if (enable >> index) & 1:
            own = windows[index * WINDOWS:(index + 1) * WINDOWS]
            words.append(double_column_words(index, own, flags[index]))
        else:
            words.append([])
    return words


def read_case(path):
    entries = [0] * CASE_ENTRIES
    address = 0
    with open(path) as text:
        for line in text:
            line = line.split("//")[0]
            for item in line.split():
                if item.startswith("@"):
                    address = int(item[1:], 16)
                else:
                    entries[address] = int(item, 16)
                    address += 1
    count = entries[COUNT_ADDRESS]
    return {
        "windows": entries[WINDOW_BASE:WINDOW_BASE + DOUBLE_COLUMNS * WINDOWS],
        "flags": entries[FLAG_BASE:FLAG_BASE + DOUBLE_COLUMNS],
        "mask": entries[MASK_ADDRESS],
        "words": entries[WORD_BASE:WORD_BASE + count],
    }


def case_text(windows, flags, mask, comment):
    """The case file: nonzero windows, flags, mask, and the expected words of the model."""
    words = [word for own in partition_words(windows, flags, mask) for word in own]
    lines = [f"// {comment}"]
    lines.append("// windows, entry 64 x double-column + window")
    for entry, bits in enumerate(windows):
        if bits:
            lines.append(f"@{WINDOW_BASE + entry:03x} {bits:04x}")
    lines.append("// region flags, one entry per double-column")
    lines.append(f"@{FLAG_BASE:03x}")
    lines.extend(f"{bits:04x}" for bits in flags)
    lines.append("// enable mask")
    lines.append(f"@{MASK_ADDRESS:03x} {mask:08x}")
    lines.append("// expected words, by double-column in readout order")
    lines.append(f"@{COUNT_ADDRESS:03x} {len(words):08x}")
    lines.extend(f"{word:08x}" for word in words)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Print the expected cluster words of a case file, or check the words it holds.")
    parser.add_argument("case", help="case file (tests/cases/column_readout/*.hex)")
    parser.add_argument("--check", action="store_true", help="compare the words held in the file with the model")
    arguments = parser.parse_args()

    case = read_case(arguments.case)
    words = partition_words(case["windows"], case["flags"], case["mask"])
    flat = [word for own in words for word in own]
    if not arguments.check:
        for index, own in enumerate(words):
            for word in own:
                print(f"{index:2d} {word:08x}")
        return 0

    if flat == case["words"]:
        print(f"{arguments.case}: {len(flat)} words agree with the model")
        return 0
    for number, (held, expected) in enumerate(zip(case["words"], flat)):
        if held != expected:
            print(f"{arguments.case}: word {number} is {held:08x}, the model gives {expected:08x}")
            break
    else:
        print(f"{arguments.case}: {len(case['words'])} words held, the model gives {len(flat)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

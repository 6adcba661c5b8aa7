#!/usr/bin/env python3
"""Reduce a VCD window to the toggles and high time of every bit under a scope."""

import argparse
import sys


def parse_header(stream, scope):
    """Map each identifier to the bits it names under the scope."""
    path = []
    signals = {}
    scale = None
    prefix = scope.split(".")
    units = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = "".join(words[1:]).replace("$end", "")
            number = text.rstrip("fpnum s")
            scale = float(number) * units[text[len(number):].strip()]
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            if path[: len(prefix)] != prefix:
                continue
            width = int(words[2])
            code = words[3]
            name = ".".join(path[len(prefix):] + [words[4]])
            # The bit range comes as its own word after the name, or not at all
            # for a single bit.
            msb, lsb = width - 1, 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                msb = int(bounds[0])
                lsb = int(bounds[-1])
            if width == 1 and not (len(words) > 6 and words[5].startswith("[")):
                bits = [name]
            else:
                step = 1 if msb >= lsb else -1
                bits = ["%s[%d]" % (name, lsb + step * position) for position in range(width)]
            signals.setdefault(code, []).append(bits)
        elif words[0] == "$enddefinitions":
            if scale is None:
                sys.exit("vcd_activity: no $timescale")
            return signals, scale
    sys.exit("vcd_activity: no $enddefinitions")


def value_of(text, width):
    """Integer value of a binary string; unknown bits count as 0."""
    if len(text) < width:
        fill = text[0] if text[0] in "xzXZ" else "0"
        text = fill * (width - len(text)) + text
    return int(text.translate(str.maketrans("xzXZ", "0000")), 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("table")
    parser.add_argument("--scope", default="gavial_fec_tb.dut")
    options = parser.parse_args()

    with open(options.vcd) as stream:
        signals, scale = parse_header(stream, options.scope)
        width = {code: len(names[0]) for code, names in signals.items()}
        value = {}
        toggles = {code: [0] * width[code] for code in signals}
        high = {code: [0.0] * width[code] for code in signals}
        rise = {code: [0.0] * width[code] for code in signals}
        time = 0
        start = None
        end = None
        initial = False

        def change(code, new):
            old = value.get(code)
            value[code] = new
            if old is None or initial:
                position = 0
                bits = new
                while bits:
                    if bits & 1:
                        rise[code][position] = time
                    bits >>= 1
                    position += 1
                return
            flips = old ^ new
            while flips:
                lowest = flips & -flips
                position = lowest.bit_length() - 1
                toggles[code][position] += 1
                if new & lowest:
                    rise[code][position] = time
                else:
                    high[code][position] += time - rise[code][position]
                flips ^= lowest

        for line in stream:
            head = line[0:1]
            if head == "#":
                time = int(line[1:])
            elif head and head in "01xzXZ":
                code = line[1:].strip()
                if code in signals:
                    change(code, 1 if head == "1" else 0)
            elif head in "bB":
                text, code = line[1:].split()
                if code in signals:
                    change(code, value_of(text, width[code]))
            elif line.startswith("$dumpvars"):
                initial = True
                start = time
            elif line.startswith("$end") and initial:
                initial = False
            elif line.startswith("$dumpoff"):
                end = time
                break
        if end is None:
            end = time

    # Bits still high at the end of the window
    for code, bits in value.items():
        position = 0
        while bits:
            if bits & 1:
                high[code][position] += end - rise[code][position]
            bits >>= 1
            position += 1

    length = end - start
    with open(options.table, "w") as table:
        table.write("window_ps %.1f %.1f\n" % (start * scale, end * scale))
        for code, names in signals.items():
            for bits in names:
                for position, name in enumerate(bits):
                    duty = high[code][position] / length if length else 0.0
                    table.write("%s %d %.4f\n" % (name, toggles[code][position], duty))
    print("vcd_activity: %d bits, window %.1f to %.1f ps" % (sum(len(n) for names in signals.values() for n in names), start * scale, end * scale))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import re
import sys

# The abstract covers each occupied layer with one obstruction, the M5 pins included, so the router finds
# no access point on them. The copy keeps that obstruction but for a notch around each M5 pin on the south
# and north edges.
USAGE = "part_pin_access.py IN.lef OUT.lef"
LAYER = "M5"
SIDE = 0.072       # beside the pin, the spacing to wide metal, which the router takes the obstruction for
END = 0.1          # beyond its inner end, past the end-of-line keep-out
VIA_LAYER = "M6"
VIA_SIDE = 0.2     # room for the via's M6 pad and its wide-metal spacing; 0.06 left every pin without access, 0.1 left 832 spacing markers


def rects_of_layer(block, layer):
    rects = []
    current = None
    for line in block.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            current = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found and current == layer:
            rects.append(tuple(float(value) for value in found.groups()))
    return rects


def replace_layer(obs, layer, pieces):
    body = "".join(f"     RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;\n" for a, b, c, d in pieces)
    old = re.search(rf"(    LAYER {layer} ;\n)(     RECT [^\n]*\n)", obs)
    if not old:
        sys.exit(f"no single {layer} obstruction to replace")
    return obs.replace(old.group(0), old.group(1) + body)


def gaps(low, high, notches):
    """Intervals of [low, high] outside the notches."""
    result = []
    position = low
    for start, end in sorted(notches):
        if start > position:
            result.append((position, min(start, high)))
        position = max(position, end)
    if position < high:
        result.append((position, high))
    return [(start, end) for start, end in result if end - start > 1e-6]


def main(source, target):
    text = open(source).read()
    pins = []
    for block in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        pins.extend(rects_of_layer(block[1], LAYER))

    obs_match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not obs_match:
        sys.exit(f"{source}: no OBS section")
    obstruction = rects_of_layer(obs_match.group(1), LAYER)
    if len(obstruction) != 1:
        sys.exit(f"{source}: expected one {LAYER} obstruction, found {len(obstruction)}")
    x0, y0, x1, y1 = obstruction[0]

    south = [pin for pin in pins if pin[1] <= y0 + 0.05]
    north = [pin for pin in pins if pin[3] >= y1 - 0.05]
    if len(south) + len(north) != len(pins):
        sys.exit(f"{source}: {len(pins) - len(south) - len(north)} {LAYER} pins lie off the south and north edges")
    south_inner = max(pin[3] for pin in south) + END
    north_inner = min(pin[1] for pin in north) - END

    pieces = [(x0, south_inner, x1, north_inner)]
    for start, end in gaps(x0, x1, [(pin[0] - SIDE, pin[2] + SIDE) for pin in south]):
        pieces.append((start, y0, end, south_inner))
    for start, end in gaps(x0, x1, [(pin[0] - SIDE, pin[2] + SIDE) for pin in north]):
        pieces.append((start, north_inner, end, y1))

    patched_obs = replace_layer(obs_match.group(0), LAYER, pieces)

    # The router reaches a block pin only with a via in it, so the M6 obstruction above each pin opens
    # over the pin's own length.
    y0_via, y1_via = rects_of_layer(obs_match.group(1), VIA_LAYER)[0][1::2]
    south_via = max(pin[3] for pin in south)
    north_via = min(pin[1] for pin in north)
    via_pieces = [(x0, south_via, x1, north_via)]
    for start, end in gaps(x0, x1, [(pin[0] - VIA_SIDE, pin[2] + VIA_SIDE) for pin in south]):
        via_pieces.append((start, y0_via, end, south_via))
    for start, end in gaps(x0, x1, [(pin[0] - VIA_SIDE, pin[2] + VIA_SIDE) for pin in north]):
        via_pieces.append((start, north_via, end, y1_via))
    patched_obs = replace_layer(patched_obs, VIA_LAYER, via_pieces)
    header = f"# Written by scripts/part_pin_access.py from {source}: {LAYER} and {VIA_LAYER} obstructions notched at {len(pins)} pins.\n"
    with open(target, "w") as out:
        out.write(header + text.replace(obs_match.group(0), patched_obs))
    print(f"{target}: {len(pins)} {LAYER} pins, {len(pieces)} obstruction rectangles on {LAYER}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(f"usage: {USAGE}")
    main(sys.argv[1], sys.argv[2])

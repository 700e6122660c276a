#!/usr/bin/env python3
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy

USAGE = "usage: ir_map.py OUTPUT_FOLDER SUPPLY_V LEVEL=IR_FOLDER..."

# LIMITS
# Static drop scales with current, so the 3% at 1.25 times peak power is 2.4%
# at peak, shared between the levels as the plan derives it.
PEAK_SCALE = 1.25
TOTAL_PCT = 3.0
SHARE_AT_PEAK_PCT = {"dfea_part": 0.4, "dfea_top": 2.0}
RAILS = ("VDD", "VSS")
MAP_WIDTH = 900
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class CheckError(Exception):
    pass


def read_rail(path, supply, rail):
    """Drop in volts at each pin of the solver's voltage file, with its place."""
    if not path.is_file():
        raise CheckError(f"no file {path}")
    xs, ys, drops, names = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [column.strip() for column in next(reader, [])]
        if header != COLUMNS:
            raise CheckError(f"{path}: unknown header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: unparsed line {','.join(row)[:80]}")
            drop = supply - volts if rail == "VDD" else volts
            # A node above its supply means that the supply given here is not the run's.
            if drop < -1e-4:
                raise CheckError(f"{path}:{number}: {volts} V is beyond the supply of {supply} V on {rail}")
            xs.append(x)
            ys.append(y)
            drops.append(max(drop, 0.0))
            names.append(row[0])
    if not drops:
        raise CheckError(f"{path}: no pin")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops), names


# PICTURE
# A 5 x 7 pixel font for the labels, one string of rows for each character.
GLYPHS = {
    " ": "..... ..... ..... ..... ..... ..... .....",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "####. ....# ....# .###. ....# ....# ####.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... .##.. ..#.. .#...",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    "-": "..... ..... ..... ##### ..... ..... .....",
    "+": "..... ..#.. ..#.. ##### ..#.. ..#.. .....",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    "_": "..... ..... ..... ..... ..... ..... #####",
    "D": "###.. #..#. #...# #...# #...# #..#. ###..",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... .#### #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# ####. #.... #....",
    "q": "..... ..... .##.# #..## .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
}
NO_BREAK = "\u00a0"
TEXT_SCALE = 2
LINE = 7 * TEXT_SCALE
BAR_TOP = 1.2
TICKS = (0.0, 0.25, 0.5, 0.75, 1.0, BAR_TOP)


def colours(fraction):
    """Blue through green and yellow to red at the limit, magenta above it."""
    fraction = numpy.clip(fraction, 0.0, None)
    ramp = numpy.array([[40, 60, 200], [40, 180, 80], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(ramp) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(ramp) - 2)
    weight = (position - low)[..., None]
    result = ramp[low] * (1 - weight) + ramp[low + 1] * weight
    result[fraction > 1.0] = [230, 40, 230]
    return result.astype(numpy.uint8)


def text_mask(text):
    rows = [GLYPHS[" " if character == NO_BREAK else character].split() for character in text]
    mask = numpy.array([[cell == "#" for glyph in rows for cell in glyph[line] + "."] for line in range(7)])
    return mask.repeat(TEXT_SCALE, axis=0).repeat(TEXT_SCALE, axis=1)


def put_text(picture, text, top, left, colour=(0, 0, 0), box=False):
    """Writes text with its top left corner at (top, left), kept inside the picture."""
    mask = text_mask(text)
    height, width = mask.shape
    top = int(min(max(top, 2), picture.shape[0] - height - 2))
    left = int(min(max(left, 2), picture.shape[1] - width - 2))
    if box:
        picture[top - 2:top + height + 2, left - 2:left + width + 1] = [255, 255, 255]
    picture[top:top + height, left:left + width][mask] = colour


def wrap(text, width):
    lines = [""]
    for word in text.split(" "):
        if lines[-1] and len(lines[-1]) + 1 + len(word) > width // (6 * TEXT_SCALE):
            lines.append(word)
        else:
            lines[-1] = f"{lines[-1]} {word}".strip()
    return lines


def figure(value, places):
    return f"{value:.{places}f}".rstrip("0").rstrip(".")


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def draw(path, xs, ys, fraction, supply, limit_pct, title):
    """Worst fraction of the limit in each pixel, the worst pin marked, and a scale bar from 0 to the
    limit and beyond, labelled in mV and in % of the supply."""
    span_x = max(xs.max() - xs.min(), 1e-3)
    span_y = max(ys.max() - ys.min(), 1e-3)
    width = MAP_WIDTH
    height = max(int(width * span_y / span_x), 40)
    column = ((xs - xs.min()) / span_x * (width - 1)).astype(int)
    row = ((ys.max() - ys) / span_y * (height - 1)).astype(int)
    worst = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst, (row, column), fraction)

    # Pins are sparse at this scale, so each is widened to its neighbours.
    for _ in range(2):
        grown = worst.copy()
        grown[1:, :] = numpy.maximum(grown[1:, :], worst[:-1, :])
        grown[:-1, :] = numpy.maximum(grown[:-1, :], worst[1:, :])
        grown[:, 1:] = numpy.maximum(grown[:, 1:], worst[:, :-1])
        grown[:, :-1] = numpy.maximum(grown[:, :-1], worst[:, 1:])
        worst = grown

    picture = colours(worst)
    picture[worst < 0] = [235, 235, 235]

    # WORST PIN
    # A white frame keeps the marker whole when the worst pin is on the edge.
    frame = 14
    picture = numpy.pad(picture, ((frame, frame), (frame, frame), (0, 0)), constant_values=255)
    height, width, _ = picture.shape
    index = int(numpy.argmax(fraction))
    centre_row, centre_column = row[index] + frame, column[index] + frame
    distance = numpy.hypot(*numpy.ogrid[-centre_row:height - centre_row, -centre_column:width - centre_column])
    picture[(distance >= 8.5) & (distance < 11.5)] = [0, 0, 0]
    picture[(distance >= 11.5) & (distance < 13.5)] = [255, 255, 255]
    percent = fraction[index] * limit_pct
    label = f"worst {10.0 * percent * supply:.2f} mV, {percent:.3f}%"
    label_width = len(label) * 6 * TEXT_SCALE
    left = centre_column + 18 if centre_column + 18 + label_width < width else centre_column - 18 - label_width
    put_text(picture, label, centre_row - LINE // 2, left, box=True)

    # SCALE
    margin = 6 * TEXT_SCALE
    span = width - 2 * margin
    bar = numpy.full((16, width), -1.0)
    bar[:, margin:width - margin] = numpy.linspace(0.0, BAR_TOP, span)
    bar_pixels = colours(bar)
    bar_pixels[bar < 0] = [255, 255, 255]
    caption = wrap(f"{title}: static drop at {PEAK_SCALE} x peak power, in mV and in % of the {supply:.2f}{NO_BREAK}V "
                   f"supply. Limit {figure(limit_pct, 3)}% at the red end, magenta above.", width - 2 * margin)
    scale = numpy.full((6 + 2 * (LINE + 4) + 6 + len(caption) * (LINE + 4) + 4, width, 3), 255, dtype=numpy.uint8)
    for tick in TICKS:
        at = margin + int(round(tick / BAR_TOP * (span - 1)))
        scale[0:5, at - 1:at + 1] = [0, 0, 0]
        percent = tick * limit_pct
        for line, text in enumerate((f"{figure(10.0 * percent * supply, 2)} mV", f"{figure(percent, 3)}%")):
            put_text(scale, text, 7 + line * (LINE + 4), at - len(text) * 3 * TEXT_SCALE)
    for line, text in enumerate(caption):
        put_text(scale, text, 7 + 2 * (LINE + 4) + 6 + line * (LINE + 4), margin)

    gap = numpy.full((4, width, 3), 255, dtype=numpy.uint8)
    write_png(path, numpy.concatenate([picture, gap, bar_pixels, scale]))


# CHECK
def main():
    if len(sys.argv) < 4:
        sys.exit(USAGE)
    output = Path(sys.argv[1])
    supply = float(sys.argv[2])
    levels = [argument.split("=", 1) for argument in sys.argv[3:]]
    output.mkdir(parents=True, exist_ok=True)
    failures = []
    worst = {}
    lines = [f"supply {supply} V, drops scaled by {PEAK_SCALE} from the run's peak-power workload",
             f"{'level':10} {'rail':4} {'pins':>8} {'mV':>8} {'% peak':>7} {'% x1.25':>8} {'limit':>6}  worst pin"]

    for level, folder in levels:
        if level not in SHARE_AT_PEAK_PCT:
            failures.append(f"{level}: no share of the IR limit")
            continue
        limit = SHARE_AT_PEAK_PCT[level] * PEAK_SCALE
        for rail in RAILS:
            try:
                xs, ys, drops, names = read_rail(Path(folder) / f"{rail}.voltage.csv", supply, rail)
            except CheckError as error:
                failures.append(f"{level} {rail}: {error}")
                continue
            scaled = 100.0 * drops * PEAK_SCALE / supply
            index = int(numpy.argmax(drops))
            worst[(level, rail)] = scaled[index]
            lines.append(f"{level:10} {rail:4} {len(drops):8d} {1e3 * drops[index]:8.2f} "
                         f"{100.0 * drops[index] / supply:7.3f} {scaled[index]:8.3f} {limit:6.2f}  "
                         f"{names[index]} ({xs[index]:.1f}, {ys[index]:.1f})")
            draw(output / f"{level}_{rail}.png", xs, ys, scaled / limit, supply, limit, f"{level} {rail}")
            if scaled[index] > limit:
                failures.append(f"{level} {rail}: {scaled[index]:.3f}% at 1.25 times peak, over {limit:.2f}%")

    # Drops of the levels add at a partition's cells.
    for rail in RAILS:
        parts = [worst.get((level, rail)) for level in SHARE_AT_PEAK_PCT]
        if None in parts:
            failures.append(f"{rail}: total not known, a level has no drop")
            continue
        total = sum(parts)
        lines.append(f"{'total':10} {rail:4} {'':8} {'':8} {total / PEAK_SCALE:7.3f} {total:8.3f} {TOTAL_PCT:6.2f}")
        if total > TOTAL_PCT:
            failures.append(f"{rail}: {total:.3f}% over both levels, over {TOTAL_PCT}%")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"ir map: {'FAIL' if failures else 'PASS'}")
    (output / "ir_map.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

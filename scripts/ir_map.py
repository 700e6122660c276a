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


def draw(path, xs, ys, fraction):
    """Worst fraction of the limit in each pixel, with a scale bar from 0 to the limit and beyond."""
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
    bar = numpy.tile(numpy.linspace(0.0, 1.2, width), (16, 1))
    gap = numpy.full((4, width, 3), 255, dtype=numpy.uint8)
    write_png(path, numpy.concatenate([picture, gap, colours(bar)]))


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
            draw(output / f"{level}_{rail}.png", xs, ys, scaled / limit)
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

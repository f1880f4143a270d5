#!/usr/bin/env python3
"""Heat map of the static IR drop of one supply net, from the IR analysis's NET.voltage.csv."""

import argparse
import math
import pathlib
import struct
import sys
import tomllib
import zlib

import numpy

VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
SUPPLY_VOLTS = 0.7
NOMINAL_VOLTS = {"VDD": SUPPLY_VOLTS, "VSS": 0.0}
DEFAULT_LIMITS = pathlib.Path(__file__).resolve().parent.parent / "signoff" / "zdec.limits.toml"

# Palette
BACKGROUND = 0
EMPTY = 1
OVER = 2
INK = 3
MARK = 4
RAMP_START = 5
RAMP_STEPS = 48
SPECIAL_COLOURS = [(255, 255, 255), (200, 200, 200), (228, 26, 28), (0, 0, 0), (255, 255, 255)]
RAMP_STOPS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]

# Layout in pixels
SCALE = 2
MARGIN = 8
TITLE_HEIGHT = 14
BAR_GAP = 10
BAR_WIDTH = 14
OVER_BOX = 14
LABEL_GAP = 4
LABEL_WIDTH = 36

GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    ">": ["01000", "00100", "00010", "00001", "00010", "00100", "01000"],
    " ": ["00000"] * 7,
}


class InputError(Exception):
    pass


def read_voltages(path):
    if not path.is_file():
        raise InputError(f"missing file {path}")
    names, xs, ys, volts = [], [], [], []
    with path.open() as lines:
        header = lines.readline().rstrip("\r\n")
        if header != VOLTAGE_HEADER:
            raise InputError(f"{path}:1: expected the header '{VOLTAGE_HEADER}', found '{header}'")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\r\n").split(",")
            try:
                if len(fields) != 6 or not fields[0]:
                    raise ValueError
                x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
                if not all(map(math.isfinite, (x, y, voltage))):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.rstrip()}'") from None
            names.append(fields[0])
            xs.append(x)
            ys.append(y)
            volts.append(voltage)
    if not volts:
        raise InputError(f"{path}: no terminals")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_limit(path):
    if not path.is_file():
        raise InputError(f"missing file {path}")
    try:
        percent = tomllib.loads(path.read_text())["limits"]["ir_drop_pct"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError(f"{path}: no [limits] ir_drop_pct ({error})") from None
    return percent / 100 * SUPPLY_VOLTS


def read_bumps(path, net):
    if not path.is_file():
        raise InputError(f"missing file {path}")
    try:
        points = tomllib.loads(path.read_text())["power"]["sources"][net]
        return [(float(x), float(y)) for _layer, x, y in points]
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no feed points for {net} under [power.sources] ({error})") from None


def bin_drops(xs, ys, drops, bin_size):
    columns = int(numpy.ceil(xs.max() / bin_size)) + 1
    rows = int(numpy.ceil(ys.max() / bin_size)) + 1
    column = numpy.clip((xs / bin_size).astype(int), 0, columns - 1)
    row = numpy.clip((ys / bin_size).astype(int), 0, rows - 1)
    worst = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(worst, (row, column), drops)
    return worst


def ramp_colour(fraction):
    position = fraction * (len(RAMP_STOPS) - 1)
    index = min(int(position), len(RAMP_STOPS) - 2)
    share = position - index
    low, high = RAMP_STOPS[index], RAMP_STOPS[index + 1]
    return tuple(round(a + (b - a) * share) for a, b in zip(low, high))


def draw_text(image, text, left, top):
    for character in text:
        glyph = numpy.array([[bit == "1" for bit in row] for row in GLYPHS[character]])
        image[top:top + 7, left:left + 5][glyph] = INK
        left += 6


def draw_cross(image, x, y):
    rows, columns = image.shape
    for offset in range(-3, 4):
        for row, column in ((y, x + offset), (y + offset, x)):
            if 0 <= row < rows and 0 <= column < columns:
                image[row, column] = MARK


def render(worst, limit, net, bump_points, bin_size):
    rows, columns = worst.shape
    map_height, map_width = rows * SCALE, columns * SCALE
    width = MARGIN + map_width + BAR_GAP + BAR_WIDTH + LABEL_GAP + LABEL_WIDTH + MARGIN
    height = MARGIN + TITLE_HEIGHT + OVER_BOX + map_height + MARGIN
    image = numpy.full((height, width), BACKGROUND, dtype=numpy.uint8)

    # Map, north up
    level = numpy.clip((worst / limit * RAMP_STEPS).astype(int), 0, RAMP_STEPS - 1)
    cells = numpy.where(worst < 0, EMPTY, numpy.where(worst > limit, OVER, RAMP_START + level))
    cells = numpy.flipud(cells).repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    map_top = MARGIN + TITLE_HEIGHT + OVER_BOX
    image[map_top:map_top + map_height, MARGIN:MARGIN + map_width] = cells

    # Bump feed points
    map_view = image[map_top:map_top + map_height, MARGIN:MARGIN + map_width]
    for x, y in bump_points:
        draw_cross(map_view, int(x / bin_size * SCALE), map_height - 1 - int(y / bin_size * SCALE))

    # Colour bar with the over-limit box on top
    bar_left = MARGIN + map_width + BAR_GAP
    for pixel in range(map_height):
        step = min(int((map_height - 1 - pixel) / map_height * RAMP_STEPS), RAMP_STEPS - 1)
        image[map_top + pixel, bar_left:bar_left + BAR_WIDTH] = RAMP_START + step
    image[map_top - OVER_BOX:map_top - 2, bar_left:bar_left + BAR_WIDTH] = OVER

    # Labels
    label_left = bar_left + BAR_WIDTH + LABEL_GAP
    draw_text(image, net, MARGIN, MARGIN)
    draw_text(image, "mV", label_left, MARGIN)
    draw_text(image, f">{1e3 * limit:.1f}", label_left, map_top - OVER_BOX + 2)
    for fraction in (0.0, 0.5, 1.0):
        row = map_top + map_height - 1 - int(fraction * (map_height - 1))
        top = min(max(row - 3, map_top), map_top + map_height - 7)
        label = f"{1e3 * limit * fraction:.1f}" if fraction else "0"
        draw_text(image, label, label_left, top)
    return image


def palette():
    colours = list(SPECIAL_COLOURS)
    colours += [ramp_colour(step / (RAMP_STEPS - 1)) for step in range(RAMP_STEPS)]
    return bytes(value for colour in colours for value in colour)


def write_png(path, image):
    height, width = image.shape

    # Each row is stored as is, or as its difference from the row above when the map repeats it.
    raw = bytearray()
    previous = None
    for row in image:
        if previous is not None and numpy.array_equal(row, previous):
            raw += b"\x02" + bytes(width)
        else:
            raw += b"\x00" + row.tobytes()
        previous = row

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette())
                     + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage", type=pathlib.Path, help="NET.voltage.csv of the IR analysis")
    parser.add_argument("--output", type=pathlib.Path, required=True, help="PNG to write")
    parser.add_argument("--bumps", type=pathlib.Path, help="bump feed points, as in signoff/zdec_bumps.toml")
    parser.add_argument("--limits", type=pathlib.Path, default=DEFAULT_LIMITS, help="limits file with ir_drop_pct")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um (default 1)")
    arguments = parser.parse_args()

    try:
        net = arguments.voltage.name.removesuffix(".voltage.csv")
        if net not in NOMINAL_VOLTS:
            raise InputError(f"{arguments.voltage}: expected VDD.voltage.csv or VSS.voltage.csv")
        limit = read_limit(arguments.limits)
        bump_points = read_bumps(arguments.bumps, net) if arguments.bumps else []
        names, xs, ys, volts = read_voltages(arguments.voltage)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1

    drops = numpy.abs(NOMINAL_VOLTS[net] - volts)
    worst = int(numpy.argmax(drops))
    write_png(arguments.output, render(bin_drops(xs, ys, drops, arguments.bin), limit, net, bump_points, arguments.bin))

    worst_mv = 1e3 * drops[worst]
    worst_percent = 100 * drops[worst] / SUPPLY_VOLTS
    print(f"{net}  worst drop {worst_mv:.2f} mV ({worst_percent:.2f}%)  at x {xs[worst]:.2f} y {ys[worst]:.2f} um"
          f"  in {names[worst]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

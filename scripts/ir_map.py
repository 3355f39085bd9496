"""Static IR drop map of a sign-off run, as a PNG.

Reads the per-pin voltages that sign-off's IR check writes (ir/VDD.voltage.csv
and ir/VSS.voltage.csv), takes the worst drop of the pins that fall in each
pixel, spreads each pin over the 5 x 5 pixels around it,
and draws VDD above VSS on one scale from no drop (blue) to the worst
drop of either rail (red). Pixels without a pin stay grey. The PNG is written
by ImageMagick's convert from a PPM. A missing file, an unparsed line or an
empty rail stops the script with an error.
"""
import argparse
import csv
import os
import subprocess
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
parser.add_argument("--supply", type=float, default=0.7, help="VDD in volts")
parser.add_argument("--width", type=int, default=1200, help="pixels across the die")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(1)


def read(rail):
    path = os.path.join(arguments.ir, f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"no {path}")
    xs, ys, drops = [], [], []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unexpected header in {path}: {header}")
        for number, row in enumerate(rows, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line {row}")
            xs.append(x)
            ys.append(y)
            drops.append(arguments.supply - volts if rail == "VDD" else volts)
    if not drops:
        fail(f"{path} holds no pin")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


rails = {rail: read(rail) for rail in ("VDD", "VSS")}
x_max = max(float(values[0].max()) for values in rails.values())
y_max = max(float(values[1].max()) for values in rails.values())
scale = arguments.width / x_max
height = int(y_max * scale) + 1
worst = max(float(values[2].max()) for values in rails.values())
if worst <= 0:
    fail("no drop on either rail")

panels = []
for rail in ("VDD", "VSS"):
    xs, ys, drops = rails[rail]
    grid = numpy.full((height, arguments.width), -1.0)
    columns = numpy.minimum((xs * scale).astype(int), arguments.width - 1)
    rows = height - 1 - numpy.minimum((ys * scale).astype(int), height - 1)
    numpy.maximum.at(grid, (rows, columns), drops)
    # each pin covers the 5 x 5 pixels around it, so that single hot pins show
    padded = numpy.pad(grid, 2, constant_values=-1.0)
    grid = numpy.max([padded[2 + dy:2 + dy + height, 2 + dx:2 + dx + arguments.width]
                      for dy in range(-2, 3) for dx in range(-2, 3)], axis=0)
    share = numpy.clip(grid / worst, 0, 1)
    red = numpy.clip(2 * share, 0, 1)
    green = numpy.clip(2 - 2 * share, 0, 1) * numpy.clip(2 * share, 0, 1) ** 0.5
    blue = numpy.clip(1 - 2 * share, 0, 1)
    image = numpy.stack([red, green, blue], axis=-1) * 255
    image[grid < 0] = 64
    panels.append(image.astype(numpy.uint8))
    panels.append(numpy.full((4, arguments.width, 3), 255, dtype=numpy.uint8))
picture = numpy.concatenate(panels[:-1])

ppm = arguments.output + ".ppm"
with open(ppm, "wb") as out:
    out.write(f"P6 {picture.shape[1]} {picture.shape[0]} 255\n".encode())
    out.write(picture.tobytes())
subprocess.run(["convert", ppm, arguments.output], check=True)
os.remove(ppm)
print(f"ir_map: {arguments.output}, VDD above VSS, worst drop {worst * 1000:.2f} mV is red")

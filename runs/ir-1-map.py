#!/usr/bin/env python3
import subprocess
import sys
import tempfile

import numpy

DIE_UM = (284.472, 237.06)
BIN_UM = 1.08
FULL_SCALE_MV = 30.0
LIMIT_MV = 21.0
SCALE = 2


def colour(drop_mv):
    stops = numpy.array([0.0, 0.25, 0.5, 0.7, 1.0])
    red = numpy.array([20, 30, 250, 255, 150])
    green = numpy.array([30, 160, 230, 90, 0])
    blue = numpy.array([120, 200, 40, 20, 20])
    level = numpy.clip(drop_mv / FULL_SCALE_MV, 0, 1)
    return numpy.stack([numpy.interp(level, stops, channel) for channel in (red, green, blue)], axis=-1)


# Worst drop of every 1.08 um bin, from the instance pins of signoff's NET.voltage.csv
def drop_grid(path, rail, supply):
    columns = int(DIE_UM[0] / BIN_UM) + 1
    rows = int(DIE_UM[1] / BIN_UM) + 1
    data = numpy.genfromtxt(path, delimiter=",", skip_header=1, usecols=(3, 4, 5))
    drop = (supply - data[:, 2] if rail == "VDD" else data[:, 2]) * 1000.0
    column = (data[:, 0] / BIN_UM).astype(int)
    row = rows - 1 - (data[:, 1] / BIN_UM).astype(int)
    flat = numpy.full(rows * columns, -1.0)
    numpy.maximum.at(flat, row * columns + column, drop)
    return flat.reshape(rows, columns), drop.max()


def write_ppm(path, image):
    with open(path, "wb") as stream:
        stream.write(b"P6 %d %d 255\n" % (image.shape[1], image.shape[0]))
        stream.write(image.astype(numpy.uint8).tobytes())


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: ir-1-map.py OUT.png SUPPLY_V TITLE:VDD|VSS:NET.voltage.csv ...")
    out, supply, panels = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
    work = tempfile.mkdtemp()

    # PANELS
    files = []
    for index, panel in enumerate(panels):
        title, rail, path = panel.split(":", 2)
        grid, worst = drop_grid(path, rail, supply)
        image = colour(grid)
        image[grid < 0] = 255
        image = numpy.repeat(numpy.repeat(image, SCALE, axis=0), SCALE, axis=1)
        write_ppm(f"{work}/panel{index}.ppm", image)
        label = f"{title} {rail}, worst {worst:.1f} mV ({worst / supply / 10:.2f}%)"
        subprocess.run(["convert", f"{work}/panel{index}.ppm", "-bordercolor", "white", "-border", "0x24",
                        "-gravity", "north", "-font", "DejaVu-Sans", "-pointsize", "15", "-annotate", "+0+3",
                        label, f"{work}/panel{index}.png"], check=True)
        files.append(f"{work}/panel{index}.png")

    # SCALE BAR
    bar = colour(numpy.linspace(0, FULL_SCALE_MV, 600))
    strip = numpy.repeat(bar[numpy.newaxis, :, :], 16, axis=0)
    limit = int(LIMIT_MV / FULL_SCALE_MV * 599)
    strip[:, limit - 1:limit + 2] = 0
    write_ppm(f"{work}/bar.ppm", strip)
    subprocess.run(["convert", f"{work}/bar.ppm", "-bordercolor", "white", "-border", "40x22",
                    "-font", "DejaVu-Sans", "-pointsize", "14",
                    "-gravity", "southwest", "-annotate", "+30+2", "0 mV",
                    "-gravity", "south", "-annotate", f"+{limit - 300}+2", f"{LIMIT_MV:.0f} mV (3%)",
                    "-gravity", "southeast", "-annotate", "+22+2", f"{FULL_SCALE_MV:.0f} mV",
                    f"{work}/bar.png"], check=True)

    # TWO PANELS A ROW
    rows = []
    for index in range(0, len(files), 2):
        rows.append(f"{work}/row{index}.png")
        subprocess.run(["convert", *files[index:index + 2], "+append", rows[-1]], check=True)
    subprocess.run(["convert", *rows, f"{work}/bar.png", "-background", "white", "-gravity", "center",
                    "-append", "-colors", "64", out], check=True)


if __name__ == "__main__":
    main()

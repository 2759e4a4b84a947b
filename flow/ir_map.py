#!/usr/bin/env python3
"""IR-drop maps of each rail from the node voltages that signoff's ir check writes.

usage: ir_map.py IR_FOLDER OUT_FOLDER SUPPLY_VOLTS [BIN_UM]

Each NET.voltage.csv gives one picture (OUT_FOLDER/NET.png, worst drop in each bin, white
for none and dark red for the worst) and one line in OUT_FOLDER/summary.rpt.
"""
import csv
import pathlib
import subprocess
import sys


def fail(message):
    print(f"IR MAP FAIL {message}")
    sys.exit(1)


def column(header, *names):
    lowered = [name.strip().lower() for name in header]
    for name in names:
        for index, text in enumerate(lowered):
            if text == name or text.startswith(name + " "):
                return index
    fail(f"no column {names[0]} in {header}")


def read_nodes(path):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if len(rows) < 2:
        fail(f"{path} holds no nodes")
    header = rows[0]
    x_index = column(header, "x", "x location", "x_location")
    y_index = column(header, "y", "y location", "y_location")
    volt_index = column(header, "voltage", "v")
    nodes = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            nodes.append((float(row[x_index]), float(row[y_index]), float(row[volt_index])))
        except (IndexError, ValueError):
            fail(f"{path} line {number} is not a node: {row}")
    return nodes


# White through yellow to dark red
def colour(fraction):
    if fraction <= 0.5:
        return (255, 255, int(255 * (1 - 2 * fraction)))
    return (255 - int(116 * (2 * fraction - 1)), int(255 * (2 - 2 * fraction)), 0)


def draw(nodes, supply, bin_um, picture):
    ground = supply < 0.01
    drops = [(x, y, (v if ground else supply - v)) for x, y, v in nodes]
    width = max(x for x, _, _ in drops) + bin_um
    height = max(y for _, y, _ in drops) + bin_um
    columns = int(width / bin_um) + 1
    rows = int(height / bin_um) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in drops:
        row, col = int(y / bin_um), int(x / bin_um)
        if worst[row][col] is None or drop > worst[row][col]:
            worst[row][col] = drop
    peak = max(drop for _, _, drop in drops)
    scale = peak if peak > 0 else 1.0
    lines = [f"P3 {columns} {rows} 255"]
    for row in reversed(range(rows)):
        pixels = []
        for col in range(columns):
            value = worst[row][col]
            red, green, blue = (235, 235, 235) if value is None else colour(max(value, 0) / scale)
            pixels.append(f"{red} {green} {blue}")
        lines.append(" ".join(pixels))
    portable = picture.with_suffix(".ppm")
    portable.write_text("\n".join(lines) + "\n")
    scale_up = max(1, 800 // columns)
    subprocess.run(["convert", str(portable), "-scale", f"{scale_up * 100}%", str(picture)], check=True)
    portable.unlink()
    top = max(drops, key=lambda node: node[2])
    return peak, top


def main():
    if len(sys.argv) < 4:
        fail(__doc__.strip().splitlines()[2])
    folder = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    supply = float(sys.argv[3])
    bin_um = float(sys.argv[4]) if len(sys.argv) > 4 else 2.0
    files = sorted(folder.glob("*.voltage.csv"))
    if not files:
        fail(f"no voltage files in {folder}")
    out.mkdir(parents=True, exist_ok=True)
    summary = []
    for path in files:
        net = path.name[: -len(".voltage.csv")]
        nodes = read_nodes(path)
        is_ground = net.upper().startswith("VSS") or net.upper().startswith("GND")
        peak, (x, y, _) = draw(nodes, 0.0 if is_ground else supply, bin_um, out / f"{net}.png")
        line = f"{net} nodes {len(nodes)} worst_drop_mv {peak * 1000:.2f} worst_drop_pct {100 * peak / supply:.3f} at {x:.1f} {y:.1f}"
        summary.append(line)
        print(line)
    (out / "summary.rpt").write_text("\n".join(summary) + "\n")


main()

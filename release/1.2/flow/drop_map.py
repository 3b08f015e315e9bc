"""Static drop map of one supply net, drawn from a voltage file with x, y and voltage columns"""
import csv
import struct
import sys
import zlib


def column(header, *names):
    for index, name in enumerate(header):
        key = name.strip().lower()
        if any(key == want or key.startswith(want) for want in names):
            return index
    raise SystemExit(f"drop_map: no column {names[0]} in {header}")


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 140)), (0.33, (0, 160, 90)), (0.66, (240, 220, 0)), (1.0, (220, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (5, 6):
        raise SystemExit("usage: drop_map.py VOLTAGE_CSV NET SUPPLY_VOLTS OUT_PNG [BIN_UM]")
    source, net, supply, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    bin_um = float(sys.argv[5]) if len(sys.argv) == 6 else 1.0
    ground = net.upper().startswith("VSS") or net.upper().startswith("GND")

    with open(source, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        x_col = column(header, "x")
        y_col = column(header, "y")
        v_col = column(header, "voltage", "v")
        nodes = []
        for line, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[x_col]), float(row[y_col]), float(row[v_col])
            except (ValueError, IndexError):
                raise SystemExit(f"drop_map: {source}:{line}: unreadable row {row}")
            nodes.append((x, y, volts if ground else supply - volts))
    if not nodes:
        raise SystemExit(f"drop_map: {source} holds no nodes")

    x_max = max(x for x, _, _ in nodes)
    y_max = max(y for _, y, _ in nodes)
    columns, lines = int(x_max / bin_um) + 1, int(y_max / bin_um) + 1
    worst = [[None] * columns for _ in range(lines)]
    for x, y, drop in nodes:
        i, j = int(y / bin_um), int(x / bin_um)
        if worst[i][j] is None or drop > worst[i][j]:
            worst[i][j] = drop

    # Blue at no drop through green and yellow to red at 2% of the supply, white above it
    scale = max(1, 600 // columns)
    limit = 0.02 * supply
    rows = []
    for i in reversed(range(lines)):
        row = []
        for j in range(columns):
            pixel = (0, 0, 0) if worst[i][j] is None else colour(worst[i][j] / limit)
            row.extend([pixel] * scale)
        rows.extend([row] * scale)
    write_png(target, columns * scale, lines * scale, rows)
    peak = max(drop for _, _, drop in nodes)
    print(f"drop_map: {net} worst {peak * 1000:.2f} mV ({peak / supply * 100:.2f}%) over {len(nodes)} nodes, {target}")


main()

#!/usr/bin/env python3
import argparse
import collections
import re
import struct
import zlib

# Lane units first, then the top's, so that both pictures agree.
UNIT_COLORS = {
    "u_interpolator": (255, 127, 14),
    "u_ffe": (140, 86, 75),
    "u_dfe": (23, 190, 207),
    "u_detector": (188, 189, 34),
    "u_loop_filter": (255, 187, 120),
    "u_adaptation": (174, 199, 232),
    "u_acquisition": (227, 119, 194),
    "u_checker": (31, 119, 180),
    "u_capture": (214, 39, 40),
    "u_pattern": (214, 39, 40),
    "u_log": (44, 160, 44),
    "u_regs": (148, 103, 189),
    "u_gate": (0, 0, 0),
    "ports": (120, 120, 120),
    "u_histogram": (255, 152, 150),
    "g_counters": (152, 223, 138),
    "g_bus": (0, 100, 0),
    "u_top_registers": (90, 40, 140),
    "u_reg_core": (140, 0, 60),
    "u_reg_port": (140, 0, 60),
    "u_bus_control": (0, 90, 120),
}
OTHER = (190, 190, 190)
BACKGROUND = (250, 250, 250)
CORE = (236, 236, 236)
SRAM = (60, 60, 60)
OUTLINE = (0, 0, 0)
PIN = (220, 0, 0)
CLOCK = (0, 0, 0)


def unit_of(name):
    parts = name.split("/")
    if len(parts) == 1:
        if re.match(r"(hold|place|rebuffer|split|clkbuf|input|output|_)", name):
            return None
        return "ports"
    first = re.sub(r"\[\d+\]", "", parts[0]).split(".")[0]
    if first == "u_datapath" and len(parts) > 2:
        return parts[1]
    return first


def read_dump(path):
    design = {"insts": [], "pins": [], "nets": [], "die": None}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die":
                design["die"] = tuple(map(float, fields[1:5]))
            elif fields[0] == "inst":
                kind = fields[1]
                box = tuple(map(float, fields[2:6]))
                design["insts"].append((kind, box, fields[6]))
            elif fields[0] == "pin" and fields[1] not in ("VDD", "VSS"):
                design["pins"].append(tuple(map(float, fields[2:6])))
            elif fields[0] == "net":
                design["nets"].append(fields[1:])
    return design


def label_cells(design):
    """Unit of every standard cell: its own name, else that of the cells it drives."""
    labels = {}
    for kind, _, name in design["insts"]:
        if kind.startswith("macro:") or kind == "clock":
            continue
        labels[name] = unit_of(name)
    loads = collections.defaultdict(list)
    for names in design["nets"]:
        if names[0] != "-":
            loads[names[0]].extend(names[1:])
    # Each round labels the drivers of labelled cells, from the last round's
    # labels only, so that every unit's cones grow at the same pace.
    for _ in range(64):
        found = {}
        for name, unit in labels.items():
            if unit is not None:
                continue
            votes = collections.Counter(
                labels.get(other) for other in loads[name] if labels.get(other))
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        labels.update(found)
    return labels


class Canvas:
    def __init__(self, die, scale):
        self.x0, self.y0 = die[0], die[1]
        self.scale = scale
        self.width = max(1, int((die[2] - die[0]) * scale + 0.5))
        self.height = max(1, int((die[3] - die[1]) * scale + 0.5))
        self.pixels = bytearray(BACKGROUND * (self.width * self.height))

    def fill(self, box, color, minimum=1):
        left = int((box[0] - self.x0) * self.scale)
        right = max(left + minimum, int((box[2] - self.x0) * self.scale + 0.5))
        bottom = int((box[1] - self.y0) * self.scale)
        top = max(bottom + minimum, int((box[3] - self.y0) * self.scale + 0.5))
        left, right = max(0, left), min(self.width, right)
        bottom, top = max(0, bottom), min(self.height, top)
        row = bytes(color) * (right - left)
        for y in range(bottom, top):
            start = ((self.height - 1 - y) * self.width + left) * 3
            self.pixels[start:start + len(row)] = row

    def outline(self, box, color):
        step = 1.0 / self.scale
        self.fill((box[0], box[1], box[2], box[1] + step), color)
        self.fill((box[0], box[3] - step, box[2], box[3]), color)
        self.fill((box[0], box[1], box[0] + step, box[3]), color)
        self.fill((box[2] - step, box[1], box[2], box[3]), color)

    def save(self, path):
        raw = b"".join(
            b"\x00" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
            for y in range(self.height))

        def chunk(tag, data):
            body = tag + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", header))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def draw_cells(canvas, design, colors, offset=(0.0, 0.0)):
    labels = label_cells(design)
    dx, dy = offset
    for kind, box, name in design["insts"]:
        if kind.startswith("macro:"):
            continue
        moved = (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)
        if kind == "clock":
            canvas.fill(moved, CLOCK)
            continue
        unit = labels.get(name) or "other"
        colors[unit] = colors.get(unit, 0) + 1
        canvas.fill(moved, UNIT_COLORS.get(unit, OTHER))
    for kind, box, _ in design["insts"]:
        if kind.startswith("macro:fakeram"):
            moved = (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)
            canvas.fill(moved, SRAM)


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture from the dump of floorplan_dump.tcl")
    parser.add_argument("dump")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=4.0)
    parser.add_argument("--lane", help="the lane's dump, drawn inside each cdr_lane macro")
    parser.add_argument("--legend", help="file that lists each unit's colour and cell count")
    args = parser.parse_args()

    design = read_dump(args.dump)
    canvas = Canvas(design["die"], args.scale)
    colors = {}
    lane = read_dump(args.lane) if args.lane else None
    for kind, box, _ in design["insts"]:
        if kind == "macro:cdr_lane":
            canvas.fill(box, CORE)
            if lane:
                draw_cells(canvas, lane, colors, (box[0], box[1]))
    draw_cells(canvas, design, colors)
    for kind, box, _ in design["insts"]:
        if kind == "macro:cdr_lane":
            canvas.outline(box, OUTLINE)
    for box in design["pins"]:
        canvas.fill(box, PIN, minimum=2)
    canvas.save(args.png)
    if args.legend:
        with open(args.legend, "w") as handle:
            for unit, count in sorted(colors.items()):
                color = UNIT_COLORS.get(unit, OTHER)
                handle.write("%s #%02x%02x%02x %d cells\n" % ((unit,) + color + (count,)))


if __name__ == "__main__":
    main()

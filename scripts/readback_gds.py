import argparse
import re
import sys

import klayout.db as db


def lef_macro(lef_path, name):
    """ORIGIN and SIZE of the macro in microns, or None if the LEF has no such macro."""
    text = open(lef_path).read()
    match = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not match or match.group(1) != name:
        return None
    body = match.group(2)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        return None
    x0, y0 = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return x0, y0, float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"readback_gds: FAIL {args.level}: {message}")

    # LAYOUT
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"KLayout cannot read {args.gds}: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    print(f"readback_gds: {args.level} top cells {' '.join(tops) or 'none'}")
    if tops != [args.level]:
        fail(f"the top cell must be {args.level} alone, not {' '.join(tops) or 'none'}")
        return 1
    top = layout.top_cell()

    # CONTENT
    layers = [index for index in layout.layer_indexes()
              if not top.bbox_per_layer(index).empty()]
    infos = sorted((layout.get_info(index).layer, layout.get_info(index).datatype) for index in layers)
    names = [f"{layer}/{datatype}" for layer, datatype in infos]
    shapes = sum(top.shapes(index).size() for index in layout.layer_indexes())
    print(f"readback_gds: {args.level} {len(layers)} layers drawn, "
          f"{top.child_instances()} instances and {shapes} shapes in the top cell")
    print(f"readback_gds: {args.level} layers {' '.join(names)}")
    if top.child_instances() == 0 and shapes == 0:
        fail("the top cell is empty")

    # OUTLINE
    box = top.dbbox()
    print(f"readback_gds: {args.level} bounding box ({box.left:.3f} {box.bottom:.3f}) "
          f"to ({box.right:.3f} {box.top:.3f}) um, {box.width():.3f} x {box.height():.3f} um")
    macro = lef_macro(args.lef, args.level)
    if macro is None:
        fail(f"{args.lef} has no MACRO {args.level} with a SIZE")
    else:
        x0, y0, width, height = macro
        print(f"readback_gds: {args.level} LEF origin ({x0:.3f} {y0:.3f}) SIZE {width:.3f} BY {height:.3f} um")
        # One database unit of tolerance, for the rounding of microns.
        grid = layout.dbu
        expected = (-x0 + 0.0, -y0 + 0.0, width - x0, height - y0)
        found = (box.left, box.bottom, box.right, box.top)
        if any(abs(a - b) > grid * 1.01 for a, b in zip(expected, found)):
            text = " ".join(f"{a:.3f}" for a in found)
            outline = " ".join(f"{a:.3f}" for a in expected)
            fail(f"bounding box ({text}) um differs from the LEF outline ({outline}) um")

    if failures:
        print(f"readback_gds: FAIL {args.level}, {len(failures)} failures")
        return 1
    print(f"readback_gds: PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

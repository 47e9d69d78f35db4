import argparse
import bisect
import os
import re
import shlex
import subprocess
import sys
import time

CORNERS = ("SS", "TT", "FF")
KINDS = (
    ("setup", "input to register, setup"),
    ("hold", "input to register, hold"),
    ("clock_to_output_max", "register to output, latest"),
    ("clock_to_output_min", "register to output, earliest"),
    ("clock_tree_max", "clock to register, latest"),
    ("clock_tree_min", "clock to register, earliest"),
)


def liberty_arcs(path):
    """{pin: (capacitance, [(timing_type, related_pin, {table: (index, values)})])} from a timing model."""
    text = open(path).read()
    arcs = {}
    for pin_match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        body = block(text, pin_match.end() - 1)
        capacitance = float(re.search(r"^\s*capacitance\s*:\s*(\S+);", body, re.M).group(1))
        groups = []
        for timing_match in re.finditer(r"timing\(\)\s*\{", body):
            timing = block(body, timing_match.end() - 1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing).group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            tables = {}
            for table_match in re.finditer(r"(\w+)\(\w+\)\s*\{", timing):
                table = block(timing, table_match.end() - 1)
                index = re.search(r'index_1\("([^"]+)"\)', table)
                values = re.search(r'values\("([^"]+)"\)', table)
                tables[table_match.group(1)] = (
                    [float(item) for item in index.group(1).split(",")] if index else None,
                    [float(item) for item in values.group(1).split(",")])
            groups.append((kind, related.group(1) if related else None, tables))
        arcs[pin_match.group(1)] = (capacitance, groups)
    return arcs


def block(text, start):
    """The text between the brace at start and its match."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise ValueError("unbalanced braces in Liberty")


def lookup(table, load):
    """Linear interpolation on the load axis, extrapolated at the ends as the timer does."""
    index, values = table
    if index is None:
        return values[0]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def model_values(arcs, loads):
    """{(kind, port): ps} in the terms of compare_lane_liberty.tcl."""
    found = {}
    for pin, (capacitance, groups) in arcs.items():
        for kind, related, tables in groups:
            if kind in ("setup_rising", "hold_rising"):
                value = max(table[1][0] for table in tables.values())
                found[(kind.split("_")[0], pin)] = value
            elif kind == "rising_edge":
                # The timer adds the pin's own capacitance, which holds the
                # lane's wire to the port, to the load of the net outside.
                load = loads.get(pin, 0.0) + capacitance
                value = max(lookup(tables[name], load) for name in ("cell_rise", "cell_fall") if name in tables)
                found[("clock_to_output_max", pin)] = value
                found[("clock_to_output_min", pin)] = value
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                found[("clock_tree_" + kind[:3], pin)] = lookup(tables["cell_rise"], 0.0)
    return found


def signed(value):
    return f"{round(value, 1) + 0.0:+.1f}"


def place(value, port):
    return "every port" if abs(value) < 0.05 else f"``{port}``"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="the lane's views folder")
    parser.add_argument("--platform", default="build/platform")
    parser.add_argument("--work", default="build/checks/lane_liberty")
    parser.add_argument("--sta", default="sta -no_init -no_splash -threads 2 -exit")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    failures = []

    def fail(message):
        failures.append(message)
        print(f"compare_lane_liberty: FAIL {message}")

    # LOADS AND DERATES
    # The outputs are compared at the load that the SDC puts on them. The
    # top's derates, the same as the lane's, scale the model's clock-to-output
    # arcs at the top but not its setup and hold arcs, so that view is shown
    # as well.
    sdc_text = open(os.path.join(args.views, "cdr_lane_func.sdc")).read()
    loads = {}
    for match in re.finditer(r"^set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]", sdc_text, re.M):
        loads[match.group(2)] = float(match.group(1))
    derates = {}
    for side in ("early", "late"):
        match = re.search(rf"^set_timing_derate -{side} (\S+)$", sdc_text, re.M)
        derates[side] = float(match.group(1)) if match else 1.0
    top_scale = {"clock_to_output_max": derates["late"], "clock_to_output_min": derates["early"]}

    rows = []
    summary = []
    for corner in CORNERS:
        # FLAT TIMING
        log = os.path.join(args.work, f"flat_{corner}.log")
        start = time.time()
        environment = dict(os.environ, CORNER=corner, VIEWS_DIR=args.views,
                           PLATFORM_DIR=args.platform, WORK_DIR=args.work)
        with open(log, "w") as handle:
            code = subprocess.call(shlex.split(args.sta) + ["scripts/compare_lane_liberty.tcl"],
                                   stdout=handle, stderr=subprocess.STDOUT, env=environment)
        print(f"compare_lane_liberty: {corner} flat timing took {time.time() - start:.0f} s")
        flat_file = os.path.join(args.work, f"flat_{corner}.tsv")
        if code != 0 or "compare_lane_liberty: wrote" not in open(log).read():
            fail(f"{corner} flat timing exited with {code}, see {log}")
            continue
        flat = {}
        for line in open(flat_file):
            derate, kind, port, value, far_end = line.rstrip("\n").split("\t")
            flat[(derate, kind, port)] = (float(value), far_end)

        # TIMING MODEL
        lib = os.path.join(args.views, f"cdr_lane_{corner}.lib")
        try:
            model = model_values(liberty_arcs(lib), loads)
        except (OSError, ValueError, AttributeError, KeyError, IndexError) as error:
            fail(f"{lib} does not parse: {error!r}")
            continue

        # Every arc must have its path and every path its arc.
        flat_keys = {(kind, port) for derate, kind, port in flat if derate == "sdc"}
        for kind, port in sorted(set(model) - flat_keys):
            fail(f"{corner} {kind} {port}: the model has an arc, flat timing finds no path")
        for kind, port in sorted(flat_keys - set(model)):
            fail(f"{corner} {kind} {port}: flat timing finds a path, the model has no arc")

        for kind, title in KINDS:
            worst = {}
            count = 0
            for (model_kind, port), value in sorted(model.items()):
                if model_kind != kind or (kind, port) not in flat_keys:
                    continue
                count += 1
                row = [corner, kind, port, f"{value:.1f}"]
                for view, derate, scale in (("sdc", "sdc", 1.0), ("top", "sdc", top_scale.get(kind, 1.0)),
                                            ("none", "none", 1.0)):
                    flat_value, far_end = flat[(derate, kind, port)]
                    difference = value * scale - flat_value
                    row += [f"{flat_value:.1f}", f"{difference:.1f}"]
                    if view not in worst or abs(difference) > abs(worst[view][0]):
                        worst[view] = (difference, port, far_end)
                rows.append(row)
            if count:
                summary.append((corner, title, count, worst["sdc"], worst["top"], worst["none"]))

    # TABLES
    with open(os.path.join(args.work, "lane_liberty.tsv"), "w") as handle:
        handle.write("corner\tkind\tport\tliberty_ps\tflat_ps\tdifference_ps\t"
                     "flat_ps\tdifference_top_derated_ps\tflat_underated_ps\tdifference_underated_ps\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    header = ("Corner", "Path", "Ports", "Difference (ps)", "At",
              "Top derates (ps)", "At", "No derates (ps)", "At")
    lines = []
    for corner, title, count, *views in summary:
        line = [corner, title, str(count)]
        for difference, port, far_end in views:
            line += [signed(difference), place(difference, port)]
        lines.append(line)
    widths = [max(len(item) for item in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(item.ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    table += ["  ".join(item.ljust(width) for item, width in zip(line, widths)).rstrip() for line in lines]
    table.append(rule)
    table_file = os.path.join(args.work, "lane_liberty_table.rst")
    with open(table_file, "w") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(table))

    if failures:
        print(f"compare_lane_liberty: FAIL {len(failures)} failures")
        return 1
    print(f"compare_lane_liberty: PASS {len(rows)} arcs compared, table in {table_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

LEVELS = ("cdr_lane", "turaco_cdr")
LANE_COUNT = 8
RAM_LEFS = "build/platform/lef/fakeram_256x64.lef build/platform/lef/fakeram7_128x64.lef"
RAM_LIBS = "build/platform/lib/NLDM/fakeram_256x64.lib build/platform/lib/NLDM/fakeram7_128x64.lib"


def setting(name, default):
    return os.environ.get(name) or default


def measure(level, work, timeout, script="check_targets", corner="SS"):
    """Figures of one level's database, from an OpenROAD session of its own."""
    rows = work / f"{level}_{script}.tsv"
    rows.unlink(missing_ok=True)
    upper = "LANE" if level == "cdr_lane" else "TOP"
    suffix = "" if corner == "SS" else f"_{corner}"
    environment = dict(os.environ, LEVEL=level, ROWS=str(rows), FLOW_DIR="flow", CORNER=corner,
                       PLATFORM_DIR=setting("PLATFORM_DIR", "build/platform"),
                       ODB=setting(f"{upper}_ODB", f"build/{level}/6_final.odb"),
                       PARASITICS=setting(f"{upper}_PARASITICS{suffix}", f"build/signoff/{level}/parasitics/{corner}.spef"),
                       SDC_FILE=f"constraints/{level}.sdc", THREADS=setting("THREADS", "4"))
    if level == "cdr_lane":
        environment |= {"MACRO_LEFS": RAM_LEFS, "MACRO_LIBS": RAM_LIBS}
    else:
        environment |= {"MACRO_LEFS": setting("LANE_LEF", "build/cdr_lane/views/cdr_lane.lef"),
                        "MACRO_LIBS": setting("LANE_LIB", "build/cdr_lane/views/cdr_lane_@CORNER@.lib")}
    log = work / f"{level}_{script}.log"
    command = shlex.split(setting("OPENROAD", "openroad -no_init -no_splash -exit")) + [f"scripts/{script}.tcl"]
    try:
        with open(log, "w") as stream:
            code = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return {}, [f"{level}: OpenROAD timed out after {timeout} s, see {log}"]
    figures, notes, errors = {}, {}, []
    if rows.exists():
        for line in rows.read_text().splitlines():
            name, value, note = (line.split("\t") + ["", ""])[:3]
            if name == "error":
                errors.append(f"{level}: {value}")
            else:
                figures[name], notes[name] = value, note
    if code != 0:
        tail = " ".join(log.read_text(errors="replace").strip().splitlines()[-2:])
        errors.append(f"{level}: OpenROAD exited with {code} ({tail}), see {log}")
    return {"figures": figures, "notes": notes}, errors


def ir_drops(level, errors):
    """Worst static drop per rail, in percent of the supply, from the level's sign-off report."""
    path = pathlib.Path(setting("LANE_REPORT" if level == "cdr_lane" else "TOP_REPORT", f"build/signoff/{level}/report.json"))
    if not path.is_file():
        errors.append(f"{level}: missing {path}")
        return {}
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        errors.append(f"{level}: {path} is not JSON ({error})")
        return {}
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"(-?[0-9.]+(?:e[-+]?\d+)?) %", item.get("text", ""))
        if value is None:
            errors.append(f"{level}: {path} item {item['name']} has no drop in '{item.get('text', '')}'")
            continue
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        errors.append(f"{level}: {path} holds no ir drop figure")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--targets", default=setting("TARGETS", "scripts/check_targets.tsv"))
    parser.add_argument("--work", default=setting("WORK_DIR", "/var/cache/turaco-cdr/checks/targets"))
    parser.add_argument("--timeout", type=int, default=int(setting("SESSION_TIMEOUT", "1800")))
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    limits = {}
    for line in pathlib.Path(args.targets).read_text().splitlines()[1:]:
        if line.strip():
            name, low, high = line.split("\t")
            limits[name] = (None if low == "-" else float(low), None if high == "-" else float(high))

    errors = []
    measured = {}
    for level in LEVELS:
        measured[level], level_errors = measure(level, work, args.timeout)
        errors += level_errors
        slews, level_errors = measure(level, work, args.timeout, "clock_gate_slew", "TT")
        errors += level_errors
        for key in ("figures", "notes"):
            measured[level].setdefault(key, {}).update(slews.get(key, {}))

    rows = []                               # (target, value, note)

    def figure(level, name):
        return measured[level].get("figures", {}).get(name)

    def note(level, name):
        return measured[level].get("notes", {}).get(name, "")

    rows.append(("lane_utilization_pct", figure("cdr_lane", "utilization_pct"), note("cdr_lane", "utilization_pct")))
    for level in LEVELS:
        rows.append((f"slvt_pct_{level}", figure(level, "slvt_pct"),
                     f"{figure(level, 'slvt_cells')} of {figure(level, 'logic_cells')} logic cells" if figure(level, "slvt_pct") else ""))
    try:
        lane_cells, lane_slvt = int(figure("cdr_lane", "logic_cells")), int(figure("cdr_lane", "slvt_cells"))
        top_cells, top_slvt = int(figure("turaco_cdr", "logic_cells")), int(figure("turaco_cdr", "slvt_cells"))
        cells = LANE_COUNT * lane_cells + top_cells
        slvt = LANE_COUNT * lane_slvt + top_slvt
        rows.append(("slvt_pct_all", f"{100.0 * slvt / cells:.2f}", f"{slvt} of {cells} logic cells, eight lanes and the top"))
    except (TypeError, ValueError):
        rows.append(("slvt_pct_all", None, "needs both levels"))
    rows.append(("top_aspect", figure("turaco_cdr", "aspect"), "height over width, four to one within 10%"
                 + (f", die {figure('turaco_cdr', 'die_um')} um" if figure("turaco_cdr", "die_um") else "")))
    rows.append(("channel_um", figure("turaco_cdr", "channel_um"), note("turaco_cdr", "channel_um")))
    rows.append(("channel_cells", figure("turaco_cdr", "channel_cells"), note("turaco_cdr", "channel_cells")))
    for level in LEVELS:
        rows.append((f"pins_off_side_{level}", figure(level, "pins_off_side"),
                     f"of {figure(level, 'pins')} pins. {note(level, 'pins_off_side')}".strip(". ") if figure(level, "pins") else ""))

    # The plan bounds the spread of register arrivals. Insertion and the
    # skew of report_clock_skew, which counts clock gate enables, stand as
    # figures.
    for level in LEVELS:
        names = sorted(name for name in measured[level].get("figures", {}) if re.match(r"(latency|skew|register_skew)_", name))
        if not names:
            rows.append((f"clock_{level}", None, "no clock figure"))
        for name in names:
            rows.append((f"{name}_{level}", figure(level, name), note(level, name)))

    # Sign-off reads the clock slew at register clock pins only.
    for level in LEVELS:
        rows.append((f"clock_gate_slew_ps_{level}", figure(level, "clock_gate_slew_ps"), note(level, "clock_gate_slew_ps")))

    drops = {level: ir_drops(level, errors) for level in LEVELS}
    for rail in ("VDD", "VSS"):
        parts = [drops[level].get(rail) for level in LEVELS]
        total = None if None in parts else sum(parts)
        rows.append((f"ir_drop_total_{rail}_pct", None if total is None else f"{total:.3f}",
                     " + ".join(f"{level} {'missing' if part is None else f'{part:.3f}'}" for level, part in zip(LEVELS, parts))))

    paths = shlex.split(setting("NO_256X128_PATHS", " ".join([
        "build/cdr_lane/1_synth.v", "build/cdr_lane/6_final.v", "build/cdr_lane/views",
        "build/turaco_cdr/1_synth.v", "build/turaco_cdr/6_final.v",
        "build/signoff/cdr_lane/layout", "build/signoff/turaco_cdr/layout"])))
    scan = subprocess.run(["scripts/check_no_256x128.sh", *paths], capture_output=True, text=True)
    output = (scan.stdout + scan.stderr).splitlines()
    (work / "no_256x128.log").write_text("\n".join(output) + "\n")
    absent = [line.split("FAIL ")[1] for line in output if "does not exist" in line or "no file found" in line]
    named = [line.split("FAIL ")[1] for line in output if "FAIL" in line and line.split("FAIL ")[1] not in absent]
    if absent or scan.returncode not in (0, 1):
        rows.append(("files_naming_256x128", None, "; ".join(absent[:3]) or f"exit {scan.returncode}"))
    else:
        rows.append(("files_naming_256x128", str(len(named)), "; ".join(named[:3]) or output[-1]))

    # TABLE
    misses = 0
    print(f"{'target':<38}{'limit':<16}{'measured':<12}{'status':<8}note")
    for name, value, text in rows:
        low, high = limits.get(name, (None, None))
        limit = "figure only" if name not in limits else (
            f"{low:g} to {high:g}" if low is not None and high is not None else f"at most {high:g}" if high is not None else f"at least {low:g}")
        try:
            number = float(value)
        except (TypeError, ValueError):
            number = None
        if number is None:
            status = "FAIL"
        elif low is not None and number < low or high is not None and number > high:
            status = "MISS"
        else:
            status = "ok"
        misses += status != "ok"
        print(f"{name:<38}{limit:<16}{'-' if value is None else str(value):<12}{status:<8}{text}")
    for name in limits:
        if name not in [row[0] for row in rows]:
            print(f"{name:<38}{'':<16}{'-':<12}{'FAIL':<8}no measurement for this target")
            misses += 1
    for error in errors:
        print(f"check_targets: FAIL {error}")
    if misses or errors:
        print(f"check_targets: FAIL {misses} targets missed or unread, {len(errors)} errors")
        return 1
    print("check_targets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.:=#]")


class Fail(Exception):
    pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                      # (direction, name, width)
        self.widths = {}                     # name: (msb, lsb)
        self.instances = []                  # (cell, name, {pin: [bits]})
        self.aliases = []                    # (left bits, right bits)

    def expand(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def expression(items, position, module):
    """Bits of one connection expression, most significant first."""
    token = items[position]
    if token == "{":
        bits = []
        position += 1
        while items[position] != "}":
            part, position = expression(items, position, module)
            bits += part
            if items[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
        digits = digits.zfill(int(width))[-int(width):]
        return [f"1'b{digit}" for digit in digits], position + 1
    if position + 1 < len(items) and items[position + 1] == "[":
        msb = int(items[position + 2])
        if items[position + 3] == ":":
            lsb = int(items[position + 4])
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)], position + 6
        return [f"{token}[{msb}]"], position + 4
    return module.expand(token), position + 1


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    modules = {}
    module = None
    for statement in re.split(r";|\bendmodule\b", text):
        items = list(tokens(statement))
        if not items:
            continue
        keyword = items[0]
        if keyword == "module":
            module = modules[items[1]] = Module(items[1])
        elif module is None:
            continue
        elif keyword in ("input", "output", "inout", "wire"):
            width = None
            names = items[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in (n for n in names if n != ","):
                if width:
                    module.widths[name] = width
                if keyword != "wire":
                    module.ports.append((keyword, name, width))
        elif keyword == "assign":
            equals = items.index("=")
            left, _ = expression(items, 1, module)
            right, _ = expression(items, equals + 1, module)
            module.aliases.append((left, right))
        elif len(items) > 2 and items[2] == "(":
            pins = {}
            position = 3
            while position < len(items) and items[position] == ".":
                pin = items[position + 1]
                position += 3
                bits = []
                if items[position] != ")":
                    bits, position = expression(items, position, module)
                pins[pin] = bits
                position += 1
                if position < len(items) and items[position] == ",":
                    position += 1
            module.instances.append((items[0], items[1], pins))
    return modules


def read_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\S+?)\s*(?:#\s*\(.*?\))?\s*\((.*?)\bendmodule", text, re.S):
            pins = directions.setdefault(name, {})
            for way, rest in re.findall(r"\b(input|output|inout)\b((?:(?!\b(?:input|output|inout)\b)[^;)])*)", body):
                rest = re.sub(r"\b(wire|reg|logic|signed)\b|\[[^\]]*\]", " ", rest)
                for pin in re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", rest):
                    pins[pin] = way
    return directions


# TRACING
class View:
    """Connectivity of one module: net bits to the pins on them."""

    def __init__(self, module, directions, modules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            for one, two in zip(left, right):
                self.union(one, two)
        self.loads, self.drivers, self.cells = {}, {}, {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            if cell in modules:
                ways = {way_name: way for way, way_name, _ in modules[cell].ports}
            elif cell in directions:
                ways = directions[cell]
            else:
                raise Fail(f"{module.name}: no model gives the pins of {cell} ({name})")
            for pin, bits in pins.items():
                if pin not in ways:
                    raise Fail(f"{module.name}: {cell} has no pin {pin} ({name})")
                for index, bit in enumerate(bits):
                    key = f"{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 or (cell in modules and modules[cell].widths.get(pin)) else pin
                    table = self.drivers if ways[pin] == "output" else self.loads
                    table.setdefault(self.find(bit), []).append((name, key))
        for way, name, width in module.ports:
            for bit in module.expand(name):
                table = self.drivers if way == "input" else self.loads
                table.setdefault(self.find(bit), []).append(("", bit))

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def union(self, one, two):
        self.parent[self.find(one)] = self.find(two)

    def pin(self, instance, key):
        """The net bit on a pin, named as CLK or as scan_out[2]."""
        pins = self.cells[instance][1]
        match = re.fullmatch(r"(.+)\[(\d+)\]", key)
        if key in pins or not match:
            return self.find(pins[key][0])
        bits = pins[match.group(1)]
        return self.find(bits[len(bits) - 1 - int(match.group(2))])

    def clock_root(self, net):
        """The port that clocks a net, through buffers, inverters and clock gates."""
        seen = set()
        while True:
            if net in seen:
                raise Fail(f"{self.module.name}: the clock net {net} loops")
            seen.add(net)
            drivers = self.drivers.get(self.find(net), [])
            if len(drivers) != 1:
                raise Fail(f"{self.module.name}: clock net {net} has {len(drivers)} drivers")
            instance, pin = drivers[0]
            if instance == "":
                return pin
            cell, pins = self.cells[instance]
            if REPEATER.match(cell) or INVERTER.match(cell):
                net = pins["A"][0]
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"][0]
            else:
                raise Fail(f"{self.module.name}: clock net {net} comes from {cell} {instance}, which is no buffer or clock gate")


def endpoints(view, net, polarity, hierarchy):
    """Chain continuations reachable from a net through repeaters and inverters."""
    found = []
    for instance, pin in view.loads.get(view.find(net), []):
        if instance == "":
            if pin.startswith("scan_out"):
                found.append(("port", pin, polarity))
            continue
        cell, pins = view.cells[instance]
        if SCAN_FLOP.match(cell) and pin == "SI":
            found.append(("flop", instance, polarity))
        elif cell in hierarchy and pin.startswith("scan_in"):
            found.append(("block", (instance, pin), polarity))
        elif (REPEATER.match(cell) or INVERTER.match(cell)) and pin == "A":
            found += endpoints(view, pins["Y"][0], polarity ^ bool(INVERTER.match(cell)), hierarchy)
    return found


def trace(view, start, hierarchy, clock_of_pin):
    """Length, polarity, clock ports and last port of the chain that starts at an input port."""
    net, length, polarity, clocks, seen = start, 0, 0, set(), set()
    while True:
        found = endpoints(view, net, polarity, hierarchy)
        if len(found) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            raise Fail(f"{view.module.name}: chain from {start} reaches {where} after {length} flops")
        kind, name, polarity = found[0]
        if kind == "port":
            return length, polarity, clocks, name
        if kind == "flop":
            if name in seen:
                raise Fail(f"{view.module.name}: chain from {start} loops at {name}")
            seen.add(name)
            length += 1
            polarity ^= 1
            clocks.add(view.clock_root(view.cells[name][1]["CLK"][0]))
            net = view.pin(name, "QN")
            continue
        instance, pin = name
        cell, pins = view.cells[instance]
        inner_length, inner_polarity, inner_clocks, inner_end = hierarchy[cell][pin]
        length += inner_length
        polarity ^= inner_polarity
        for clock in inner_clocks:
            clocks.add(view.clock_root(clock_of_pin(instance, clock)))
        net = view.pin(instance, inner_end)


def chains(module, directions, modules, hierarchy):
    view = View(module, directions, modules)
    found = {}
    for bit in module.expand("scan_in"):
        found[bit] = trace(view, bit, hierarchy, view.pin)
    return found


# SIMULATION
def cell_models(work, platform):
    libraries = sorted(str(path) for path in (platform / "lib" / "NLDM").glob("asap7sc7p5t_*_SS_nldm_2*.lib")
                       if "_SRAM_" not in path.name)
    if not libraries:
        raise Fail(f"no ASAP7 Liberty under {platform}/lib/NLDM")
    models = work / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {lib}\n" for lib in libraries)
    # The project's own clock gate model replaces the kit's, whose function is missing.
    script += "delete ICG*\nwrite_verilog -noattr " + str(models) + "\n"
    (work / "cells.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-s", str(work / "cells.ys")], capture_output=True, text=True)
    if result.returncode != 0 or not models.exists():
        raise Fail(f"yosys could not write the cell models: {result.stderr.strip()[-400:]}")

    # Zero-delay flops behind clock trees of different depths race their
    # neighbours, so every flop output gets 1 ps of clock-to-output.
    text = models.read_text()
    blocks = re.split(r"(?=^module )", text, flags=re.M)
    for index, block in enumerate(blocks):
        if re.search(r"always @\((pos|neg)edge", block):
            blocks[index] = re.sub(r"^(\s*)assign (Q|QN) = ", r"\1assign #1 \2 = ", block, flags=re.M)
    models.write_text("`timescale 1ps/1ps\n" + "".join(blocks))
    return models


def testbench(module, work, cycles, seed):
    randomizer = random.Random(seed)
    width = len(module.expand("scan_in"))
    patterns = [[randomizer.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    (work / "pattern.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in patterns))
    lines = ["`timescale 1ps/1ps", "module scan_tb;"]
    connections = []
    for way, name, bus in module.ports:
        size = f"[{bus[0]}:{bus[1]}] " if bus else ""
        if way == "input":
            value = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "reg_rst_n": "1'b1"}.get(name, "0")
            lines.append(f"  reg {size}{name} = {value};")
        else:
            lines.append(f"  wire {size}{name};")
        connections.append(f".{name}({name})")
    lines += [f"  {module.name} dut ({', '.join(connections)});",
              f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
              "  integer cycle, samples;",
              "  initial begin",
              f'    $readmemb("{work}/pattern.mem", pattern);',
              f'    samples = $fopen("{work}/samples.txt");',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = pattern[cycle];",
              "      #5000 clk = 1;"]
    if any(name == "reg_clk" for _, name, _ in module.ports):
        lines.append("      reg_clk = 1;")
    lines += ["      #5000 clk = 0;"]
    if any(name == "reg_clk" for _, name, _ in module.ports):
        lines.append("      reg_clk = 0;")
    lines += ['      $fdisplay(samples, "%b", scan_out);', "    end",
              "    $fclose(samples);", "    $finish;", "  end", "endmodule"]
    (work / "scan_tb.v").write_text("\n".join(lines) + "\n")
    return patterns


def simulate(module, sources, lengths, work, timeout):
    cycles = max(length for length, _, _, _ in lengths.values()) + 128
    patterns = testbench(module, work, cycles, seed=len(lengths))
    build = subprocess.run(["iverilog", "-g2012", "-o", str(work / "scan.vvp"), "-s", "scan_tb",
                            str(work / "scan_tb.v"), *map(str, sources)], capture_output=True, text=True)
    if build.returncode != 0:
        raise Fail(f"iverilog: {build.stderr.strip()[-1500:]}")
    try:
        run = subprocess.run(["vvp", "-n", str(work / "scan.vvp")], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Fail(f"simulation timed out after {timeout} s") from None
    if run.returncode != 0:
        raise Fail(f"vvp exited with {run.returncode}: {run.stdout[-400:]}{run.stderr[-400:]}")
    samples = [line.strip() for line in (work / "samples.txt").read_text().splitlines() if line.strip()]
    if len(samples) != cycles:
        raise Fail(f"{len(samples)} samples, not {cycles}")
    return patterns, samples, cycles


def compare(lengths, patterns, samples, cycles):
    problems = []
    width = len(patterns[0])
    for index in range(width):
        start = f"scan_in[{index}]"
        length, polarity, _, end = lengths[start]
        out = int(re.search(r"\[(\d+)\]", end).group(1))
        seen = [row[width - 1 - out] for row in samples]
        early = [cycle for cycle in range(length - 1) if seen[cycle] not in "xX"]
        if early:
            problems.append(f"chain {index}: scan_out[{out}] is known at cycle {early[0]}, before the traced length {length}")
        for cycle in range(length - 1, cycles):
            expected = str(patterns[cycle - length + 1][index] ^ polarity)
            if seen[cycle] != expected:
                problems.append(f"chain {index}: scan_out[{out}] is {seen[cycle]} at cycle {cycle}, expected {expected}")
                break
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", default=os.environ.get("LANE_NETLIST", "build/cdr_lane/6_final.v"))
    parser.add_argument("--top", default=os.environ.get("TOP_NETLIST", "build/turaco_cdr/6_final.v"))
    parser.add_argument("--level", choices=["lane", "top", "both"], default=os.environ.get("LEVEL", "both"))
    parser.add_argument("--work", default=os.environ.get("WORK_DIR", "/var/cache/turaco-cdr/checks/scan_sim"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "build/platform"))
    parser.add_argument("--timeout", type=int, default=int(os.environ.get("SIM_TIMEOUT", "3600")))
    args = parser.parse_args()

    status = 0
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    project_models = [pathlib.Path(path) for path in ("sim/asap7_icg.v", "sim/fakeram_256x64.v", "tb/models/fakeram7_128x64.v")]
    try:
        for path in [args.lane] + ([args.top] if args.level != "lane" else []) + project_models:
            if not pathlib.Path(path).is_file():
                raise Fail(f"missing {path}")
        models = cell_models(work, pathlib.Path(args.platform))
        directions = read_directions([models] + project_models)
        lane_modules = read_netlist(args.lane)
        if "cdr_lane" not in lane_modules:
            raise Fail(f"{args.lane} defines no cdr_lane")
        lane = lane_modules["cdr_lane"]
        lane_chains = chains(lane, directions, lane_modules, {})
    except Fail as error:
        print(f"scan_shift_sim: FAIL {error}")
        return 1

    levels = []
    if args.level in ("lane", "both"):
        levels.append(("cdr_lane", lane, lane_chains, [args.lane]))
    if args.level in ("top", "both"):
        try:
            top_modules = read_netlist(args.top)
            if "turaco_cdr" not in top_modules:
                raise Fail(f"{args.top} defines no turaco_cdr")
            top = top_modules["turaco_cdr"]
            modules = dict(top_modules, cdr_lane=lane)
            top_chains = chains(top, directions, modules, {"cdr_lane": lane_chains})
            levels.append(("turaco_cdr", top, top_chains, [args.lane, args.top]))
        except Fail as error:
            print(f"scan_shift_sim: FAIL turaco_cdr: {error}")
            status = 1

    for name, module, found, netlists in levels:
        print(f"\n{name}: chains traced from the netlist")
        print(f"{'chain':<14}{'flops':>7}  {'polarity':<10}{'clocks':<16}end")
        for bit, (length, polarity, clocks, end) in sorted(found.items(), key=lambda item: int(item[0][8:-1])):
            print(f"{bit:<14}{length:>7}  {'inverted' if polarity else 'true':<10}{','.join(sorted(clocks)):<16}{end}")

        problems = []
        for bit, (length, polarity, clocks, end) in found.items():
            index = int(re.search(r"\[(\d+)\]", bit).group(1))
            if end != f"scan_out[{index}]":
                problems.append(f"{bit} ends at {end}")
            if len(clocks) != 1:
                problems.append(f"{bit} mixes the clocks {', '.join(sorted(clocks))}")
            expected = "clk" if name == "cdr_lane" or index < 36 else "reg_clk"
            if clocks and clocks != {expected}:
                problems.append(f"{bit} is clocked by {', '.join(sorted(clocks))}, not {expected}")
            if length == 0:
                problems.append(f"{bit} holds no flop")
        if not problems:
            level_work = work / name
            level_work.mkdir(exist_ok=True)
            try:
                sources = [models] + netlists + project_models
                patterns, samples, cycles = simulate(module, sources, found, level_work, args.timeout)
                problems = compare(found, patterns, samples, cycles)
                if not problems:
                    print(f"{name}: {cycles} shift cycles, every scan_out showed its pattern at the traced length and polarity")
            except Fail as error:
                problems.append(str(error))
        for problem in problems:
            print(f"scan_shift_sim: FAIL {name}: {problem}")
        if problems:
            status = 1
        else:
            print(f"scan_shift_sim: PASS {name}, {len(found)} chains")
    return status


if __name__ == "__main__":
    sys.exit(main())

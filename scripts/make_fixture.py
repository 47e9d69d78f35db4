#!/usr/bin/env python3
import argparse
import pathlib

LANE_PORTS = [
    ("input", "clk", 1), ("input", "rst_n", 1), ("input", "adc_data", 48), ("input", "adc_valid", 1),
    ("output", "rx_dec", 16), ("output", "rx_err", 16), ("output", "rx_valid", 1), ("output", "rx_lock", 1),
    ("output", "rx_phase", 8), ("input", "cfg_req", 1), ("input", "cfg_we", 1), ("input", "cfg_addr", 12),
    ("input", "cfg_wdata", 32), ("output", "cfg_ack", 1), ("output", "cfg_rdata", 32), ("input", "trig_in", 1),
    ("input", "scan_en", 1), ("input", "test_mode", 1), ("input", "scan_in", 4), ("output", "scan_out", 4),
]
TOP_PORTS = [
    ("input", "clk", 1), ("input", "adc_data", 384), ("input", "adc_valid", 8), ("output", "rx_dec", 128),
    ("output", "rx_err", 128), ("output", "rx_valid", 8), ("output", "rx_lock", 8), ("output", "rx_phase", 64),
    ("output", "rx_trig", 1), ("input", "rst_n", 1), ("input", "reg_clk", 1), ("input", "reg_rst_n", 1),
    ("input", "reg_req", 1), ("input", "reg_we", 1), ("input", "reg_addr", 16), ("input", "reg_wdata", 32),
    ("output", "reg_ack", 1), ("output", "reg_rdata", 32), ("input", "scan_en", 1), ("input", "test_mode", 1),
    ("input", "scan_in", 37), ("output", "scan_out", 37),
]
LIB = "_ASAP7_75t_L"


def bits(ports):
    for direction, name, width in ports:
        for bit in range(width):
            yield direction, name if width == 1 else f"{name}[{bit}]"


def escape(name):
    return f"\\{name} " if any(c in name for c in "/[]$") else name


class Module:
    def __init__(self, name, ports):
        self.name, self.ports = name, ports
        self.cells = []                      # (master, instance, {pin: net}, {pin: direction})
        self.count = 0

    def net(self, stem="n"):
        self.count += 1
        return f"{stem}{self.count}"

    def add(self, master, instance, pins, outputs):
        self.cells.append((master, instance, pins, set(outputs)))

    def verilog(self):
        nets = set()
        for _, _, pins, _ in self.cells:
            nets.update(pins.values())
        ports = {name for _, name in bits(self.ports)}
        lines = [f"module {self.name} ({', '.join(name for _, name, _ in self.ports)});"]
        for direction, name, width in self.ports:
            lines.append(f"  {direction} {'' if width == 1 else f'[{width - 1}:0] '}{name};")
        for net in sorted(nets - ports - {"1'b0", "1'b1"}):
            lines.append(f"  wire {escape(net)};")
        for master, instance, pins, _ in self.cells:
            buses = {}
            for pin, net in pins.items():
                base, _, bit = pin.partition("[")
                buses.setdefault(base, {})[int(bit[:-1]) if bit else None] = net if net in ports else escape(net)
            connections = ", ".join(
                f".{base}({nets[None]})" if None in nets else f".{base}({{{', '.join(nets[bit] for bit in sorted(nets, reverse=True))}}})"
                for base, nets in buses.items())
            lines.append(f"  {master} {escape(instance)} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self, drop=None, divider="/"):
        directions = dict((name, direction) for direction, name in bits(self.ports))

        def spef_name(name):
            if name in directions:
                return name
            if divider == "/":
                name = name.replace("/", "\\/")
            return name.replace("[", "\\[").replace("]", "\\]")

        drivers, loads = {}, {}
        for name, direction in directions.items():
            (drivers if direction == "input" else loads).setdefault(name, []).append((name, "P", direction[0].upper()))
        for master, instance, pins, outputs in self.cells:
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                entry = (f"{spef_name(instance)}:{pin}", "I", "O" if pin in outputs else "I")
                (drivers if pin in outputs else loads).setdefault(net, []).append(entry)
        lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{self.name}"', '*DATE "fixture"', '*VENDOR "fixture"',
                 '*PROGRAM "make_fixture"', '*VERSION "1.0"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
                 f"*DIVIDER {divider}", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
                 "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
        lines += [f"{spef_name(name)} {direction[0].upper()}" for name, direction in directions.items()]
        for net in sorted(set(drivers) | set(loads)):
            if net == drop or net not in drivers or net not in loads:
                continue
            ends = drivers[net] + loads[net]
            lines += ["", f"*D_NET {spef_name(net)} {0.5 * len(ends):.3f}", "*CONN"]
            lines += [f"*{kind} {name} {direction}" for name, kind, direction in ends]
            lines += ["*CAP"] + [f"{index + 1} {name} 0.5" for index, (name, _, _) in enumerate(ends)]
            lines += ["*RES"] + [f"{index} {ends[0][0]} {name} 0.01" for index, (name, _, _) in enumerate(ends[1:], 1)]
            lines.append("*END")
        return "\n".join(lines) + "\n"


def delay(module, net, stem, count):
    """Hold buffers in front of a scan or port input."""
    for index in range(count):
        module.add(f"BUFx2{LIB}", f"{stem}_{index}", {"A": net, "Y": f"{stem}_net{index}"}, ["Y"])
        net = f"{stem}_net{index}"
    return net


def lane(args):
    lane = Module("cdr_lane", LANE_PORTS)
    lane.add(f"BUFx4{LIB}", "clkbuf_0_clk", {"A": "clk", "Y": "clk_root"}, ["Y"])
    lane.add("ICGx1_ASAP7_75t_R", "u_gate/u_icg", {"CLK": "clk_root", "ENA": "gate_enable", "SE": "scan_en",
                                                   "GCLK": "clk_gated"}, ["GCLK"])
    lane.add(f"TIELOx1{LIB}", "tie_low", {"L": "tie0"}, ["L"])
    lane.add("fakeram_256x64", "u_capture/u_bank0", {"clk": "clk_root", "ce_in": "tie0", "we_in": "tie0",
                                                      **{f"addr_in[{b}]": "tie0" for b in range(8)},
                                                      **{f"wd_in[{b}]": "tie0" for b in range(64)}}, [])
    ends = []
    for chain, length in enumerate([4, 5, 6, 7]):
        previous = delay(lane, f"scan_in[{chain}]", f"hold_scan_{chain}", 0 if args.no_hold else 9)
        sample = delay(lane, f"adc_data[{chain}]", f"hold_adc_{chain}", 0 if args.no_hold else 9)
        for stage in range(length):
            q = f"u_chain{chain}/q[{stage}]"
            clock = "clk_gated" if chain == 1 else "clk_root"
            if args.unclocked and chain == 0 and stage == 2:
                clock = "tie0"
            data = sample if stage == 0 else previous
            scan = previous
            if args.break_chain and chain == 2 and stage == 3:
                scan = "tie0"
            enable = "scan_en"
            if args.stuck_enable and chain == 3 and stage == 4:
                enable, data = "tie0", "tie0"
            lane.add(f"SDFHx1{LIB}", f"u_chain{chain}/r_reg[{stage}]",
                     {"CLK": clock, "D": data, "SE": enable, "SI": scan, "QN": q}, ["QN"])
            previous = q
            # A repeater and an inverter inside two chains.
            if chain == 0 and stage == 1:
                lane.add(f"BUFx2{LIB}", "hold_buf_0", {"A": q, "Y": "chain0_held"}, ["Y"])
                previous = "chain0_held"
            if chain == 2 and stage == 2:
                lane.add(f"INVx1{LIB}", "scan_inv_2", {"A": q, "Y": "chain2_inverted"}, ["Y"])
                previous = "chain2_inverted"
        if chain == 3:
            lane.add(f"INVx1{LIB}", "scan_out_inv_3", {"A": previous, "Y": f"scan_out[{chain}]"}, ["Y"])
        else:
            lane.add(f"BUFx2{LIB}", f"scan_out_buf_{chain}", {"A": previous, "Y": f"scan_out[{chain}]"}, ["Y"])
        ends.append(previous)
    lane.cells.append((f"BUFx2{LIB}", "enable_buf", {"A": "u_chain0/q[0]", "Y": "gate_enable"}, {"Y"}))
    index = 0
    for direction, name in bits(LANE_PORTS):
        if direction != "output" or name.startswith("scan_out"):
            continue
        if name.startswith("cfg_"):
            lane.add(f"TIELOx1{LIB}", f"tie_{index}", {"L": name}, ["L"])
        else:
            lane.add(f"BUFx2{LIB}", f"out_buf_{index}", {"A": ends[index % 4], "Y": name}, ["Y"])
        index += 1
    return lane


def top(args):
    top = Module("turaco_cdr", TOP_PORTS)
    top.add(f"BUFx4{LIB}", "clkbuf_0_clk", {"A": "clk", "Y": "clk_root"}, ["Y"])
    top.add(f"BUFx4{LIB}", "clkbuf_0_reg_clk", {"A": "reg_clk", "Y": "reg_clk_root"}, ["Y"])
    top.add(f"TIELOx1{LIB}", "tie_low", {"L": "tie0"}, ["L"])
    for control in ("rst_n", "scan_en", "test_mode"):
        top.add(f"BUFx2{LIB}", f"input_buf_{control}", {"A": control, "Y": f"{control}_buffered"}, ["Y"])
    for index in range(8):
        pins = {"clk": "clk_root", "rst_n": "rst_n_buffered", "scan_en": "scan_en_buffered",
                "test_mode": "test_mode_buffered", "trig_in": "tie0", "cfg_req": "tie0", "cfg_we": "tie0"}
        for bit in range(48):
            top.add(f"BUFx2{LIB}", f"adc_buf_{index}_{bit}", {"A": f"adc_data[{48 * index + bit}]",
                                                               "Y": f"lane{index}_adc[{bit}]"}, ["Y"])
            pins[f"adc_data[{bit}]"] = f"lane{index}_adc[{bit}]"
        top.add(f"BUFx2{LIB}", f"adc_buf_{index}_valid", {"A": f"adc_valid[{index}]", "Y": f"lane{index}_valid"}, ["Y"])
        pins["adc_valid"] = f"lane{index}_valid"
        for bit in range(12):
            pins[f"cfg_addr[{bit}]"] = "tie0"
        for bit in range(32):
            pins[f"cfg_wdata[{bit}]"] = "tie0"
            pins[f"cfg_rdata[{bit}]"] = f"lane{index}_cfg_rdata[{bit}]"
        pins["cfg_ack"] = f"lane{index}_cfg_ack"
        for bus, width in (("rx_dec", 16), ("rx_err", 16), ("rx_phase", 8), ("rx_valid", 1), ("rx_lock", 1)):
            for bit in range(width):
                lane_pin = bus if width == 1 else f"{bus}[{bit}]"
                net = f"lane{index}_{bus}[{bit}]"
                pins[lane_pin] = net
                top.add(f"BUFx2{LIB}", f"rx_buf_{index}_{bus}_{bit}", {"A": net, "Y": f"{bus}[{width * index + bit}]"}, ["Y"])
        for bit in range(4):
            pins[f"scan_in[{bit}]"] = f"scan_in[{4 * index + bit}]"
            pins[f"scan_out[{bit}]"] = f"lane{index}_scan_out[{bit}]"
            top.add(f"BUFx2{LIB}", f"scan_buf_{index}_{bit}", {"A": f"lane{index}_scan_out[{bit}]",
                                                                "Y": f"scan_out[{4 * index + bit}]"}, ["Y"])
        outputs = [pin for pin in pins if pin.split("[")[0] in {name for way, name, _ in LANE_PORTS if way == "output"}]
        top.add("cdr_lane", f"u_lane{index}", pins, outputs)
    for chain in range(32, 37):
        clock = "reg_clk_root" if chain == 36 else "clk_root"
        previous = delay(top, f"scan_in[{chain}]", f"hold_scan_{chain}", 0 if args.no_hold else 9)
        request = delay(top, "reg_req", "hold_req", 0 if args.no_hold else 9) if chain == 36 else None
        for stage in range(2 if chain == 36 else 3):
            stage_clock = "clk_root" if args.mix_clocks and chain == 36 and stage == 1 else clock
            data = {32: "adc_valid[0]", 36: request}.get(chain, previous)
            q = f"u_top{chain}/q[{stage}]"
            top.add(f"SDFHx1{LIB}", f"u_top{chain}/r_reg[{stage}]",
                    {"CLK": stage_clock, "D": data, "SE": "scan_en_buffered", "SI": previous, "QN": q}, ["QN"])
            previous = q
        previous = delay(top, previous, f"hold_out_{chain}", 0 if args.no_hold else 3)
        top.add(f"INVx1{LIB}", f"scan_out_inv_{chain}", {"A": previous, "Y": f"scan_out[{chain}]"}, ["Y"])
        if chain == 32:
            top.add(f"BUFx2{LIB}", "trig_buf", {"A": previous, "Y": "rx_trig"}, ["Y"])
        if chain == 36:
            top.add(f"BUFx2{LIB}", "ack_buf", {"A": previous, "Y": "reg_ack"}, ["Y"])
    for bit in range(32):
        top.add(f"TIELOx1{LIB}", f"tie_rdata_{bit}", {"L": f"reg_rdata[{bit}]"}, ["L"])
    return top


def main():
    parser = argparse.ArgumentParser(description="A small lane and top with scan chains, in the folders that sign-off writes.")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--break-chain", action="store_true", help="leave one SI pin of lane chain 2 on a tie cell")
    parser.add_argument("--drop-net", action="store_true", help="leave one lane net out of the lane SPEF")
    parser.add_argument("--mix-clocks", action="store_true", help="clock one flop of top chain 36 from clk")
    parser.add_argument("--unlinked", action="store_true", help="give the lane module another name")
    parser.add_argument("--unclocked", action="store_true", help="clock one flop of lane chain 0 from a tie cell")
    parser.add_argument("--no-hold", action="store_true", help="leave out the hold buffers")
    parser.add_argument("--stuck-enable", action="store_true", help="tie SE and D of one flop in lane chain 3 low")
    args = parser.parse_args()
    # Sign-off writes the lane's SPEF with the divider |, because its flat names hold slashes.
    for module, drop, divider in ((lane(args), "u_chain1/q[2]" if args.drop_net else None, "|"), (top(args), None, "/")):
        layout = args.out / module.name / "layout"
        parasitics = args.out / module.name / "parasitics"
        layout.mkdir(parents=True, exist_ok=True)
        parasitics.mkdir(parents=True, exist_ok=True)
        text = module.verilog()
        if args.unlinked and module.name == "cdr_lane":
            text = text.replace("module cdr_lane ", "module cdr_lane_spare ", 1)
        (layout / "final.v").write_text(text)
        for corner in ("SS", "FF"):
            (parasitics / f"{corner}.spef").write_text(module.spef(drop, divider))


if __name__ == "__main__":
    main()

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
UNKNOWN = 2
EDGES = 64


def elaborate(work, netlist):
    # The design flattened to single-bit gates and flops, with macros and kit cells as
    # black boxes.
    design = json.loads((ROOT / "design.json").read_text())
    cells = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    models = sorted((ROOT / "tb" / "models").glob("*.v"))
    script = work / "elaborate.ys"
    lines = [f"read_liberty -lib {cells / 'asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib'}"]
    lines += [f"read_verilog -lib {model}" for model in models]
    lines.append("read_slang -D SYNTHESIS --ignore-assertions --top uele_dnr "
                 + " ".join(str(ROOT / name) for name in design["files"]))
    lines += ["setattr -unset init", "hierarchy -check -top uele_dnr", "proc", "flatten", "memory_collect",
              "memory_map", "opt_clean", "techmap", "opt -fast", "opt_clean", f"write_json {netlist}"]
    script.write_text("\n".join(lines) + "\n")
    start = time.monotonic()
    with (work / "yosys.log").open("w") as log:
        done = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not netlist.is_file():
        print((work / "yosys.log").read_text()[-4000:])
        sys.exit("reset flush: elaboration failed\nRESET FLUSH FAIL")
    print(f"reset flush: elaborated in {time.monotonic() - start:.0f} s")
    return json.loads(netlist.read_text())["modules"]["uele_dnr"]


# THREE-VALUED GATES
def invert(a):
    return UNKNOWN if a == UNKNOWN else 1 - a


def conjunction(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else UNKNOWN


def disjunction(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else UNKNOWN


def exclusive(a, b):
    return UNKNOWN if UNKNOWN in (a, b) else a ^ b


def select(a, b, s):
    if s == 0:
        return a
    if s == 1:
        return b
    return a if a == b else UNKNOWN


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "reset" / "flush")
    parser.add_argument("--netlist", type=Path, help="an elaborated design to read instead of elaborating")
    parser.add_argument("--hold-cycles", type=int, help="hold stages to judge instead of the RTL's")
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    # RESET LENGTH
    # The synchronizer's two flops and its hold stages each give one edge of reset.
    top = (ROOT / "rtl" / "uele_dnr.sv").read_text()
    found = re.search(r"uele_reset_sync #\(\s*\.HOLD_CYCLES\s*\((\d+)\)\s*\)\s*u_reset_pix", top)
    reset_edges = 2 + (int(found.group(1)) if found else 0)
    if arguments.hold_cycles is not None:
        reset_edges = 2 + arguments.hold_cycles
    print(f"reset flush: the pixel reset lasts at least {reset_edges} edges")

    if arguments.netlist:
        module = json.loads(arguments.netlist.read_text())["modules"]["uele_dnr"]
    else:
        module = elaborate(arguments.work, arguments.work / "gates.json")
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
                names[bit] = f"{name}[{index}]" if len(net["bits"]) > 1 else name

    # The synchronizer's output is held asserted, the test inputs inactive, and every
    # other input, macro output and ring-domain flop unknown.
    forced = {}
    for name, value in (("reset_pix_n", 0), ("reset", 1), ("test_mode", 0), ("scan_en", 0)):
        for bit in module["netnames"][name]["bits"]:
            forced[bit] = value
    clock_pix = module["ports"]["clk_pix"]["bits"][0]
    gates = {}
    logic = []
    flops = []
    for cell in module["cells"].values():
        kind = cell["type"]
        pins = cell["connections"]
        parts = kind.split("_")
        if kind.startswith("$_") and (parts[1], len(parts[2])) in (("DFF", 3), ("DFFE", 4)):
            continue  # the synchronizers' flops, which the pin clears
        if kind.startswith("$_DFF") or kind.startswith("$_SDFF"):
            flops.append((kind, pins))
        elif kind.startswith("ICG"):
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0])
        elif kind.startswith("$_"):
            logic.append((kind, pins))
        elif not kind.startswith("fakeram"):
            sys.exit(f"reset flush: cell {kind} has no model\nRESET FLUSH FAIL")

    # LEVELS
    driver = {pins["Y"][0]: index for index, (kind, pins) in enumerate(logic)}
    order = []
    state = [0] * len(logic)
    for start in range(len(logic)):
        if state[start]:
            continue
        stack = [(start, 0)]
        while stack:
            index, position = stack.pop()
            state[index] = 1
            inputs = [logic[index][1][pin][0] for pin in ("A", "B", "S") if pin in logic[index][1]]
            deeper = False
            while position < len(inputs):
                bit = inputs[position]
                position += 1
                if isinstance(bit, int) and bit in driver and bit not in forced:
                    if state[driver[bit]] == 1:
                        sys.exit(f"reset flush: loop at {names.get(bit, bit)}\nRESET FLUSH FAIL")
                    if state[driver[bit]] == 0:
                        stack.append((index, position))
                        stack.append((driver[bit], 0))
                        deeper = True
                        break
            if not deeper:
                state[index] = 2
                order.append(index)

    value = collections.defaultdict(lambda: UNKNOWN)

    def read(bit):
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit, UNKNOWN)
        return forced.get(bit, value[bit])

    # A gated clock ticks when every gate on its way from clk_pix is enabled.
    def ticks(clock):
        if clock == clock_pix:
            return 1
        if clock in gates:
            parent, enable = gates[clock]
            above = ticks(parent)
            return None if above is None else conjunction(above, read(enable))
        return None

    pixel_flops = [(kind, pins) for kind, pins in flops if ticks(pins["C"][0]) is not None]
    print(f"reset flush: {len(logic)} gates, {len(pixel_flops)} pixel-domain flops, {len(gates)} clock gates")

    # SIMULATION
    last_unknown = {}
    for edge in range(1, EDGES + 1):
        for index in order:
            kind, pins = logic[index]
            output = pins["Y"][0]
            if output in forced:
                continue
            a = read(pins["A"][0])
            if kind == "$_NOT_":
                value[output] = invert(a)
            elif kind == "$_AND_":
                value[output] = conjunction(a, read(pins["B"][0]))
            elif kind == "$_OR_":
                value[output] = disjunction(a, read(pins["B"][0]))
            elif kind == "$_XOR_":
                value[output] = exclusive(a, read(pins["B"][0]))
            elif kind == "$_MUX_":
                value[output] = select(a, read(pins["B"][0]), read(pins["S"][0]))
            else:
                sys.exit(f"reset flush: gate {kind} has no model\nRESET FLUSH FAIL")
        updates = []
        for kind, pins in pixel_flops:
            held = read(pins["Q"][0])
            data = read(pins["D"][0])
            parts = kind[2:-1].split("_")
            if parts[0] in ("DFFE", "SDFFE", "SDFFCE"):
                enable = read(pins["E"][0])
                enable = enable if parts[1][-1] == "P" else invert(enable)
            if parts[0] in ("SDFF", "SDFFE", "SDFFCE"):
                clear = read(pins["R"][0])
                clear = clear if parts[1][1] == "P" else invert(clear)
                cleared = int(parts[1][2])
            if parts[0] == "DFF":
                following = data
            elif parts[0] == "DFFE":
                following = select(held, data, enable)
            elif parts[0] == "SDFF":
                following = select(data, cleared, clear)
            elif parts[0] == "SDFFE":
                following = select(select(held, data, enable), cleared, clear)
            elif parts[0] == "SDFFCE":
                following = select(held, select(data, cleared, clear), enable)
            else:
                sys.exit(f"reset flush: flop {kind} has no model\nRESET FLUSH FAIL")
            updates.append((pins["Q"][0], select(held, following, ticks(pins["C"][0]))))
        for bit, following in updates:
            value[bit] = following
            if following == UNKNOWN:
                last_unknown[bit] = edge

    # REPORT
    # A register known at the end became known one edge after it was last unknown.
    known = {pins["Q"][0]: last_unknown.get(pins["Q"][0], 0) + 1 for kind, pins in pixel_flops
             if value[pins["Q"][0]] != UNKNOWN}
    units = {}
    for bit, edge in known.items():
        name = names.get(bit, str(bit))
        unit = name.split(".")[0] if "." in name else "uele_dnr"
        if unit not in units or edge > units[unit][0]:
            units[unit] = (edge, names.get(bit, str(bit)))
    for unit, (edge, name) in sorted(units.items(), key=lambda item: -item[1][0]):
        if edge >= 8:
            print(f"reset flush: {unit:<14} known after {edge:2d} edges ({name})")
    with (arguments.work / "known.txt").open("w") as report:
        for bit, edge in sorted(known.items(), key=lambda item: -item[1]):
            report.write(f"{edge} {names.get(bit, bit)}\n")
    longest = max(known.values())
    print(f"reset flush: {len(known)} registers known after at most {longest} edges, "
          f"{len(pixel_flops) - len(known)} never set by the reset")
    if longest >= EDGES:
        print(f"reset flush: registers still changing after {EDGES} edges")
    if longest <= reset_edges and longest < EDGES:
        print("RESET FLUSH PASS")
    else:
        print(f"reset flush: a pipeline needs {longest} edges, the reset lasts {reset_edges}")
        print("RESET FLUSH FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()

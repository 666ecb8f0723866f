import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 32
THRESHOLDS = ("L", "R", "SL")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
THRESHOLD_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
ROOT = Path(__file__).resolve().parent.parent


def run(command, log, cwd=None, env=None):
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"{command[0]} failed, see {log}")


def liberty_files(corner):
    library = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for threshold in THRESHOLDS:
        for group in GROUPS:
            name = f"asap7sc7p5t_{group}_{THRESHOLD_NAMES[threshold]}_{corner}_nldm_{DATES[group]}.lib"
            path = library / name
            files.append(path if path.exists() else library / (name + ".gz"))
    return files


# Cell models come from the Liberty functions, because the platform's Verilog
# cells use UDP tables that Verilator cannot read. The clock gate has no
# function there and gets the project's model for every gate cell that the
# netlist uses, since the clock tree stage swaps the gates to ICGx4.
def cell_models(work, corner, netlist):
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files(corner))
    env = dict(os.environ, TMPDIR="/tmp")
    run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr cells.v"], work / "cells.log", cwd=work, env=env)
    gate = (ROOT / "tests/scan/clock_gate_model.v").read_text()
    names = set(re.findall(r"\bICG\w*_ASAP7_75t_\w+", Path(netlist).read_text()))
    names |= {f"ICGx1_ASAP7_75t_{threshold}" for threshold in THRESHOLDS}
    copies = [gate.replace("ICGx1_ASAP7_75t_R", name) for name in sorted(names)]
    (work / "clock_gates.v").write_text("\n".join(copies))
    return [work / "cells.v", work / "clock_gates.v"]


def chain_lengths(report):
    lengths = {}
    for line in Path(report).read_text().splitlines():
        match = re.match(r"chain (\d+) length (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"{report} lists chains {sorted(lengths)}")
    return [lengths[chain] for chain in range(CHAINS)]


# The flop in the middle of the chain takes its scan input from a constant, which
# cuts the chain there.
def break_chain(netlist, listing, chain, target):
    members = [line.split() for line in Path(listing).read_text().splitlines()]
    members = [fields[2] for fields in members if int(fields[0]) == chain]
    victim = members[len(members) // 2].replace("\\", "")
    text = Path(netlist).read_text()
    pattern = re.compile(r"(\\" + re.escape(victim) + r" \s*\([^;]*?\.SI\()([^)]*)(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"no scan input found on {victim}")
    Path(target).write_text(text)
    print(f"chain {chain} cut at {victim}")
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty-corner", default="SS")
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="icarus")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    lengths = chain_lengths(arguments.chains)
    (work / "chains.hex").write_text("".join(f"{length:08x}\n" for length in lengths))

    netlist = Path(arguments.netlist).resolve()
    if arguments.break_chain is not None:
        listing = Path(arguments.chains).with_name("scan_chain_flops.txt")
        netlist = break_chain(netlist, listing, arguments.break_chain, work / "broken.v")

    sources = [netlist, *cell_models(work, arguments.liberty_corner, netlist)]
    sources += sorted((ROOT / "tb/models").glob("*.v"))
    sources.append(ROOT / "tests/scan/scan_shift_tb.sv")
    if arguments.simulator == "verilator":
        run(["verilator", "--binary", "--timing", "-j", "2", "--top-module", "scan_shift_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-MULTIDRIVEN",
             "--x-initial", "unique", "--x-assign", "unique", "-CFLAGS", "-O1",
             "--Mdir", str(work / "obj"), *map(str, sources)], work / "build.log", cwd=work)
        command = [str(work / "obj/Vscan_shift_tb"), "+verilator+rand+reset+2"]
    else:
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "scan_shift.vvp"),
             *map(str, sources)], work / "build.log", cwd=work)
        command = ["vvp", "-n", str(work / "scan_shift.vvp")]

    with open(work / "run.log", "w") as output:
        result = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT)
    transcript = (work / "run.log").read_text()
    print(transcript, end="")
    summaries = re.findall(r"^chain (\d+) length \d+ compared \d+ errors (\d+)$", transcript, re.M)
    failing = sorted(int(chain) for chain, errors in summaries if int(errors) > 0)
    if len(summaries) != CHAINS:
        sys.exit("scan shift simulation did not finish")
    # A cut chain passes this check only when the bench catches it on that chain alone.
    if arguments.break_chain is not None:
        if failing != [arguments.break_chain]:
            sys.exit(f"cut chain {arguments.break_chain} not found, failing chains {failing}")
        print(f"cut chain {arguments.break_chain} found")
    elif result.returncode != 0 or "SCAN SHIFT PASS" not in transcript:
        sys.exit(f"scan shift failed, failing chains {failing}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Scan shift simulation of both levels on their gate netlists (tb/own/scan_shift_tb.sv)."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/orfs/results/ihp-sg13g2"
REPORTS = ROOT / "build/orfs/reports/ihp-sg13g2"
WORK = ROOT / "build/sims/scan_shift"
PORTS = {"user_demod": 4, "sic_demod": 5}

# yosys leaves the clock gate out of the models that it reads from the Liberty
# file, because the cell is described as an integrated clock gate.
CLOCK_GATE_MODEL = """\
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable_latch;
  always @*
    if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


class ScanError(Exception):
    pass


def parse_args():
    stage = os.environ.get("SCAN_STAGE", "3_place")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["user_demod", "sic_demod", "both"], default="both")
    parser.add_argument("--stage", default=stage,
                        help="flow stage whose database is simulated (3_place, 6_final)")
    parser.add_argument("--partition-odb", default=os.environ.get("PARTITION_ODB"))
    parser.add_argument("--top-odb", default=os.environ.get("TOP_ODB"))
    parser.add_argument("--partition-netlist", default=os.environ.get("PARTITION_NETLIST"),
                        help="netlist to simulate instead of one written from the database")
    parser.add_argument("--top-netlist", default=os.environ.get("TOP_NETLIST"))
    parser.add_argument("--partition-chains", default=os.environ.get("PARTITION_CHAINS"))
    parser.add_argument("--top-chains", default=os.environ.get("TOP_CHAINS"))
    parser.add_argument("--faults", help="file of edits to the partition's chain report (swap, drop)")
    parser.add_argument("--work", default=os.environ.get("SCAN_WORK", str(WORK)))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    args.partition_odb = Path(args.partition_odb or RESULTS / f"user_demod/base/{args.stage}.odb")
    args.top_odb = Path(args.top_odb or RESULTS / f"sic_demod/base/{args.stage}.odb")
    args.partition_chains = Path(args.partition_chains
                                 or REPORTS / "user_demod/base/scan_chains.rpt")
    args.top_chains = Path(args.top_chains or REPORTS / "sic_demod/base/scan_chains.rpt")
    for name in ("partition_odb", "top_odb", "partition_chains", "top_chains"):
        setattr(args, name, getattr(args, name).resolve())
    for name in ("partition_netlist", "top_netlist"):
        if getattr(args, name):
            setattr(args, name, Path(getattr(args, name)).resolve())
    args.work = Path(args.work).resolve()
    return args


class Log:
    def __init__(self, path):
        self.file = open(path, "w")

    def write(self, text):
        print(text)
        self.file.write(text + "\n")
        self.file.flush()


def run(command, log, cwd, timeout):
    log.write("$ " + " ".join(str(part) for part in command))
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} timed out after {timeout} s")
    except FileNotFoundError:
        raise ScanError(f"{command[0]} not found")
    return result


def write_netlist(odb, given, netlist, work, log):
    if given:
        if not given.is_file():
            raise ScanError(f"no netlist {given}")
        log.write(f"netlist {given}")
        shutil.copyfile(given, netlist)
        return
    if not odb.is_file():
        raise ScanError(f"no database {odb}")
    script = work / f"{netlist.stem}.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    log.write(f"database {odb}")
    result = run(["openroad", "-exit", "-no_init", script], log, work, 600)
    (work / f"{netlist.stem}.openroad.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file() or "[ERROR" in result.stdout:
        raise ScanError(f"openroad could not write {netlist} from {odb}")


def write_cell_models(work, log):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    liberty = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    models = work / "sg13g2_cells.v"
    result = run(["yosys", "-q", "-p",
                  f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
                 log, work, 300)
    if result.returncode != 0 or not models.is_file():
        raise ScanError("yosys could not write the cell models:\n" + result.stderr[-2000:])
    (work / "sg13g2_slgcp_1.v").write_text(CLOCK_GATE_MODEL)
    sram = kit / "sg13g2_sram/verilog"
    return [models, work / "sg13g2_slgcp_1.v",
            sram / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
            sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
            sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
            sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def read_chains(path):
    """Chains of a scan_chains.rpt, keyed by their scan output port."""
    if not path.is_file():
        raise ScanError(f"no chain report {path}")
    chains = {}
    current = None
    header = re.compile(r"^chain (\d+) (\S+) port:scan_out\[(\d+)\] (\S+) (\d+) flops$")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = header.match(line)
        if match:
            port = int(match.group(3))
            if port in chains:
                raise ScanError(f"{path}:{number}: a second chain ends at scan_out[{port}]")
            current = {"index": int(match.group(1)), "start": match.group(2),
                       "domain": match.group(4), "count": int(match.group(5)),
                       "flops": [], "latches": []}
            chains[port] = current
        elif line.startswith("  ") and current is not None and len(line.split()) == 1:
            cell = line.strip()
            if cell.startswith("scan_lockup"):
                current["latches"].append(cell)
            else:
                current["flops"].append(cell)
        else:
            raise ScanError(f"{path}:{number}: unexpected line: {line}")
    for port, chain in chains.items():
        if len(chain["flops"]) != chain["count"]:
            raise ScanError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops "
                            f"but gives {chain['count']}")
    return chains


def apply_faults(chains, path, log):
    """Edits a chain report as a bad input: 'swap PORT I J' or 'drop PORT I' (0-based flops)."""
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "swap" and len(words) == 4:
            flops = chains[int(words[1])]["flops"]
            first, second = int(words[2]), int(words[3])
            flops[first], flops[second] = flops[second], flops[first]
        elif words[0] == "drop" and len(words) == 3:
            chain = chains[int(words[1])]
            del chain["flops"][int(words[2])]
            chain["count"] -= 1
        else:
            raise ScanError(f"{path}:{number}: unknown edit: {line}")
        log.write(f"edit of the chain report: {line.strip()}")


def netlist_instances(netlist):
    """Cell of every standard-cell instance, by name."""
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def verilog_name(report_name):
    name = report_name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name, name
    return name, f"\\{name} "


def full_chains(level, partition_chains, top_chains):
    """Flops of every chain of the level, in shift order, as (scope, report name)."""
    chains = {}
    for port in range(PORTS[level]):
        if level == "user_demod":
            if port not in partition_chains:
                raise ScanError(f"the partition's report has no chain to scan_out[{port}]")
            chains[port] = [("dut", cell) for cell in partition_chains[port]["flops"]]
            continue
        if port not in top_chains:
            raise ScanError(f"the top's report has no chain to scan_out[{port}]")
        top = top_chains[port]
        cells = []
        if port < 4:
            if top["start"] != f"pin:u_demod3/scan_out[{port}]":
                raise ScanError(f"top chain to scan_out[{port}] starts at {top['start']}, "
                                f"not at u_demod3/scan_out[{port}]")
            if port not in partition_chains:
                raise ScanError(f"the partition's report has no chain to scan_out[{port}]")
            for partition in range(4):
                cells += [(f"dut.u_demod{partition}", cell)
                          for cell in partition_chains[port]["flops"]]
        elif top["start"] != f"port:scan_in[{port}]":
            raise ScanError(f"top chain to scan_out[{port}] starts at {top['start']}")
        cells += [("dut", cell) for cell in top["flops"]]
        chains[port] = cells
    for port, cells in chains.items():
        if not cells:
            raise ScanError(f"the chain to scan_out[{port}] has no flops")
    return chains


def write_probes(path, chains, instances, level):
    """Bench constants and the Q probes of every flop that the level owns."""
    ports = len(chains)
    offsets = []
    probed = []
    for port in range(ports):
        cells = chains[port]
        offset = 0
        if level == "sic_demod":
            offset = sum(1 for scope, _ in cells if scope != "dut")
        offsets.append(offset)
        probed.append(cells[offset:])
    widest = max(1, max(len(cells) for cells in probed))

    def unpacked(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = [
        f"localparam int PORTS = {ports};",
        f"localparam int MAX_LENGTH = {max(len(cells) for cells in chains.values())};",
        "localparam int LENGTH [PORTS] = "
        + unpacked([len(chains[port]) for port in range(ports)]) + ";",
        f"localparam int PROBE_OFFSET [PORTS] = {unpacked(offsets)};",
        "localparam int PROBES [PORTS] = " + unpacked([len(cells) for cells in probed]) + ";",
        "",
        f"wire [{widest - 1}:0] cell_q [PORTS];",
        "",
    ]
    owner = "partition" if level == "user_demod" else "top"
    for port in range(ports):
        for position, (scope, cell) in enumerate(probed[port]):
            name, reference = verilog_name(cell)
            if name not in instances[owner]:
                raise ScanError(f"chain {port}: no flop {name} in the {owner}'s netlist")
            if not instances[owner][name].startswith("sg13g2_sdf"):
                raise ScanError(f"chain {port}: {name} is a {instances[owner][name]}, not a scan flop")
            lines.append(f"assign cell_q[{port}][{position}] = {scope}.{reference}.Q;")
        for position in range(len(probed[port]), widest):
            lines.append(f"assign cell_q[{port}][{position}] = 1'b0;")
    path.write_text("\n".join(lines) + "\n")


def simulate(level, args, sources, partition_chains, top_chains, log):
    work = args.work / level
    work.mkdir(parents=True, exist_ok=True)

    # Netlists
    partition_netlist = work / "user_demod.v"
    write_netlist(args.partition_odb, args.partition_netlist, partition_netlist, work, log)
    netlists = [partition_netlist]
    instances = {"partition": netlist_instances(partition_netlist)}
    if level == "sic_demod":
        top_netlist = work / "sic_demod.v"
        write_netlist(args.top_odb, args.top_netlist, top_netlist, work, log)
        netlists.append(top_netlist)
        instances["top"] = netlist_instances(top_netlist)

    # Chains
    chains = full_chains(level, partition_chains, top_chains)
    for port, cells in chains.items():
        log.write(f"{level} chain to scan_out[{port}]: {len(cells)} flops")
    write_probes(work / "scan_chains.svh", chains, instances, level)

    # Build
    # Random initial values stand in for X, so a flop that the shift never
    # reaches shows up as a mismatch.
    started = time.time()
    objects = work / "obj_dir"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs),
               "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN", "--x-assign", "unique", "--x-initial", "unique",
               "--Mdir", objects, "-I" + str(work), "-o", "scan_shift_sim"]
    if level == "sic_demod":
        # The partition is verilated once as a hierarchical block. Four flat
        # copies take Verilator about 20 minutes to convert, against 11 for this.
        config = work / "partition.vlt"
        config.write_text('`verilator_config\nhier_block -module "user_demod"\n')
        command += ["--hierarchical", "+define+SCAN_TOP_LEVEL", config]
        # With -j 2 the hierarchical build made the partition's library
        # twice at once: on the top's ECO variants teco2 and teco3 one build
        # stopped with a bus error in cc1plus, the next at the link, with
        # the other build's libuser_demod.a files gone. One job here.
        command[command.index("-j") + 1] = "1"
    command += [ROOT / "tb/own/scan_shift_tb.sv"] + netlists + sources
    result = run(command, log, work, 3600)
    (work / "verilator.log").write_text(result.stdout + result.stderr)
    binary = objects / "scan_shift_sim"
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        raise ScanError(f"Verilator could not build the {level} bench:\n" + "\n".join(errors[:10]))
    built = time.time()
    log.write(f"{level} build: {built - started:.0f} s")

    # Run
    result = run([binary, "+verilator+rand+reset+2", "+verilator+seed+7"], log, work, 3600)
    output = result.stdout + result.stderr
    (work / "run.log").write_text(output)
    for line in output.splitlines():
        if line.startswith(("chain", "ERROR", "SCAN SHIFT")):
            log.write(f"{level}: {line}")
    log.write(f"{level} run: {time.time() - built:.0f} s")
    verdicts = [line for line in output.splitlines() if line.startswith("SCAN SHIFT")]
    if result.returncode != 0 or not verdicts:
        raise ScanError(f"the {level} simulation ended with status {result.returncode} and no verdict")
    return verdicts[-1] == "SCAN SHIFT PASS"


def main():
    args = parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    log = Log(args.work / "scan_shift.log")
    levels = ["user_demod", "sic_demod"] if args.level == "both" else [args.level]
    passed = []
    try:
        sources = write_cell_models(args.work, log)
        partition_chains = read_chains(args.partition_chains)
        if args.faults:
            apply_faults(partition_chains, args.faults, log)
        top_chains = read_chains(args.top_chains) if "sic_demod" in levels else {}
        for level in levels:
            if simulate(level, args, sources, partition_chains, top_chains, log):
                passed.append(level)
    except ScanError as error:
        log.write(f"ERROR {error}")
    failed = [level for level in levels if level not in passed]
    if failed:
        log.write(f"scan_shift: FAIL ({', '.join(failed)}; log {args.work / 'scan_shift.log'})")
        return 1
    log.write(f"scan_shift: PASS ({', '.join(levels)}, stage {args.stage})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Bench runs of sic_demod with the assertions of tb/own/sic_demod_rtl_checks.sv bound into the RTL."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build/sims/rtl_checks"

# yosys and the sign-off command bring their own model of the kit's clock
# gate, so this one stands in for the bench build here.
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

# Lines that each check prints once it has acted
ACTED = {
    "residual select": "CHECK residual select: first chip",
    "region resets": "CHECK region resets: all released together",
    "sram pins": "CHECK sram pins:",
}


class CheckError(Exception):
    pass


def parse_args():
    design = json.loads((ROOT / "design.json").read_text())
    runs = [entry.split("=", 1)[1] for entry in design["bench"]["plusargs"]]
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", default=",".join(runs), help="comma-separated bench runs")
    parser.add_argument("--region-resets", action="store_true",
                        default=os.environ.get("RTL_CHECKS_REGION_RESETS", "1") != "0",
                        help="also check sic_demod.region_rst_n, which the RTL must have")
    parser.add_argument("--faults", help="file of edits to a copy of rtl/, which the checks must reject")
    parser.add_argument("--work", default=str(WORK))
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    args.runs = [run for run in args.runs.split(",") if run]
    args.period_ns = design["clocks"][0]["period_ns"]
    return args


def read_edits(path):
    """Edits as (file, old text, new text): '@ FILE', then '- ' lines to replace and '+ ' lines."""
    edits = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("@ "):
            current = [line[2:].strip(), [], []]
            edits.append(current)
        elif line[:2] in ("- ", "-") and current is not None and not current[2]:
            current[1].append(line[2:])
        elif line[:2] in ("+ ", "+") and current is not None:
            current[2].append(line[2:])
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    return [(name, "\n".join(old), "\n".join(new)) for name, old, new in edits]


def copy_rtl(work, faults):
    rtl = work / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    if faults:
        for name, old, new in read_edits(faults):
            path = rtl / name
            if not path.is_file():
                raise CheckError(f"the edits name {name}, which rtl/ does not have")
            text = path.read_text()
            if not old or text.count(old) != 1:
                raise CheckError(f"the text to replace in {name} occurs {text.count(old)} times, not once")
            path.write_text(text.replace(old, new))
    return rtl


def build(args, work, rtl, log):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    gate = work / "sg13g2_slgcp_1.v"
    gate.write_text(CLOCK_GATE_MODEL)
    sources = [gate,
               kit / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
               kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               kit / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
               kit / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    sources += sorted(rtl.glob("*.sv"))
    sources += [ROOT / "tb/sic_demod_port_checks.sv", ROOT / "tb/sic_demod_tb.sv",
                ROOT / "tb/own/sic_demod_rtl_checks.sv"]
    for source in sources:
        if not Path(source).is_file():
            raise CheckError(f"missing source {source}")
    defines = ["-DFUNCTIONAL", "-DUNIT_DELAY="]
    if args.region_resets:
        defines.append("-DSIC_DEMOD_REGION_RESETS")
    command = (["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                "--x-initial", "unique", "--x-assign", "unique", "--top-module", "sic_demod_tb",
                "--Mdir", str(work / "obj"), "-o", "bench", "-j", str(args.jobs),
                "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
               + defines + [str(source) for source in sources])
    log.write(" ".join(command) + "\n")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800)
    (work / "build.log").write_text(result.stdout + result.stderr)
    binary = work / "obj/bench"
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        raise CheckError("Verilator did not build the bench:\n" + "\n".join(errors[:10]))
    return binary


def run_one(binary, work, name, period_ns, checks):
    log = work / f"run.{name}.log"
    command = [str(binary), "+verilator+seed+1", f"+test={name}", f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        output = "time-out after 600 s\n"
        status = -1
    log.write_text(output)
    lines = output.splitlines()
    problems = [line for line in lines if "%Error" in line or "ASSERTION" in line]
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    if status != 0 or problems or verdicts != ["BENCH PASS"]:
        reason = problems[0] if problems else (verdicts[-1] if verdicts else f"no verdict, status {status}")
        return name, False, reason
    missing = [check for check in checks if not any(ACTED[check] in line for line in lines)]
    if missing:
        return name, False, "the check of " + " and ".join(missing) + " never acted"
    return name, True, "pass"


def main():
    args = parse_args()
    work = Path(args.work).resolve()
    if args.faults:
        work = work.with_name(work.name + "_" + Path(args.faults).stem)
    work.mkdir(parents=True, exist_ok=True)
    checks = ["residual select", "sram pins"] + (["region resets"] if args.region_resets else [])
    start = time.time()
    with open(work / "rtl_checks.log", "w") as log:
        def verdict(text):
            print(f"rtl_checks: {text}")
            log.write(f"rtl_checks: {text}\n")

        try:
            rtl = copy_rtl(work, args.faults)
            binary = build(args, work, rtl, log)
        except (CheckError, subprocess.TimeoutExpired, OSError) as error:
            verdict(f"FAIL ({error})")
            return 1
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda name: run_one(binary, work, name, args.period_ns, checks),
                                    args.runs))
        failed = [(name, reason) for name, ok, reason in results if not ok]
        for name, ok, reason in results:
            log.write(f"{name}: {reason}\n")
        if failed:
            for name, reason in failed:
                print(f"{name}: {reason}")
            verdict(f"FAIL ({len(failed)} of {len(results)} runs, see {work})")
            return 1
        verdict(f"PASS ({len(results)} runs, checks: {', '.join(checks)}, {time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

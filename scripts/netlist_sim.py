#!/usr/bin/env python3
# ============================================================================
# netlist_sim.py : run one netlist bench and judge it
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_DIR = os.path.join(ROOT, "tests", "netlist")
BENCHES = {"xcheck": "xcheck_tb", "mbist": "mbist_tb"}

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
]


# ============================================================================
# Bad input
# ============================================================================

def remove_reset(netlist, instance, copy):
    """Copy the netlist with the reset pin of one flop tied inactive."""
    text = open(netlist).read()
    start = re.compile(r"^\s*sg13g2_\w+\s+\\" + re.escape(instance) + r"\S*\s*\(", re.M)
    found = list(start.finditer(text))
    if len(found) != 1:
        sys.exit(f"{len(found)} instances named {instance} in {netlist}")

    begin = found[0].start()
    end = text.index(");", begin)
    cell, count = re.subn(r"\.RESET_B\s*\([^)]*\)", ".RESET_B(1'b1)", text[begin:end])
    if count != 1:
        sys.exit(f"{instance} has no reset pin")

    with open(copy, "w") as handle:
        handle.write(text[:begin] + cell + text[end:])
    print(f"reset of {instance} tied to 1 in {copy}")


# ============================================================================
# Run
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(BENCHES))
    parser.add_argument("netlist")
    parser.add_argument("--name", required=True, help="run name, also the log name")
    parser.add_argument("--work", required=True, help="folder for the file list and log")
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top} in place of the file list and bench")
    parser.add_argument("--no-reset", metavar="INSTANCE",
                        help="simulate a copy with this flop's reset removed")
    parser.add_argument("--expect-failure", action="store_true",
                        help="succeed only if the check fails")
    parser.add_argument("--bench-dir", default=BENCH_DIR,
                        help="folder of the netlist benches, by default the project's own")
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_intermixed_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.abspath(args.netlist)
    if not os.path.isfile(netlist):
        sys.exit(f"no netlist at {netlist}")
    if args.no_reset:
        copy = os.path.join(args.work, f"{args.name}_netlist.v")
        remove_reset(netlist, args.no_reset, copy)
        netlist = copy

    # File list
    top = BENCHES[args.check]
    files = os.path.join(args.work, f"{args.name}.f")
    with open(files, "w") as handle:
        for model in KIT_MODELS:
            handle.write(os.path.join(KIT, model) + "\n")
        handle.write(netlist + "\n")
        bench_dir = os.path.abspath(args.bench_dir)
        handle.write(f"+incdir+{bench_dir}\n")
        handle.write(os.path.join(bench_dir, top + ".sv") + "\n")

    # Simulation
    command = shlex.split(args.simulator.format(files=files, top=top)) + args.plusargs
    log = os.path.join(args.work, f"{args.name}.log")
    started = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=args.work)
    seconds = time.monotonic() - started

    # The bench's own last line decides, together with the exit status.
    summary = [line.strip() for line in open(log, errors="replace")
               if line.startswith(f"{args.check}: ")]
    passed = status == 0 and bool(summary) and summary[-1].startswith(f"{args.check}: PASS")
    verdict = summary[-1].split(": ", 1)[1] if summary else "no result line"
    label = f"{os.path.basename(args.work)}/{args.name}"
    print(f"{label}: {verdict} (exit {status}, {seconds:.1f} s)")

    if args.expect_failure:
        print(f"{label}: " + ("failed as expected" if not passed else "PASSED ON A BAD INPUT"))
        return 0 if not passed else 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

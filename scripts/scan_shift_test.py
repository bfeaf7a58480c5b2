#!/usr/bin/env python3
# ============================================================================
# scan_shift_test.py : scan flush and capture of the placed netlist
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Capture rules, as the testbench numbers them
TAKES_ONE, COPIES, INVERTS, TAKES_HIT = range(4)


def read_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0].isdigit():
            lengths[int(fields[0])] = int(fields[3])
    if sorted(lengths) != list(range(8)):
        sys.exit(f"{path}: expected chains 0 to 7, found {sorted(lengths)}")
    return lengths


def read_order(path):
    places = {}
    for line in Path(path).read_text().splitlines():
        chain, position, name = line.split()
        places[re.sub(r"\$_.*$", "", name)] = (int(chain), int(position))
    return places


# Flops whose next state in test mode follows from the loaded state or the
# pins alone: the odd-slot hit synchronizers, the reset synchronizers and
# the forwarded clock's toggle.
def capture_rules(places):
    rules = []

    def add(name, kind, source_chain=0, source=0):
        if name in places:
            chain, position = places[name]
            rules.append((chain, position, kind, source_chain, source, name))

    for channel in range(48):
        sync = f"u_fe.g_chan[{channel}].u_sampler.u_odd_sync.sync_q"
        add(f"{sync}[0]", TAKES_HIT, 0, channel)
        if f"{sync}[0]" in places:
            add(f"{sync}[1]", COPIES, *places[f"{sync}[0]"])

    add("u_rst_sync.sync_q[0]", TAKES_ONE)
    if "u_rst_sync.sync_q[0]" in places:
        add("u_rst_sync.sync_q[1]", COPIES, *places["u_rst_sync.sync_q[0]"])
    add("u_fe.u_rst_falling.first_q", TAKES_ONE)
    add("u_readout.clock_toggle", INVERTS)
    return rules


def run(command, log, env=None):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                              env=env, cwd=ROOT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True,
                        help="layout results folder with 3_place.odb and the chain report")
    parser.add_argument("--work", required=True, help="folder for the netlist, models and logs")
    parser.add_argument("--writer", help="command that runs an odb script, such as the netlist writer")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, ahead of a file list and plusargs")
    parser.add_argument("--report", help="chain report, by default the flow's own")
    parser.add_argument("--netlist", help="netlist to simulate in place of a fresh one")
    parser.add_argument("--no-capture", action="store_true", help="flush only")
    args = parser.parse_args()

    results = Path(args.results).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = Path(args.report) if args.report else results / "scan_chains.rpt"
    lengths = read_report(report)
    start = time.time()

    # Placed netlist
    if args.netlist:
        netlist = Path(args.netlist).resolve()
    else:
        if not args.writer:
            sys.exit("either --writer or --netlist is needed")
        netlist = work / "rishikesh_sync.v"
        env = dict(os.environ, SCAN_LAYOUT=str(results / "3_place.odb"), SCAN_NETLIST=str(netlist))
        command = shlex.split(args.writer) + [str(ROOT / "scripts" / "scan_netlist.tcl")]
        if run(command, work / "netlist.log", env) != 0 or not netlist.exists():
            print((work / "netlist.log").read_text()[-2000:])
            sys.exit("the placed netlist was not written")

    # Cell models
    # With paths and checks off, a clock reaches its flops in zero time, and
    # a flop clocked a few gates later than the one feeding it (behind a clock
    # gate, mux or tree buffer) can take the new bit. A run-time copy of the
    # kit's models gives each flop and latch output 0.1 ns of clock to output.
    cells = (KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v").read_text()
    delayed, count = re.subn(r"\bbuf \(Q, int_fwire_IQ\);", "buf #(0.1) (Q, int_fwire_IQ);", cells)
    if count == 0:
        sys.exit("no flop outputs found in the kit's cell models")
    (work / "sg13g2_stdcell_delayed.v").write_text(delayed)

    files = [
        work / "sg13g2_stdcell_delayed.v",
        KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v",
        KIT / "sg13g2_sram" / "verilog" / f"{SRAM}.v",
        KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        netlist,
        ROOT / "tests" / "scan" / "scan_shift_tb.sv",
    ]
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    if not args.no_capture:
        rules = capture_rules(read_order(results / "scan_chains.order"))
        rules_file = work / "capture_rules.txt"
        rules_file.write_text("".join(" ".join(str(field) for field in rule) + "\n" for rule in rules))
        plusargs.append(f"+rules={rules_file}")

    # Simulation
    log = work / "simulation.log"
    status = run(shlex.split(args.simulator) + [str(file_list)] + plusargs, log)
    text = log.read_text()
    for line in text.splitlines():
        if re.match(r"(MISMATCH|CHAIN|CAPTURE|FLUSH|SCAN SHIFT)", line.strip()) or "Error" in line:
            print(line.strip())
    elapsed = time.time() - start
    passed = status == 0 and "SCAN SHIFT PASS" in text
    print(f"scan shift {'passed' if passed else 'FAILED'} in {elapsed:.0f} s (simulator exit {status}), log {log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

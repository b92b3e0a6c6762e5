#!/usr/bin/env python3
"""Four-state reset check of the partition's netlist.

Usage: scripts/xcheck.py NETLIST [--work DIR]
       scripts/xcheck.py --self-test

The testbench is tests/xcheck/partition_xcheck_tb.sv. The simulator command
comes from XCHECK_SIM (see tools/bench.mk); the script appends a file list to
it, whose top is partition_xcheck_tb. FLOW_HOME locates the kit.
"""

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import model_files, rvt_copy  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "xcheck"
BENCH = CASES / "partition_xcheck_tb.sv"


def run(netlist, work, quiet=False):
    """0 when every control output is known after reset."""
    work = work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    command = os.environ.get("XCHECK_SIM")
    if not command:
        print("XCHECK FAIL: XCHECK_SIM is not set; it names the simulator command (see tools/bench.mk)")
        return 1
    if not Path(netlist).exists():
        print(f"XCHECK FAIL: no netlist {netlist}")
        return 1
    try:
        models = model_files(work)
    except FileNotFoundError as error:
        print(f"XCHECK FAIL: {error}")
        return 1
    files = work / "files.f"
    files.write_text("\n".join(str(path) for path in models + [rvt_copy(netlist, work), BENCH]) + "\n")
    log = work / "sim.log"
    with open(log, "w") as out:
        try:
            code = subprocess.run(shlex.split(command) + [str(files)], stdout=out, stderr=subprocess.STDOUT,
                                  cwd=work, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            code = None
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("XCHECK")]
    if not quiet:
        print("\n".join(lines[-24:]))
    if code is None:
        print(f"XCHECK FAIL: the simulation ran out of time; see {log}")
        return 1
    if code != 0 or not lines or not lines[-1].startswith("XCHECK PASS"):
        if not lines:
            print(f"XCHECK FAIL: the simulation gave no verdict (exit {code}); see {log}")
        return 1
    return 0


def self_test(work):
    """The good case must pass and the bad one must fail."""
    failures = 0
    for name, wanted in [("reset_outputs.v", 0), ("valid_without_reset.v", 1)]:
        print(f"-- tests/xcheck/{name}, {'must fail' if wanted else 'must pass'}")
        got = run(CASES / name, work / Path(name).stem)
        if (got != 0) != bool(wanted):
            print(f"self-test: tests/xcheck/{name} gave {'a failure' if got else 'a pass'}")
            failures += 1
    print("self-test passed" if failures == 0 else f"self-test failed ({failures} cases)")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist", nargs="?", type=Path)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "xcheck", help="folder for the file list and log")
    parser.add_argument("--self-test", action="store_true", help="run the cases of tests/xcheck")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.work / "self_test")
    if not args.netlist:
        parser.error("give the partition's netlist")
    # the check must still tell an unknown output from a known one
    if self_test(args.work / "self_test") != 0:
        print("XCHECK FAIL: the cases of tests/xcheck do not give their verdicts")
        return 1
    code = run(args.netlist, args.work / "client_partition")
    print("XCHECK PASS" if code == 0 else "XCHECK FAIL")
    return code


if __name__ == "__main__":
    sys.exit(main())

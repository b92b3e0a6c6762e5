#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist.

Usage: scripts/scan_shift.py NETLIST [NETLIST ...] --top MODULE [--work DIR]
       scripts/scan_shift.py --self-test

NETLIST is the level's netlist and those of the levels that it places. The
simulator command comes from SCAN_SIM (see tools/bench.mk); the script appends
a file list to it, whose top is scan_shift_tb. FLOW_HOME locates the kit.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "scan"
MODELS = Path(os.environ.get("FLOW_HOME", "FLOW_HOME")) / "platforms" / "asap7" / "verilog" / "stdcell"
EXTRA_CYCLES = 256

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []        # (name, direction, width or None)
        self.instances = []    # (master, name, {pin: net})


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(tokens):
    """A connection: an identifier, an escaped identifier, a bit of a bus, or a constant."""
    if not tokens:
        return None
    name = tokens[0]
    if name.startswith("\\"):
        name = name[1:]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        name = f"{name}[{tokens[2]}]"
    elif len(tokens) != 1:
        raise ValueError(f"connection {' '.join(tokens)} is not a net or a bit")
    return name


def connection(pin, tokens, pins):
    """Enters pin's nets into pins; a concatenation gives one net a bit, most significant first."""
    if tokens and tokens[0] == "{" and tokens[-1] == "}":
        parts = []
        current = []
        for token in tokens[1:-1]:
            if token == ",":
                parts.append(current)
                current = []
            else:
                current.append(token)
        parts.append(current)
        for bit, part in enumerate(reversed(parts)):
            pins[f"{pin}[{bit}]"] = net_name(part)
    else:
        pins[pin] = net_name(tokens)


def parse(paths):
    modules = {}
    for path in paths:
        tokens = TOKEN.findall(strip_comments(Path(path).read_text()))
        index = 0
        while index < len(tokens):
            if tokens[index] != "module":
                index += 1
                continue
            module = Module(tokens[index + 1])
            index = tokens.index(";", index) + 1
            while tokens[index] != "endmodule":
                word = tokens[index]
                end = tokens.index(";", index)
                statement = tokens[index:end]
                index = end + 1
                if word in ("input", "output", "inout"):
                    width = None
                    rest = statement[1:]
                    if rest and rest[0] in ("wire", "logic", "reg"):
                        rest = rest[1:]
                    if rest and rest[0] == "[":
                        width = abs(int(rest[1]) - int(rest[3])) + 1
                        rest = rest[5:]
                    for name in rest:
                        if name != ",":
                            module.ports.append((name.lstrip("\\"), word, width))
                elif word in ("wire", "supply0", "supply1", "tri", "assign"):
                    if word == "assign":
                        raise ValueError(f"{path}: assign statements are not supported ({' '.join(statement)})")
                elif len(statement) > 2 and statement[2] == "(":
                    pins = {}
                    position = 3
                    while position < len(statement) - 1:
                        if statement[position] == ".":
                            pin = statement[position + 1]
                            depth = 0
                            start = position + 3
                            cursor = start
                            while True:
                                if statement[cursor] == "(":
                                    depth += 1
                                elif statement[cursor] == ")":
                                    if depth == 0:
                                        break
                                    depth -= 1
                                cursor += 1
                            connection(pin, statement[start:cursor], pins)
                            position = cursor + 1
                        else:
                            position += 1
                    module.instances.append((statement[0], statement[1].lstrip("\\"), pins))
            modules[module.name] = module
            index += 1
    return modules


def kind(master, modules):
    if master in modules:
        return "module"
    if master.startswith("SDFH"):
        return "flop"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    return "other"


def bit_nets(port, width):
    return [port] if width is None else [f"{port}[{bit}]" for bit in range(width)]


class ChainError(Exception):
    pass


def walk_module(name, modules, found):
    """{scan_in bit: (scan_out bit, flops, inversions)} of module name, lower levels first.

    A chain runs from a scan_in pin through buffers and inverters to the SI pin
    of a scan flop, and on from its QN pin, or to the scan_in pin of a lower
    level and on from that level's scan_out pin, until it reaches a scan_out
    pin. A chain that ends elsewhere or forks, and a scan flop on no chain, fail.
    """
    if name in found:
        return found[name]
    module = modules[name]
    sinks = {}
    for master, instance, pins in module.instances:
        role = kind(master, modules)
        for pin, net in pins.items():
            if net is None:
                continue
            if (role in ("buffer", "inverter") and pin == "A") or (role == "flop" and pin == "SI") \
                    or (role == "module" and pin.startswith("scan_in")):
                sinks.setdefault(net, []).append((master, instance, pin, pins))
    for master, _, _ in module.instances:
        if kind(master, modules) == "module":
            walk_module(master, modules, found)
    widths = {port: width for port, _, width in module.ports}
    outs = set(bit_nets("scan_out", widths.get("scan_out")))

    def next_stage(net):
        """Stages reached from net through buffers and inverters: (what, inversions)."""
        reached = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outs:
                reached.append((("out", current), inversions))
            for master, instance, pin, pins in sinks.get(current, []):
                role = kind(master, modules)
                if role == "buffer":
                    frontier.append((pins.get("Y"), inversions))
                elif role == "inverter":
                    frontier.append((pins.get("Y"), inversions + 1))
                elif role == "flop":
                    reached.append((("flop", instance, pins), inversions))
                else:
                    reached.append((("module", master, instance, pin, pins), inversions))
        return reached

    chains = {}
    on_chain = {}
    for scan_in in bit_nets("scan_in", widths.get("scan_in")):
        net = scan_in
        flops = 0
        inversions = 0
        while True:
            reached = next_stage(net)
            if not reached:
                raise ChainError(f"{name}: the chain from {scan_in} ends at net {net}, which reaches no SI pin and no scan_out")
            if len(reached) > 1:
                what = ", ".join(stage[0][1] if stage[0][0] == "out" else stage[0][1 if stage[0][0] == "flop" else 2]
                                 for stage in reached[:4])
                raise ChainError(f"{name}: the chain from {scan_in} forks at net {net} into {what}")
            stage, path_inversions = reached[0]
            inversions += path_inversions
            if stage[0] == "out":
                chains[scan_in] = (stage[1], flops, inversions % 2)
                break
            if stage[0] == "flop":
                _, instance, pins = stage
                if instance in on_chain:
                    raise ChainError(f"{name}: flop {instance} is on the chains from {on_chain[instance]} and {scan_in}")
                on_chain[instance] = scan_in
                flops += 1
                inversions += 1
                net = pins.get("QN")
            else:
                _, master, instance, pin, pins = stage
                lower = found[master]
                if pin not in lower:
                    raise ChainError(f"{name}: {instance}.{pin} starts no chain of {master}")
                out_pin, lower_flops, lower_inversions = lower[pin]
                flops += lower_flops
                inversions += lower_inversions
                net = pins.get(out_pin)
            if net is None:
                raise ChainError(f"{name}: the chain from {scan_in} ends at an unconnected pin after {flops} flops")
    loose = [instance for master, instance, pins in module.instances
             if kind(master, modules) == "flop" and instance not in on_chain]
    if loose:
        raise ChainError(f"{name}: {len(loose)} scan flops are on no chain, such as {', '.join(loose[:3])}")
    found[name] = chains
    return chains


def testbench(module, chains, path):
    """The shift testbench for module, with the chains found.

    Every chain shifts at once, with scan_en and test_mode at 1, the resets
    released and one 100 MHz test clock on every clock pin, a pattern longer
    than the longest chain. Each scan_out must give the pattern after exactly
    its chain's length, inverted where the chain inverts, and never X or Z.
    """
    widths = {port: width for port, _, width in module.ports}
    count = widths.get("scan_in") or 1
    order = bit_nets("scan_in", widths.get("scan_in"))
    outs = bit_nets("scan_out", widths.get("scan_out"))
    lengths = [chains[net][1] for net in order]
    parities = [chains[net][2] for net in order]
    ends = [outs.index(chains[net][0]) for net in order]
    cycles = max(lengths) + EXTRA_CYCLES
    connections = []
    for port, direction, width in module.ports:
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port} ({port})")
        elif direction == "output":
            connections.append(f"    .{port} ()")
        elif re.search(r"clk", port):
            connections.append(f"    .{port} ({'{' + str(width) + '{test_clk}}' if width else 'test_clk'})")
        elif port in ("scan_en", "test_mode") or re.search(r"rst_n", port):
            connections.append(f"    .{port} ({'{' + str(width) + '{1' + chr(39) + 'b1}}' if width else '1' + chr(39) + 'b1'})")
        else:
            connections.append(f"    .{port} ('0)")
    listed = lambda values: ", ".join(str(value) for value in values)
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{listed(lengths)}}};
  localparam bit INVERTS [CHAINS] = '{{{listed(parities)}}};
  localparam int OUT [CHAINS] = '{{{listed(ends)}}};

  logic test_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_bad [CHAINS];

  {module.name} dut (
{("," + chr(10)).join(connections)}
  );

  always #5 test_clk = ~test_clk;

  function automatic bit pattern(int chain, int index);
    logic [31:0] h;
    h = (32'(chain) * 32'h9E3779B9) ^ (32'(index) * 32'h85EBCA6B);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h[3] ^ h[17] ^ h[29];
  endfunction

  // scan_out is sampled and scan_in changed at the falling edge; after k
  // rising edges a chain of n flops gives the bit shifted in k - n edges before
  initial begin
    int failed;
    logic value;
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      unknowns[c] = 0;
      first_bad[c] = -1;
      scan_in[c] = pattern(c, 0);
    end
    for (int k = 1; k <= CYCLES; k++) begin
      @(negedge test_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= LENGTH[c]) begin
          value = scan_out[OUT[c]];
          if ($isunknown(value)) begin
            unknowns[c]++;
            if (first_bad[c] < 0) first_bad[c] = k;
          end else if (value != (pattern(c, k - LENGTH[c]) ^ INVERTS[c])) begin
            mismatches[c]++;
            if (first_bad[c] < 0) first_bad[c] = k;
          end
        end
        scan_in[c] = pattern(c, k);
      end
    end
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d to scan_out[%0d]: %0d flops, %s, %0d bits compared, %0d wrong, %0d unknown%s",
               c, OUT[c], LENGTH[c], INVERTS[c] ? "inverting" : "not inverting", CYCLES - LENGTH[c] + 1,
               mismatches[c], unknowns[c], first_bad[c] >= 0 ? $sformatf(", first at edge %0d", first_bad[c]) : "");
      if (mismatches[c] != 0 || unknowns[c] != 0)
        failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL (%0d chains)", failed);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)


def model_files(work, macros=()):
    """The kit's cell models, and those of the kit's macros named."""
    files = sorted(MODELS.glob("asap7sc7p5t_*.v")) + [MODELS / "empty.v"]
    if not all(path.exists() for path in files) or len(files) < 2:
        raise FileNotFoundError(f"no cell models in {MODELS}")
    # a macro's own model is that of the testbench, else the kit's
    for macro in sorted(macros):
        model = next((path for path in (ROOT / "tb" / "models" / f"{macro}.sv", MODELS.parent / f"{macro}.v")
                      if path.exists()), None)
        if model is None:
            raise FileNotFoundError(f"no model of macro {macro} in tb/models or {MODELS.parent}")
        files.append(model)
    return files


# LVT and SLVT cells have the function of their RVT twins, whose models the kit holds
def rvt_copy(path, work, number=0):
    text = Path(path).read_text()
    text = re.sub(r"(?m)^(\s*\w+_ASAP7_75t_)(?:L|SL|SRAM)(\s)", r"\1R\2", text)
    copy = work / f"netlist{number}_rvt.v"
    copy.write_text(text)
    return copy


def run(netlists, top, work, expect_fail=False, quiet=False):
    """Find the chains of top and shift through them; 0 when they shift as found."""
    work = work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    modules = parse(netlists)
    if top not in modules:
        print(f"SCAN FAIL: no module {top} in {', '.join(str(path) for path in netlists)}")
        return 1
    try:
        chains = walk_module(top, modules, {})
    except (ChainError, ValueError) as error:
        print(f"SCAN FAIL: {error}")
        return 1
    if not quiet:
        for scan_in, (scan_out, flops, inverts) in chains.items():
            print(f"found {scan_in} to {scan_out}: {flops} flops, {'inverting' if inverts else 'not inverting'}")
    command = os.environ.get("SCAN_SIM")
    if not command:
        print("SCAN FAIL: SCAN_SIM is not set; it names the simulator command (see tools/bench.mk)")
        return 1
    tb = work / "scan_shift_tb.sv"
    testbench(modules[top], chains, tb)
    files = work / "files.f"
    macros = {master for module in modules.values() for master, _, _ in module.instances
              if master not in modules and "_ASAP7_" not in master}
    try:
        models = model_files(work, macros)
    except FileNotFoundError as error:
        print(f"SCAN FAIL: {error}")
        return 1
    files.write_text("\n".join(str(path) for path in
                               models
                               + [rvt_copy(path, work, number) for number, path in enumerate(netlists)] + [tb]) + "\n")
    log = work / "sim.log"
    with open(log, "w") as out:
        try:
            done = subprocess.run(shlex.split(command) + [str(files)], stdout=out, stderr=subprocess.STDOUT,
                                  cwd=work, timeout=1800)
            code = done.returncode
        except subprocess.TimeoutExpired:
            code = None
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.startswith("chain ") or line.startswith("SCAN ")]
    if not quiet or expect_fail:
        print("\n".join(lines[-40:]))
    if code is None:
        print(f"SCAN FAIL: the simulation ran out of time; see {log}")
        return 1
    if code != 0 or not lines or lines[-1] != "SCAN PASS":
        if not lines or not lines[-1].startswith("SCAN"):
            print(f"SCAN FAIL: the simulation gave no verdict (exit {code}); see {log}")
        return 1
    return 0


def self_test(work):
    """The good case must pass and each bad case must fail."""
    failures = 0
    cases = [("short_chains.v", 0), ("si_on_functional_net.v", 1), ("se_tied_low.v", 1), ("forked_chain.v", 1)]
    for name, wanted in cases:
        print(f"-- tests/scan/{name}, {'must fail' if wanted else 'must pass'}")
        got = run([CASES / name], "scan_case", work / Path(name).stem, expect_fail=bool(wanted), quiet=True)
        if (got != 0) != bool(wanted):
            print(f"self-test: tests/scan/{name} gave {'a failure' if got else 'a pass'}")
            failures += 1
    print("self-test passed" if failures == 0 else f"self-test failed ({failures} cases)")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlists", nargs="*", type=Path)
    parser.add_argument("--top", help="module whose scan ports are shifted")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scan_shift", help="folder for the testbench and log")
    parser.add_argument("--self-test", action="store_true", help="run the cases of tests/scan")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.work / "self_test")
    if not args.netlists or not args.top:
        parser.error("give the netlists and --top")
    # the check must still tell a broken chain from a good one
    if self_test(args.work / "self_test") != 0:
        print("SCAN FAIL: the cases of tests/scan do not give their verdicts")
        return 1
    code = run(args.netlists, args.top, args.work / args.top)
    print("SCAN PASS" if code == 0 else "SCAN FAIL")
    return code


if __name__ == "__main__":
    sys.exit(main())

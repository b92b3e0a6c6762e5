#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

# stages of the layout that leave a netlist, last first
STAGES = [
    ("final", "final.v", "routed"),
    ("cts", "cts.odb", "clock tree, not routed"),
    ("place", "place.odb", "placed, no clock tree"),
]

FINDINGS_WITH_X = {"x", "undriven", "full_case", "parallel_case"}
EXIT_WORDS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "could not run",
}


class Failure(Exception):
    pass


# the last stage that exists, unless an earlier stage was written after it,
# since such a netlist is left from an older run
def pick_netlist(level_dir, forced_stage):
    present = [(stage, level_dir / name, what) for stage, name, what in STAGES if (level_dir / name).is_file()]
    if forced_stage:
        present = [item for item in present if item[0] == forced_stage]
    skipped = []
    for index, (stage, path, what) in enumerate(present):
        earlier = [other for _, other, _ in present[index + 1:]]
        newer = [other for other in earlier if other.stat().st_mtime > path.stat().st_mtime + 1]
        if newer:
            skipped.append(f"{path} is older than {newer[0]}")
            continue
        return stage, path, what, skipped
    names = ", ".join(name for _, name, _ in STAGES)
    raise Failure("; ".join([f"no netlist to compare in {level_dir} ({names})", *skipped]))


def run(command, log, cwd=None, timeout=None, env=None):
    # a time-out or an interrupt stops the whole group, since eqcheck runs its search in a child
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                   env=env, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        finally:
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()


def write_netlist_from_layout(arguments, database, netlist, work):
    script = Path(__file__).with_name("write_netlist.tcl").resolve()
    env = dict(os.environ, EQUIV_DB=str(database), EQUIV_NETLIST=str(netlist))
    code = run([*arguments.layout_exe.split(), str(script)], work / "write_netlist.log", env=env, timeout=1800)
    if code != 0 or not netlist.is_file():
        raise Failure(f"the netlist could not be written from {database} (see {work / 'write_netlist.log'})")


def remove_output_ports(text, ports, top):
    match = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S | re.M)
    if not match:
        raise Failure(f"the netlist holds no module {top}")
    names = [name.strip() for name in match.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise Failure(f"the netlist has no port {port}")
    kept = [name for name in names if name not in ports]
    header = "module %s (%s);" % (top, ",\n    ".join(kept))
    body = text[match.end():]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body, count=1)
        if count != 1:
            raise Failure(f"the netlist declares no output {port}")
    return text[:match.start()] + header + body


def instances(text):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S))
        yield match, pins


# the first inverter between a register and an output port becomes a buffer
def break_one_gate(text):
    drivers = {}
    for match, pins in instances(text):
        if "Y" in pins:
            drivers[pins["Y"]] = (match, pins)
    outputs = re.findall(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M)
    nets = []
    for _, high, low, name in outputs:
        if high:
            nets += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        else:
            nets.append(name)
    for port in nets:
        net = port
        while net in drivers:
            match, pins = drivers[net]
            cell = match.group(1)
            inverter = re.match(r"INVx\d+(_ASAP7_75t_\w+)", cell)
            if inverter:
                changed = "BUFx2" + inverter.group(1)
                start = match.start(1)
                return text[:start] + changed + text[start + len(cell):], match.group(2), cell, changed, port
            if not re.match(r"(BUF|HB)", cell):
                break
            net = pins.get("A")
    raise Failure("no output port is driven through an inverter")


# RTL files that differ from those that synthesis of this layout read
def rtl_drift(level_dir, rtl):
    stamp = level_dir / "synth.md5"
    if not stamp.is_file():
        return []
    read = {}
    for line in stamp.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].endswith(".sv"):
            read[fields[1]] = fields[0]
    changed = []
    for path in rtl:
        digest = hashlib.md5(Path(path).read_bytes()).hexdigest()
        if read.get(path) not in (None, digest):
            changed.append(path)
    return changed


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def write_job(arguments, work, golden_x, hints, paths=None, top=None, clocks=None, hold=None, mode="replace"):
    golden, candidate = paths or (["in/reference.v", "in/reference.v.boxes"], ["in/netlist.v", "in/reference.v.boxes"])
    top = top or arguments.top
    clocks = clocks or arguments.clock
    hold = arguments.hold if hold is None else hold
    lines = [
        "input_paths:",
        f"  - {quoted(golden)}",
        f"  - {quoted(candidate)}",
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        f"liberty_files: {quoted(str(Path(lib).resolve()) for lib in arguments.lib)}",
        f"mode: {mode}",
    ]
    if golden_x:
        lines += [f"golden_x: {golden_x}", "coarse_cells: true"]
    lines += [
        f"clock: {quoted(clocks)}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if hold:
        constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in hold))
        lines.append(f"constants: {{{constants}}}")
    if arguments.physical_cell:
        lines.append(f"ignored_cells: {quoted(arguments.physical_cell)}")

    # the guards against pulses need one clock
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if hints:
        lines.append("hints: ['in/stages']")

    # the settings speak of what synthesis builds, so a comparison of two netlists takes none
    if golden_x:
        for setting in arguments.set:
            key, _, value = setting.partition("=")
            lines.append(f"{key}: {value}")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


def copy_stages(stages, target, boxes):
    if not (stages / "ladder.txt").is_file():
        return False
    target.mkdir(parents=True)
    box_text = boxes.read_text() if boxes.is_file() else ""
    declared = re.search(r"^module\s", box_text, re.M)
    for path in sorted(stages.iterdir()):
        if not path.is_file():
            continue
        if path.suffix != ".v" or not declared:
            shutil.copyfile(path, target / path.name)
            continue

        # the stages name the black boxes without declaring them, so each
        # copy gets the declarations; a packed stage is packed again, since
        # eqcheck reads one gzip member alone
        with open(path, "rb") as stage:
            packed = stage.read(2) == b"\x1f\x8b"
        opener = (lambda name, mode: gzip.open(name, mode, compresslevel=1)) if packed else open
        with opener(path, "rb") as source, opener(target / path.name, "wb") as copy:
            shutil.copyfileobj(source, copy, 1 << 20)
            copy.write(("\n" + box_text).encode())
    return True


def prove(arguments, report):
    level_dir = Path(arguments.build) / arguments.level
    work = Path(arguments.work).resolve()
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)

    stage, source, what, skipped = pick_netlist(level_dir, arguments.stage)
    report.source = f"{source} ({what})"
    for reason in skipped:
        report.notes.append(f"skipped: {reason}")

    # netlist
    if source.suffix == ".v":
        text = source.read_text()
    else:
        written = work / f"{stage}.v"
        write_netlist_from_layout(arguments, source.resolve(), written, work)
        text = written.read_text()
        report.notes.append(f"netlist written from {source} by write_verilog")
    text = remove_output_ports(text, arguments.remove_port, arguments.top)
    if arguments.break_gate:
        text, instance, cell, changed, port = break_one_gate(text)
        report.broken = f"{instance.strip()} changed from {cell} to {changed}, before {port}"
    (inputs / "netlist.v").write_text(text)

    drift = rtl_drift(level_dir, arguments.rtl)
    if drift:
        report.notes.append("synthesis of this layout read other versions of " + " ".join(drift))

    if arguments.units:
        return prove_by_units(arguments, report, level_dir, work, text)

    reference = inputs / "reference.v"
    golden_x = write_reference(arguments, arguments.top, arguments.box, arguments.remove_port, work, report)

    hints = False
    if arguments.stages:
        hints = copy_stages(Path(arguments.stages), inputs / "stages", Path(str(reference) + ".boxes"))
    if not hints:
        report.notes.append("without the stages of synthesis as hints")

    write_job(arguments, work, golden_x, hints)

    step = run_proof(arguments, work)
    report.seconds, report.code, report.result = step["seconds"], step["code"], step["result"]
    return report.code


# the reference of one module, in the folder's in/; an x of the RTL (a read
# past the end of an array, say) may be any value in the netlist
def write_reference(arguments, top, boxes, ports, folder, report):
    inputs = folder / "in"
    reference = inputs / "reference.v"
    command = [*arguments.synth_exe.split(), "ref", "--top", top]
    for lib in arguments.lib:
        command += ["--lib", lib]
    for box in boxes:
        command += ["--blackbox", box]
    for port in ports:
        command += ["--remove-port", port]
    command += ["--findings", str(inputs / "reference.findings"), "-o", str(reference), *arguments.rtl]
    if run(command, folder / "reference.log", timeout=600) != 0 or not reference.is_file():
        raise Failure(f"the reference of {top} could not be written (see {folder / 'reference.log'})")

    kinds = [line.split()[0] for line in (inputs / "reference.findings").read_text().splitlines() if line.strip()]
    with_x = [kind for kind in kinds if kind in FINDINGS_WITH_X]
    if with_x:
        report.notes.append(f"the RTL of {top} leaves {len(with_x)} values open (x), which the netlist may fill as it likes")
    return "dont_care" if with_x else "free"


# a run that overstays its budget by far is stopped and fails
def run_proof(arguments, folder):
    started = time.monotonic()
    try:
        code = run([*arguments.equiv_exe.split(), "--config", "job.yaml"], folder / "eqcheck.out",
                   cwd=folder, timeout=arguments.budget + 300)
    except subprocess.TimeoutExpired:
        code = None
    result_path = folder / "report.json"
    result = json.loads(result_path.read_text()) if result_path.is_file() else {}
    return {"seconds": time.monotonic() - started, "code": code, "result": result}


def module_span(text, name):
    match = re.search(r"^module\s+%s\s*\(" % re.escape(name), text, re.M)
    if not match:
        raise Failure(f"the netlist holds no module {name}")
    end = text.index("endmodule", match.start()) + len("endmodule")
    return match.start(), end


# a module goes with the attributes before it, such as (* blackbox *)
def without_modules(text, names):
    for name in names:
        start, end = module_span(text, name)
        attributes = re.search(r"(\(\*[^*]*\*\)\s*)+$", text[:start])
        if attributes:
            start = attributes.start()
        text = text[:start] + text[end:]
    return text


# a design too large for one proof is taken apart at the units that synthesis
# kept with the ports of the RTL: each unit against its RTL, the rest of the
# design against its RTL with the units as boxes, and the layout netlist
# against the netlist of synthesis, register by register. the three together
# prove the layout netlist equal to the RTL
def prove_by_units(arguments, report, level_dir, work, layout_text):
    hierarchy = level_dir / arguments.unit_netlist
    if not hierarchy.is_file():
        raise Failure(f"no netlist of synthesis with its units kept ({hierarchy})")
    hierarchy_text = hierarchy.read_text()
    units = {}
    for unit in arguments.units:
        name, _, clocks = unit.partition(":")
        if not clocks:
            raise Failure(f"the unit {name} names no clock")
        units[name] = clocks.split(",")

    for name, clocks in units.items():
        folder = work / f"unit_{name}"
        (folder / "in").mkdir(parents=True)
        golden_x = write_reference(arguments, name, arguments.box, [], folder, report)
        start, end = module_span(hierarchy_text, name)
        (folder / "in" / "netlist.v").write_text(hierarchy_text[start:end] + "\n")
        paths = (["in/reference.v"], ["in/netlist.v"])
        if Path(folder / "in" / "reference.v.boxes").is_file():
            paths = (["in/reference.v", "in/reference.v.boxes"], ["in/netlist.v", "in/reference.v.boxes"])
        write_job(arguments, folder, golden_x, False, paths=paths, top=name,
                  clocks=clocks, hold=[])
        report.steps.append((f"unit {name} against its RTL", run_proof(arguments, folder)))

    folder = work / "rest"
    (folder / "in").mkdir(parents=True)
    golden_x = write_reference(arguments, arguments.top, [*arguments.box, *units], arguments.remove_port, folder, report)
    rest = remove_output_ports(without_modules(hierarchy_text, units), arguments.remove_port, arguments.top)
    (folder / "in" / "netlist.v").write_text(rest)
    write_job(arguments, folder, golden_x, False)
    report.steps.append((f"{arguments.top} with {' '.join(units)} as boxes against its RTL", run_proof(arguments, folder)))

    # the boxes of the design stay boxes, and the units are the netlist's own
    folder = work / "layout"
    (folder / "in").mkdir(parents=True)
    boxes = without_modules((work / "rest" / "in" / "reference.v.boxes").read_text(), units)
    (folder / "in" / "boxes.v").write_text(boxes)
    (folder / "in" / "synthesis.v").write_text(remove_output_ports(hierarchy_text, arguments.remove_port, arguments.top))
    (folder / "in" / "netlist.v").write_text(layout_text)
    write_job(arguments, folder, None, False, mode="strict",
              paths=(["in/synthesis.v", "in/boxes.v"], ["in/netlist.v", "in/boxes.v"]))
    report.steps.append((f"layout netlist against {hierarchy.name}", run_proof(arguments, folder)))

    report.seconds = sum(step["seconds"] for _, step in report.steps)
    codes = [step["code"] for _, step in report.steps]
    report.code = next((code for code in codes if code != 0), 0)
    report.result = {}
    return report.code


class Report:
    def __init__(self, level, path, selftest):
        self.level = level
        self.path = Path(path)
        self.selftest = selftest
        self.source = "no netlist"
        self.notes = []
        self.broken = ""
        self.seconds = 0.0
        self.code = None
        self.result = {}
        self.steps = []

    def passed(self):
        return self.code == (1 if self.selftest else 0)

    def summary(self):
        verdict = "PASS" if self.passed() else "FAIL"
        if self.selftest:
            return f"{verdict} {self.level} equivalence selftest: {self.outcome()} on a copy of {self.source} " \
                   f"with one gate changed, in {self.seconds:.0f} s"
        return f"{verdict} {self.level} equivalence: {self.source} against the RTL, {self.outcome()}, " \
               f"in {self.seconds:.0f} s"

    def outcome(self):
        if self.code is None:
            return "timed out" if self.seconds else "not run"
        return f"{EXIT_WORDS.get(self.code, 'failed')} (exit {self.code})"

    def lines(self):
        lines = [self.summary(), ""]
        if self.broken:
            lines.append(f"changed: {self.broken}")
        for name, step in self.steps:
            code = step["code"]
            outcome = "timed out" if code is None else f"{EXIT_WORDS.get(code, 'failed')} (exit {code})"
            lines.append(f"step: {name}, {outcome}, in {step['seconds']:.0f} s")
            lines += ["  " + line for line in self.result_lines(step["result"])]
        lines += self.result_lines(self.result)
        lines += [f"note: {note}" for note in self.notes]
        return lines

    def result_lines(self, result):
        lines = []
        if result:
            lines.append(f"verdict: {result.get('verdict', '')}")
            if result.get("claim"):
                lines.append(f"claim: {result['claim']}")
            if result.get("why"):
                lines.append(f"why: {result['why']}")
            for reason in result.get("reasons") or []:
                lines.append(f"reason: {reason.get('code', '')}: {reason.get('detail', '')}")
            designs = result.get("designs") or []
            for design in designs:
                points = design.get("compare_points", {})
                registers = design.get("free_variables", {}).get("sequential_outputs", 0)
                lines.append(f"{design.get('role')}: {points.get('collected', 0)} compare points "
                             f"({points.get('top_outputs', 0)} outputs), {registers} register bits, "
                             f"{points.get('open', 0)} open")
            comparison = result.get("comparison") or {}
            if comparison:
                lines.append(f"compared: {comparison.get('compare_points_compared', 0)} of "
                             f"{comparison.get('compare_points_comparable', 0)} points, "
                             f"{comparison.get('differences_found', 0)} differences")
                for difference in (comparison.get("differences") or [])[:8]:
                    lines.append(f"difference: {difference.get('golden')} against {difference.get('candidate')}, "
                                 f"in frame {difference.get('frames')}")
            resources = result.get("resources") or {}
            if resources:
                lines.append(f"resources: {resources.get('wall_s', 0):.0f} s wall, {resources.get('cpu_s', 0):.0f} s cpu, "
                             f"{resources.get('peak_rss_mb', 0)} MB, {resources.get('hardware_threads', 0)} threads")
        return lines

    def write(self):
        self.path.parent.mkdir(parents=True, exist_ok=True)
        text = "\n".join(self.lines()) + "\n"
        self.path.write_text(text)
        print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="Proves the last layout netlist of a level equal to its RTL.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--build", required=True, help="the flow's build folder")
    parser.add_argument("--work", required=True, help="working folder, wiped at the start")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="cell and macro libraries")
    parser.add_argument("--box", nargs="*", default=[], help="modules compared at their pins")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held, as NAME=VALUE")
    parser.add_argument("--remove-port", nargs="*", default=[], help="outputs left out on both sides")
    parser.add_argument("--physical-cell", nargs="*", default=[], help="cells without function, such as fill")
    parser.add_argument("--stages", help="the folder of synthesis stages, as hints")
    parser.add_argument("--units", nargs="*", default=[],
                        help="modules that synthesis kept with their ports, proved apart, as NAME:CLOCK[,CLOCK]")
    parser.add_argument("--unit-netlist", default="synth_units.v",
                        help="the netlist of synthesis that keeps the units, in the level's folder")
    parser.add_argument("--stage", choices=[stage for stage, _, _ in STAGES], help="compare this stage only")
    parser.add_argument("--set", nargs="*", default=[], help="further keys of the job, as KEY=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=300, help="wall-clock budget in seconds")
    parser.add_argument("--synth-exe", default="gatesyn")
    parser.add_argument("--layout-exe", default="laypnr -exit")
    parser.add_argument("--equiv-exe", default="eqcheck")
    parser.add_argument("--break-gate", action="store_true",
                        help="selftest: change one gate of the netlist, and pass only if eqcheck finds the difference")
    arguments = parser.parse_args()

    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(128 + number))
    report = Report(arguments.level, arguments.report, arguments.break_gate)
    try:
        prove(arguments, report)
    except Failure as failure:
        report.notes.insert(0, f"error: {failure}")
    except subprocess.TimeoutExpired as timeout:
        report.notes.insert(0, f"error: {' '.join(map(str, timeout.cmd))} timed out")
    report.write()
    return 0 if report.passed() else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
import check_floorplan  # noqa: E402


class Report(check_floorplan.Report):
    def __init__(self, level, path):
        super().__init__()
        self.level = level
        self.path = path

    def item(self, name, good, detail):
        line = f"{self.level} {name}: {detail}: {'PASS' if good else 'FAIL'}"
        print(line)
        with open(self.path, "a") as report:
            report.write(line + "\n")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description="Utilization of a level's final layout against its target.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell and macro sizes (repeatable)")
    parser.add_argument("--target", type=float, required=True, help="utilization target in percent")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    report = Report(arguments.level, arguments.report)
    missing = [path for path in [arguments.def_file, *arguments.lef] if not Path(path).is_file()]
    for path in missing:
        report.item("inputs", False, f"there is no file {path}")
    if missing or not arguments.lef:
        if not arguments.lef:
            report.item("inputs", False, "no LEF was given")
        return 1

    # the final layout is held to the target itself, without the tolerance
    # of the floorplan check
    check_floorplan.TOLERANCE = 0.0
    design = check_floorplan.read_def(arguments.def_file)
    if len(design["die"]) < 3:
        report.item("utilization", False, "the DEF has no DIEAREA")
        return 1
    masters = check_floorplan.read_lefs(arguments.lef)
    check_floorplan.check_utilization(report, design, masters, {"utilization": arguments.target})
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

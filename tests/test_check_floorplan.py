import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_floorplan.py"
CASES = ROOT / "tests" / "cases"
LEF = CASES / "floorplan_cells.lef"

LEVELS = {
    "partition": ("client_partition", CASES / "floorplan_partition.def", CASES / "floorplan_partition.tcl"),
    "top": ("skeena_map", CASES / "floorplan_top.def", CASES / "floorplan_top.tcl"),
}


def run(level, def_file, settings):
    result = subprocess.run(
        [sys.executable, str(CHECK), "--level", level, "--def", str(def_file), "--settings", str(settings), "--lef", str(LEF)],
        capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def changed(tmp_path, source, name, old, new):
    text = source.read_text()
    assert old in text, f"{old!r} is not in {source.name}"
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return path


def failures(output):
    return {line.split()[1].rstrip(":") for line in output.splitlines() if line.startswith("FAIL")}


@pytest.mark.parametrize("which", sorted(LEVELS))
def test_good_floorplan_passes(which):
    level, def_file, settings = LEVELS[which]
    code, output = run(level, def_file, settings)
    assert code == 0, output
    assert "0 failed" in output


def test_rotated_sram_fails():
    level, _, settings = LEVELS["top"]
    code, output = run(level, CASES / "floorplan_top_rotated.def", settings)
    assert code == 1, output
    assert failures(output) == {"macros/orientation"}


def test_missing_def_fails(tmp_path):
    level, _, settings = LEVELS["partition"]
    code, output = run(level, tmp_path / "absent.def", settings)
    assert code == 1, output
    assert "inputs" in failures(output)


BAD_DEFS = [
    ("partition", "pin on the wrong side", "- rx_rst_n + NET rx_rst_n + DIRECTION INPUT + USE SIGNAL\n"
     "      + PORT\n        + LAYER M5 ( -12 -12 ) ( 12 12 )\n        + PLACED ( 18000 50000 ) N ;",
     "- rx_rst_n + NET rx_rst_n + DIRECTION INPUT + USE SIGNAL\n"
     "      + PORT\n        + LAYER M5 ( -12 -12 ) ( 12 12 )\n        + PLACED ( 18000 0 ) N ;", "pins/sides"),
    ("partition", "utilization over the target", "COMPONENTS 25 ;\n",
     "COMPONENTS 27 ;\n    - u_extra0 LOGIC_T + PLACED ( 35000 38000 ) N ;\n    - u_extra1 LOGIC_T + PLACED ( 68000 38000 ) N ;\n",
     "utilization"),
    ("partition", "chain moved to the core clock", "( g_chain2.value CLK ) ( g_chain3.value CLK )", "( g_chain2.value CLK )",
     "chains/domains"),
    ("partition", "forked chain", "( PIN scan_in[9] ) ( g_chain9.value SI )",
     "( PIN scan_in[9] ) ( g_chain9.value SI ) ( g_chain10.value SI )", "chains/count"),
    ("top", "partitions too far apart", "- u_partition3 client_partition + PLACED ( 228000 58500 ) N ;",
     "- u_partition3 client_partition + PLACED ( 230000 58500 ) N ;", "partitions/gaps"),
    ("top", "cell inside a keep-out", "- u_street1 LOGIC_T + PLACED ( 63000 37000 ) N ;",
     "- u_street1 LOGIC_T + PLACED ( 63000 35500 ) N ;", "macros/keepout"),
    ("top", "partitions closer than the least gap",
     "PLACED ( 88000 58500 ) N ;\n    - u_partition2 client_partition + PLACED ( 158000 58500 ) N ;\n"
     "    - u_partition3 client_partition + PLACED ( 228000 58500 ) N ;",
     "PLACED ( 86000 58500 ) N ;\n    - u_partition2 client_partition + PLACED ( 154000 58500 ) N ;\n"
     "    - u_partition3 client_partition + PLACED ( 222000 58500 ) N ;", "partitions/gaps"),
    ("top", "outline at 4:1", "DIEAREA ( 0 0 ) ( 480000 80000 ) ;", "DIEAREA ( 0 0 ) ( 320000 80000 ) ;", "outline"),
    ("top", "clock pin far from the corner", "+ PLACED ( 2000 0 ) N ;", "+ PLACED ( 60000 0 ) N ;", "pins/sides"),
]


@pytest.mark.parametrize("which, label, old, new, failing", BAD_DEFS, ids=[case[1] for case in BAD_DEFS])
def test_bad_def_fails(tmp_path, which, label, old, new, failing):
    level, def_file, settings = LEVELS[which]
    path = changed(tmp_path, def_file, "bad.def", old, new)
    if label == "chain moved to the core clock":
        path = changed(tmp_path, path, "bad.def", "( u_core_buf Y )", "( u_core_buf Y ) ( g_chain3.value CLK )")
    code, output = run(level, path, settings)
    assert code == 1, output
    assert failing in failures(output), output


BAD_SETTINGS = [
    ("partition", "routing above the top layer", "set routing_layers M2-M5", "set routing_layers M2-M6", "settings/routing_layers"),
    ("partition", "utilization target raised", "set core_utilization 0.70", "set core_utilization 0.75", "settings/core_utilization"),
    ("partition", "pin listed on the wrong side", "set north_pins {rx_clk rx_rst_n}", "set north_pins {rx_clk rx_rst_n core_rst_n}",
     "settings/pins"),
    ("top", "chain groups off the plan", "core_clk {first 44 count 8}", "core_clk {first 44 count 9}", "settings/chain_groups"),
    ("top", "outline off the plan", "set outline_aspect 6.0", "set outline_aspect 4.0", "settings/outline_aspect"),
    ("top", "no keep-out", "set macro_halo 1.0\n", "", "macros/keepout"),
]


@pytest.mark.parametrize("which, label, old, new, failing", BAD_SETTINGS, ids=[case[1] for case in BAD_SETTINGS])
def test_bad_settings_fail(tmp_path, which, label, old, new, failing):
    level, def_file, settings = LEVELS[which]
    path = changed(tmp_path, settings, "bad.tcl", old, new)
    code, output = run(level, def_file, path)
    assert code == 1, output
    assert failing in failures(output), output

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_routed.py"

GOOD_LOG = """\
final: slow worst setup slack 6.2 ps, worst hold slack 14.0 ps
final: typical worst setup slack 127.6 ps, worst hold slack 12.6 ps
final: fast worst setup slack 194.5 ps, worst hold slack 10.1 ps
"""
VIOLATION = """\
violation type: Cut Spacing
\tsrcs: net:net12667
\tbbox = (364.3520, 19.0400) - (364.3840, 19.0720) on Layer V6
"""


def run(tmp_path, log_text, drc_text):
    log = tmp_path / "final.log"
    log.write_text(log_text)
    drc = tmp_path / "drc.rpt"
    if drc_text is not None:
        drc.write_text(drc_text)
    result = subprocess.run(
        [sys.executable, str(CHECK), "--level", "top", "--final-log", str(log), "--drc", str(drc)],
        capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_clean_level_passes(tmp_path):
    code, out = run(tmp_path, GOOD_LOG, "")
    assert code == 0, out
    assert "router violations: 0" in out


def test_negative_setup_fails(tmp_path):
    code, out = run(tmp_path, GOOD_LOG.replace("setup slack 6.2", "setup slack -0.4"), "")
    assert code == 1
    assert "final setup slack at slow: -0.4 ps: FAIL" in out


def test_negative_hold_fails(tmp_path):
    code, out = run(tmp_path, GOOD_LOG.replace("hold slack 10.1", "hold slack -2.0"), "")
    assert code == 1
    assert "final hold slack at fast: -2.0 ps: FAIL" in out


def test_missing_corner_fails(tmp_path):
    code, out = run(tmp_path, GOOD_LOG.splitlines(True)[0], "")
    assert code == 1
    assert "no final slack at typical, fast" in out


def test_router_violation_fails(tmp_path):
    code, out = run(tmp_path, GOOD_LOG, VIOLATION)
    assert code == 1
    assert "router violations: 1" in out


def test_missing_report_fails(tmp_path):
    code, out = run(tmp_path, GOOD_LOG, None)
    assert code == 1
    assert "router violations" in out and "FAIL" in out

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BOUNDARIES = ["front_to_lane", "lane_to_east", "west_to_front", "lane_to_writeback"]


def path(start, end, slack):
    verdict = "MET" if slack >= 0 else "VIOLATED"
    return f"Startpoint: {start} (rising edge-triggered flip-flop)\nEndpoint: {end}\n\n  {slack:.1f}   slack ({verdict})\n\n"


def report(slack, sections):
    text = path("u_front/a", "u_front/b", slack)
    for boundary in sections:
        text += f"\nBoundary {boundary}\n\n" + path("u_front/c", "u_lane0/d", slack + 10)
    return text


def flat_run(folder, setup=3.4, sections=BOUNDARIES, shift_sections=("scan_enable",)):
    folder.mkdir()
    for session in ("func_slow", "func_fast", "shift_slow", "shift_fast"):
        extra = list(shift_sections) if session.startswith("shift") else []
        (folder / f"{session}.summary").write_text(
            f"setup_ps {setup}\nsetup_tns_ps 0.0\nhold_ps 6.7\nhold_tns_ps 0.0\n"
            "loaded_drivers 10\nunannotated_drivers 0\nunloaded_drivers 0\nannotated_pct 100.000\n")
        (folder / f"{session}_setup.rpt").write_text(report(setup, list(sections) + extra))
        (folder / f"{session}_hold.rpt").write_text(report(6.7, list(sections) + extra))
    return folder


def run(folder, levels):
    levels.mkdir(exist_ok=True)
    return subprocess.run([sys.executable, ROOT / "scripts/flat_compare.py", folder, levels],
                          capture_output=True, text=True)


def test_every_boundary_timed_passes(tmp_path):
    result = run(flat_run(tmp_path / "flat"), tmp_path / "levels")
    assert result.returncode == 0, result.stdout
    assert "func slow setup west_to_front: 13.4 ps, u_front/c -> u_lane0/d" in result.stdout
    summary = (tmp_path / "flat/summary.txt").read_text()
    assert "flat_shift_fast_hold_lane_to_writeback_ps 16.7" in summary
    assert "flat_shift_slow_setup_scan_enable_ps 13.4" in summary
    assert "flat_func_slow_setup_scan_enable_ps" not in summary
    assert (tmp_path / "flat/compare.txt").read_text().strip().endswith("48 passed, 0 failed")


def test_shift_without_scan_enable_section_fails(tmp_path):
    result = run(flat_run(tmp_path / "flat", shift_sections=()), tmp_path / "levels")
    assert result.returncode == 1
    assert "FAIL flat_shift_slow_setup_scan_enable: no section in shift_slow_setup.rpt" in result.stdout
    assert "FAIL flat_shift_fast_hold_scan_enable: no section in shift_fast_hold.rpt" in result.stdout
    assert "flat_func" not in "".join(line for line in result.stdout.splitlines() if "scan_enable" in line)


def test_missing_or_empty_boundary_fails(tmp_path):
    folder = flat_run(tmp_path / "flat", sections=BOUNDARIES[:3])
    hold = folder / "func_fast_hold.rpt"
    hold.write_text(hold.read_text().replace(path("u_front/c", "u_lane0/d", 16.7), "No paths found.\n", 1))
    result = run(folder, tmp_path / "levels")
    assert result.returncode == 1
    assert "FAIL flat_func_slow_setup_lane_to_writeback: no section in func_slow_setup.rpt" in result.stdout
    assert "FAIL flat_func_fast_hold_front_to_lane: no path in func_fast_hold.rpt" in result.stdout


def test_negative_flat_slack_fails(tmp_path):
    result = run(flat_run(tmp_path / "flat", setup=-2.0), tmp_path / "levels")
    assert result.returncode == 1
    assert "FAIL flat_func_slow_setup: worst slack -2.0 ps" in result.stdout

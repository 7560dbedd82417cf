import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def netlist(name, cells, partitions=()):
    lines = [f"module {name} (clk);", "  input clk;"]
    for index, cell in enumerate(cells):
        lines.append(f"  {cell} u_{index} (.A(clk), .Y());")
    for index, partition in enumerate(partitions):
        lines.append(f" {partition} \\u_part{index}  (.clk(clk));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(tmp_path, **levels):
    arguments = []
    for level, text in levels.items():
        path = tmp_path / f"{level}.v"
        if text is not None:
            path.write_text(text)
        arguments.append(f"{level}={path}")
    return subprocess.run([sys.executable, ROOT / "scripts/vt_share.py", *arguments], capture_output=True, text=True)


def test_shares_per_level_and_whole(tmp_path):
    lane = netlist("lane", ["INVx1_ASAP7_75t_SL"] * 3 + ["INVx1_ASAP7_75t_L"] * 7)
    top = netlist("top", ["BUFx2_ASAP7_75t_L"] * 10 + ["fakeram_256x128"], ["lane", "lane"])
    result = run(tmp_path, lane=lane, top=top)
    assert result.returncode == 0, result.stdout
    assert "PASS lane: SLVT 3 of 10 standard cells, 30.0%" in result.stdout
    assert "PASS top: SLVT 0 of 10 standard cells, 0.0%" in result.stdout
    assert "SLVT 6 of 30 standard cells, 20.0%" in result.stdout
    assert result.stdout.strip().endswith("3 passed, 0 failed")


def test_share_over_the_limit_fails(tmp_path):
    lane = netlist("lane", ["INVx1_ASAP7_75t_SL"] * 4 + ["INVx1_ASAP7_75t_L"] * 6)
    top = netlist("top", ["BUFx2_ASAP7_75t_SL"] * 40, ["lane"])
    result = run(tmp_path, lane=lane, top=top)
    assert result.returncode == 1
    assert "FAIL lane: SLVT 4 of 10 standard cells, 40.0%" in result.stdout
    assert "FAIL whole top" in result.stdout


def test_missing_netlist_or_partition_fails(tmp_path):
    top = netlist("top", ["BUFx2_ASAP7_75t_L"] * 10)
    result = run(tmp_path, lane=None, top=top)
    assert result.returncode == 1
    assert "FAIL lane: cannot read" in result.stdout
    assert "FAIL whole top: cannot be counted" in result.stdout
    lane = netlist("lane", ["INVx1_ASAP7_75t_L"] * 10)
    result = run(tmp_path, lane=lane, top=top)
    assert result.returncode == 1
    assert "FAIL whole top: cannot be counted" in result.stdout

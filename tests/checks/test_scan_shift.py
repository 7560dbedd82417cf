import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402

CHAIN = """
module block (clk, scan_en, scan_in, scan_out, d);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  SDFHx1_ASAP7_75t_L \\u_a.q$_DFF_P_  (.CLK(clk), .D(d), .QN(n1), .SE(scan_en), .SI(scan_in[0]));
  BUFx2_ASAP7_75t_SL hold1 (.A(n1), .Y(n2));
  SDFHx1_ASAP7_75t_L \\u_a.r[3]$_DFF_P_  (.CLK(clk), .D(n1), .QN(n3), .SE(scan_en), .SI(n2));
  INVx1_ASAP7_75t_L flip (.A(n3), .Y(n4));
  SDFHx2_ASAP7_75t_SL u_b (.CLK(clk), .D(n3), .QN(scan_out[1]), .SE(scan_en), .SI(scan_in[1]));
  assign scan_out[0] = n4;
endmodule
"""


def trace(text, partitions=None):
    with tempfile.TemporaryDirectory() as folder:
        modules = scan_shift.read_netlist(write(Path(folder) / "block.v", text))
    return scan_shift.trace_chains(modules["block"], partitions or {})


def write(path, text):
    path.write_text(text)
    return str(path)


def test_chains_through_buffers_and_inverters():
    chains, flops, on_chain = trace(CHAIN)
    assert chains[0] == {"length": 2, "inverting": 1, "error": None}
    assert chains[1] == {"length": 1, "inverting": 1, "error": None}
    assert (flops, on_chain) == (3, 3)


def test_cut_chain_is_reported():
    chains, flops, on_chain = trace(CHAIN.replace(".SI(n2)", ".SI(1'b0)"))
    assert "ends after 1 flops" in chains[0]["error"]
    assert on_chain < flops


def test_chain_to_the_wrong_output_is_reported():
    crossed = CHAIN.replace("assign scan_out[0] = n4;", "assign scan_out[0] = 1'b0;").replace(".SI(scan_in[1])", ".SI(n4)")
    chains, _, _ = trace(crossed)
    assert "reaches scan_out[1]" in chains[0]["error"]
    assert "ends after 0 flops" in chains[1]["error"]


def test_partition_chain_is_taken_whole():
    top = """
module block (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [1:0] inner;
  part u_part (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[1], scan_in[0]}), .scan_out({inner[1], inner[0]}));
  SDFHx1_ASAP7_75t_L u_q (.CLK(clk), .D(1'b0), .QN(scan_out[1]), .SE(scan_en), .SI(inner[1]));
  assign scan_out[0] = inner[0];
endmodule
"""
    partitions = {"part": {"0": {"length": 10, "inverting": 0}, "1": {"length": 7, "inverting": 1}}}
    chains, flops, on_chain = trace(top, partitions)
    assert chains[0] == {"length": 10, "inverting": 0, "error": None}
    assert chains[1] == {"length": 8, "inverting": 0, "error": None}
    assert (flops, on_chain) == (1, 1)


def run_judge(tmp_path, log):
    netlist = write(tmp_path / "block.v", CHAIN)
    chains = tmp_path / "chains.json"
    testbench = tmp_path / "tb.sv"
    subprocess.run([sys.executable, ROOT / "scripts/scan_shift.py", "trace", netlist, "block", "--json", chains,
                    "--testbench", testbench], check=True)
    assert "module scan_shift_tb" in testbench.read_text()
    log_path = write(tmp_path / "sim.log", log)
    return subprocess.run([sys.executable, ROOT / "scripts/scan_shift.py", "judge", chains, log_path, "--summary"],
                          capture_output=True, text=True)


def test_judge_passes_full_patterns(tmp_path):
    result = run_judge(tmp_path, "CHAIN 0 matched 64 first_miss -1\nCHAIN 1 matched 64 first_miss -1\n")
    assert result.returncode == 0
    assert result.stdout.strip().endswith("3 passed, 0 failed")


def test_judge_fails_a_miss_or_a_missing_result(tmp_path):
    result = run_judge(tmp_path, "CHAIN 0 matched 63 first_miss 9\n")
    assert result.returncode == 1
    assert "FAIL block scan_in[0]" in result.stdout
    assert "FAIL block scan_in[1] -> scan_out[1]: 1 flops, no result" in result.stdout


def test_judge_fails_without_a_log(tmp_path):
    result = run_judge(tmp_path, "")
    assert result.returncode == 1
    assert json.loads((tmp_path / "chains.json").read_text())["scan_flops"] == 3

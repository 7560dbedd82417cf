import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
from remove_port import remove_ports  # noqa: E402

NETLIST = """module top (clk,
    scan_in,
    scan_out,
    q);
 input clk;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output q;
 SDFHx1_ASAP7_75t_L u_q (.CLK(clk), .QN(scan_out[0]), .SI(scan_in[0]));
 assign q = scan_out[0];
endmodule
"""


def test_port_becomes_a_wire():
    text = remove_ports(NETLIST, "top", ["scan_out"])
    assert text.startswith("module top(clk, scan_in, q);")
    assert " wire [1:0] scan_out;" in text
    assert "output [1:0] scan_out" not in text
    assert ".QN(scan_out[0])" in text


def test_missing_port_or_module_stops():
    with pytest.raises(SystemExit):
        remove_ports(NETLIST, "top", ["scan_done"])
    with pytest.raises(SystemExit):
        remove_ports(NETLIST, "other", ["scan_out"])

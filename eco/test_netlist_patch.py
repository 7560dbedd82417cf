import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_patch  # noqa: E402

CELLS = """
library (small) {
  cell (INVx1_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (BUFx2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (AND2x2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (OR2x2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A) + (B)"; }
  }
  cell (AO21x1_ASAP7_75t_SL) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A1 * A2) + (B)"; }
  }
  cell (XOR2x2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * !B) + (!A * B)"; }
  }
  cell (DFFHQNx1_ASAP7_75t_L) {
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (SDFHx1_ASAP7_75t_L) {
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "(!D * !SE) + (!SI * SE)"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (ICGx1_ASAP7_75t_L) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") { table : "L L L : - : L"; }
    pin (CLK) { direction : input; clock : true; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (SE) { direction : input; clock_gate_test_pin : true; }
    pin (GCLK) { direction : output; state_function : "CLK & IQ"; }
  }
}
"""

BLOCK = """
library (block) {
  type (pair) { base_type : array; data_type : bit; bit_width : 2; bit_from : 1; bit_to : 0; }
  cell (block) {
    pin (clk) { direction : input; }
    bus (din) { bus_type : pair; direction : input; }
    pin (dout) { direction : output; }
  }
}
"""

# Release netlist: r = (a & b) | c, and the partition sees {a & b, c} and returns p.
FROZEN = r"""
module top (clk, scan_en, a, b, c, q, y);
  input clk;
  input scan_en;
  input a;
  input b;
  input c;
  output q;
  output y;
  wire n1;
  wire n2;
  wire qn;
  wire p;
  AND2x2_ASAP7_75t_L _10_ (.A(a), .B(b), .Y(n1));
  OR2x2_ASAP7_75t_L _11_ (.A(n1), .B(c), .Y(n2));
  DFFHQNx1_ASAP7_75t_L \u_top.r$_DFF_P_  (.CLK(clk), .D(n2), .QN(qn));
  INVx1_ASAP7_75t_L _12_ (.A(qn), .Y(q));
  block u_block (.clk(clk), .din({ n1, c }), .dout(p));
  BUFx2_ASAP7_75t_L _13_ (.A(p), .Y(y));
endmodule
"""

# The same function after placement and routing: a scan flop, a hold buffer and new net names.
ROUTED = r"""
module top (clk, scan_en, a, b, c, q, y);
  input clk;
  input scan_en;
  input a;
  input b;
  input c;
  output q;
  output y;
  wire net1;
  wire net2;
  wire net3;
  wire net4;
  wire net5;
  AND2x2_ASAP7_75t_L _10_ (.A(a), .B(b), .Y(net1));
  OR2x2_ASAP7_75t_L _11_ (.A(net1), .B(c), .Y(net2));
  BUFx2_ASAP7_75t_L hold1 (.A(net2), .Y(net3));
  SDFHx1_ASAP7_75t_L \u_top.r$_DFF_P_  (.CLK(clk), .D(net3), .QN(net4), .SE(scan_en), .SI(a));
  INVx1_ASAP7_75t_L _12_ (.A(net4), .Y(q));
  block u_block (.clk(clk), .din({ net1, c }), .dout(net5));
  BUFx2_ASAP7_75t_L _13_ (.A(net5), .Y(y));
endmodule
"""

# Synthesis again with other names and another cell for the same function.
RESYNTHESIZED = r"""
module top (clk, scan_en, a, b, c, q, y);
  input clk;
  input scan_en;
  input a;
  input b;
  input c;
  output q;
  output y;
  wire _20_;
  wire _21_;
  wire _22_;
  wire _23_;
  AND2x2_ASAP7_75t_L _30_ (.A(b), .B(a), .Y(_20_));
  AO21x1_ASAP7_75t_SL _31_ (.A1(a), .A2(b), .B(c), .Y(_21_));
  DFFHQNx1_ASAP7_75t_L \u_top.r$_DFF_P_  (.CLK(clk), .D(_21_), .QN(_22_));
  INVx1_ASAP7_75t_L _32_ (.A(_22_), .Y(q));
  block u_block (.clk(clk), .din({ _20_, c }), .dout(_23_));
  BUFx2_ASAP7_75t_L _33_ (.A(_23_), .Y(y));
endmodule
"""


def write(folder, name, text):
    path = folder / name
    path.write_text(text)
    return str(path)


def run(tmp_path, patched, frozen=FROZEN, routed=ROUTED):
    out = tmp_path / "patch.tcl"
    argv = [
        "--frozen", write(tmp_path, "frozen.v", frozen),
        "--patched", write(tmp_path, "patched.v", patched),
        "--routed", write(tmp_path, "routed.v", routed),
        "--liberty", write(tmp_path, "cells.lib", CELLS),
        "--partition-view", write(tmp_path, "block.lib", BLOCK),
        "--out", str(out),
        "--patterns", "2048",
        "--check-patterns", "4096",
    ]
    status = netlist_patch.main(argv)
    return status, out


def tcl_lists(path):
    lists = {}
    name = None
    for line in path.read_text().splitlines():
        if line.startswith("set "):
            name = line.split()[1]
            lists[name] = []
        elif line.startswith("  "):
            lists[name].append(line.strip().strip("{}").split())
    return lists


def test_unchanged_netlist_gives_an_empty_patch(tmp_path):
    status, out = run(tmp_path, RESYNTHESIZED)
    assert status == 0
    lists = tcl_lists(out)
    assert all(not rows for rows in lists.values())
    assert "sinks changed: 0" in out.with_suffix(".txt").read_text()


def test_new_register_behind_a_new_clock_gate(tmp_path):
    patched = RESYNTHESIZED.replace("  wire _23_;\n", "  wire _23_;\n  wire _24_;\n  wire _25_;\n  wire _26_;\n")
    patched = patched.replace("endmodule", "\n".join([
        r"  ICGx1_ASAP7_75t_L \u_top.u_gate.u_icg  (.CLK(clk), .ENA(c), .SE(scan_en), .GCLK(_24_));",
        "  XOR2x2_ASAP7_75t_L _34_ (.A(_20_), .B(_22_), .Y(_25_));",
        r"  DFFHQNx1_ASAP7_75t_L \u_top.s$_DFF_P_  (.CLK(_24_), .D(_25_), .QN(_26_));",
        "endmodule"]))
    status, out = run(tmp_path, patched)
    assert status == 0
    lists = tcl_lists(out)
    assert lists["eco_cells"] == [["u_top.s$_DFF_P_", "SDFHx1_ASAP7_75t_L"],
                                  ["u_top.u_gate.u_icg", "ICGx1_ASAP7_75t_L"],
                                  ["eco_34", "XOR2x2_ASAP7_75t_L"]]
    assert lists["eco_registers"] == [["u_top.s$_DFF_P_"]]
    assert lists["eco_clock_gates"] == [["u_top.u_gate.u_icg"]]
    assert lists["eco_nets"] == [["eco_net_24"], ["eco_net_25"], ["eco_net_26"]]
    pins = {(row[0], row[1]): row[2] for row in lists["eco_pins"]}
    assert pins[("u_top.u_gate.u_icg", "CLK")] == "clk"
    assert pins[("u_top.u_gate.u_icg", "ENA")] == "c"
    assert pins[("u_top.u_gate.u_icg", "SE")] == "scan_en"
    assert pins[("u_top.s$_DFF_P_", "CLK")] == "eco_net_24"
    assert pins[("eco_34", "A")] == "net1"
    assert pins[("eco_34", "B")] == "net4"
    assert ("u_top.s$_DFF_P_", "SE") not in pins
    assert lists["eco_moves"] == []


def test_changed_function_cuts_at_an_existing_net(tmp_path):
    patched = RESYNTHESIZED.replace("  wire _23_;\n", "  wire _23_;\n  wire _24_;\n  wire _25_;\n")
    patched = patched.replace(
        "  AO21x1_ASAP7_75t_SL _31_ (.A1(a), .A2(b), .B(c), .Y(_21_));",
        "  INVx1_ASAP7_75t_L _34_ (.A(c), .Y(_24_));\n"
        "  AND2x2_ASAP7_75t_L _35_ (.A(_20_), .B(_24_), .Y(_21_));")
    status, out = run(tmp_path, patched)
    assert status == 0
    lists = tcl_lists(out)
    assert lists["eco_cells"] == [["eco_34", "INVx1_ASAP7_75t_L"], ["eco_35", "AND2x2_ASAP7_75t_L"]]
    pins = {(row[0], row[1]): row[2] for row in lists["eco_pins"]}
    assert pins[("eco_35", "A")] == "net1"
    assert pins[("eco_34", "A")] == "c"
    assert lists["eco_moves"] == [["u_top.r$_DFF_P_", "D", "eco_net_21"]]


def test_changed_function_equal_to_an_existing_net_needs_no_cell(tmp_path):
    patched = RESYNTHESIZED.replace(".D(_21_)", ".D(_20_)")
    status, out = run(tmp_path, patched)
    assert status == 0
    lists = tcl_lists(out)
    assert lists["eco_cells"] == []
    assert lists["eco_moves"] == [["u_top.r$_DFF_P_", "D", "net1"]]


def test_altered_gate_in_the_routed_netlist_fails(tmp_path, capsys):
    routed = ROUTED.replace("OR2x2_ASAP7_75t_L _11_", "AND2x2_ASAP7_75t_L _11_")
    status, out = run(tmp_path, RESYNTHESIZED, routed=routed)
    assert status == 1
    assert "FAIL routed differs from frozen: u_top.r$_DFF_P_ D" in capsys.readouterr().out
    assert not out.exists()


def test_wrong_cut_fails_the_check(tmp_path, monkeypatch, capsys):
    patched = RESYNTHESIZED.replace(".D(_21_)", ".D(_20_)")
    find = netlist_patch.Matcher.find

    def wrong(self, net):
        match = find(self, net)
        if match and match[0] == "n1":
            return "n2", "net2", match[2]
        return match

    monkeypatch.setattr(netlist_patch.Matcher, "find", wrong)
    status, out = run(tmp_path, patched)
    assert status == 1
    assert "FAIL different: u_top.r$_DFF_P_ D" in capsys.readouterr().out
    assert not out.exists()


@pytest.mark.parametrize("line", ["  assign q = ;", "  wire 3x;", "  FOOx1_ASAP7_75t_L _40_ (.A(a), .Y(q));"])
def test_unreadable_netlist_fails(tmp_path, capsys, line):
    patched = RESYNTHESIZED.replace("endmodule", line + "\nendmodule")
    status, out = run(tmp_path, patched)
    assert status == 1
    assert "netlist_patch:" in capsys.readouterr().err
    assert not out.exists()


# A choice in front of logic that stays: r = ((a & b) | c) & !e, written so that no net of the patched
# netlist holds the old (a & b) | c.
def with_input_e(text):
    return text.replace("(clk, scan_en, a, b, c, q, y)", "(clk, scan_en, a, b, c, e, q, y)").replace(
        "  input c;\n", "  input c;\n  input e;\n")


CHOICE = with_input_e(RESYNTHESIZED).replace("  wire _23_;\n", "  wire _23_;\n  wire _24_;\n  wire _25_;\n  wire _26_;\n").replace(
    "  AO21x1_ASAP7_75t_SL _31_ (.A1(a), .A2(b), .B(c), .Y(_21_));",
    "  INVx1_ASAP7_75t_L _34_ (.A(e), .Y(_24_));\n"
    "  AND2x2_ASAP7_75t_L _35_ (.A(a), .B(_24_), .Y(_25_));\n"
    "  AND2x2_ASAP7_75t_L _36_ (.A(c), .B(_24_), .Y(_26_));\n"
    "  AO21x1_ASAP7_75t_SL _31_ (.A1(_25_), .A2(b), .B(_26_), .Y(_21_));")


def run_choice(tmp_path):
    return run(tmp_path, CHOICE, frozen=with_input_e(FROZEN), routed=with_input_e(ROUTED))


def test_choice_in_front_of_old_logic_is_a_rectification(tmp_path):
    status, out = run_choice(tmp_path)
    assert status == 0
    lists = tcl_lists(out)
    assert lists["eco_cells"] == [["eco_rect0_0", "INVx1_ASAP7_75t_L"], ["eco_rect0_1", "AND2x2_ASAP7_75t_L"]]
    pins = {(row[0], row[1]): row[2] for row in lists["eco_pins"]}
    assert pins[("eco_rect0_0", "A")] == "e"
    assert pins[("eco_rect0_1", "A")] == "net2"
    assert pins[("eco_rect0_1", "B")] == "eco_net_rect0_0"
    # The routed netlist's hold buffer is the old net's load, so it moves, and the register stays on it.
    assert lists["eco_moves"] == [["hold1", "A", "eco_net_rect0"]]
    assert "rectifications: 1 nets, 2 gates, 1 loads moved onto them" in out.with_suffix(".txt").read_text()


def test_rectification_that_does_not_mend_leaves_a_copy(tmp_path, monkeypatch):
    form = netlist_patch.gate_form

    def wrong(masters, names, table):
        gates = form(masters, names, table)
        return gates[:-1] + [("OR2x2_ASAP7_75t_L", gates[-1][1])]

    monkeypatch.setattr(netlist_patch, "gate_form", wrong)
    status, out = run_choice(tmp_path)
    assert status == 0
    lists = tcl_lists(out)
    assert ["u_top.r$_DFF_P_", "D", "eco_net_21"] in lists["eco_moves"]


def test_wrong_rectification_fails_the_check(tmp_path, monkeypatch, capsys):
    realize = netlist_patch.realize

    def wrong(*args):
        cells, moves = realize(*args)
        cells = [netlist_patch.Cell(cell.name, "OR2x2_ASAP7_75t_L", cell.pins) if cell.name == "eco_rect0_1" else cell
                 for cell in cells]
        return cells, moves

    monkeypatch.setattr(netlist_patch, "realize", wrong)
    status, out = run_choice(tmp_path)
    assert status == 1
    assert "FAIL different: u_top.r$_DFF_P_ D" in capsys.readouterr().out
    assert not out.exists()

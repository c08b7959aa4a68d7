# ============================================================================
# test_eco_patch.py : spare-gate patch finder on a small netlist pair
# ============================================================================

import copy
import json
import sys

import pytest

from conftest import ROOT, WORK, run

sys.path.insert(0, str(ROOT / "scripts"))
import eco_patch  # noqa: E402

SPARE_KINDS = ["NAND2x1", "NAND2x1", "NOR2x1", "NOR2x1", "INVx2", "BUFx4", "AO22x1", "OAI21x1"]
COMBINATIONAL = {
    "INVx1": (["A"], "!A"),
    "INVx2": (["A"], "!A"),
    "BUFx4": (["A"], "A"),
    "NAND2x1": (["A", "B"], "(!A) + (!B)"),
    "NOR2x1": (["A", "B"], "(!A * !B)"),
    "AO22x1": (["A1", "A2", "B1", "B2"], "(A1 * A2) + (B1 * B2)"),
    "OAI21x1": (["A1", "A2", "B"], "(!A1 * !A2) + (!B)"),
}


# ----------------------------------------------------------------------------
# Library, netlists and placement
# ----------------------------------------------------------------------------
def table(name, values):
    return (f'{name} (t) {{ index_1 ("10, 100"); index_2 ("1, 50"); '
            f'values ("{values[0]}, {values[1]}", "{values[2]}, {values[3]}"); }}')


def liberty():
    arcs = " ".join([table("cell_rise", (10, 200, 20, 210)), table("cell_fall", (10, 200, 20, 210)),
                     table("rise_transition", (10, 300, 15, 310)),
                     table("fall_transition", (10, 300, 15, 310))])
    cells = []
    for name, (pins, function) in COMBINATIONAL.items():
        inputs = " ".join(f"pin ({p}) {{ direction : input; capacitance : 0.5; }}" for p in pins)
        timing = " ".join(f'timing () {{ related_pin : "{p}"; {arcs} }}' for p in pins)
        cells.append(f'cell ({name}) {{ {inputs} pin (Y) {{ direction : output; function : "{function}"; '
                     f"max_transition : 320; {timing} }} }}")
    cells.append('cell (TIELOx1) { pin (L) { direction : output; function : "0"; } }')
    cells.append('cell (DFFx1) { pin (QN) { direction : output; function : "IQN"; } '
                 'pin (CLK) { direction : input; clock : true; capacitance : 0.5; } '
                 'pin (D) { direction : input; capacitance : 0.5; } '
                 'ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; } }')
    return "library (tiny) {\n" + "\n".join(cells) + "\n}\n"


def netlist(body, spares):
    lines = ["module top (clk, in0, out0);", "  input clk;", "  input in0;", "  output out0;"]
    lines += ["  " + line for line in body]
    if spares:
        for group in range(2):
            lines.append(f"  TIELOx1 spare_{group}_tie (.L(spare_{group}_low));")
            for index, kind in enumerate(SPARE_KINDS):
                pins = COMBINATIONAL[kind][0]
                connections = ", ".join(f".{pin}(spare_{group}_low)" for pin in pins)
                lines.append(f"  {kind} spare_{group}_{index} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Registers ra, rb, rc and their data; s = a & b stands for an accepted
# command, and the fix clears r1 and r2 when s comes with c low.
REGISTERS = [
    "DFFx1 \\ra$_DFF_P_  (.CLK(clk), .D(in0), .QN(ra_n));",
    "DFFx1 \\rb$_DFF_P_  (.CLK(clk), .D(ra_n), .QN(rb_n));",
    "DFFx1 \\rc$_DFF_P_  (.CLK(clk), .D(rb_n), .QN(rc_n));",
    "DFFx1 \\r3$_DFF_P_  (.CLK(clk), .D(s), .QN(r3_n));",
    "NOR2x1 u_out (.A(r1_n), .B(r2_n), .Y(out0));",
]
START = REGISTERS + [
    "INVx1 u_a (.A(ra_n), .Y(a));",
    "INVx1 u_b (.A(rb_n), .Y(b));",
    "NAND2x1 u_sn (.A(a), .B(b), .Y(s_n));",
    "INVx1 u_s (.A(s_n), .Y(s));",
    "NAND2x1 u_x (.A(ra_n), .B(rb_n), .Y(x));",
    "NAND2x1 u_y (.A(rb_n), .B(rc_n), .Y(y));",
    "DFFx1 \\r1$_DFF_P_  (.CLK(clk), .D(x), .QN(r1_n));",
    "DFFx1 \\r2$_DFF_P_  (.CLK(clk), .D(y), .QN(r2_n));",
]
NEW = REGISTERS + [
    "INVx1 n_a (.A(ra_n), .Y(_1_));",
    "INVx1 n_b (.A(rb_n), .Y(_2_));",
    "NAND2x1 n_sn (.A(_1_), .B(_2_), .Y(_3_));",
    "INVx1 n_s (.A(_3_), .Y(s));",
    "NAND2x1 n_keep (.A(s), .B(rc_n), .Y(_4_));",
    "NAND2x1 n_x (.A(ra_n), .B(rb_n), .Y(_5_));",
    "AO22x1 n_d1 (.A1(_5_), .A2(_4_), .B1(_5_), .B2(_4_), .Y(_6_));",
    "NAND2x1 n_y (.A(rb_n), .B(rc_n), .Y(_7_));",
    "AO22x1 n_d2 (.A1(_7_), .A2(_4_), .B1(_7_), .B2(_4_), .Y(_8_));",
    "DFFx1 \\r1$_SDFF_PP0_  (.CLK(clk), .D(_6_), .QN(r1_n));",
    "DFFx1 \\r2$_SDFF_PP0_  (.CLK(clk), .D(_8_), .QN(r2_n));",
]
PLACES = {
    "ra$_DFF_P_": (60, 70), "rb$_DFF_P_": (62, 70), "rc$_DFF_P_": (64, 70), "r3$_DFF_P_": (66, 70),
    "u_a": (60, 65), "u_b": (62, 65), "u_sn": (61, 60), "u_s": (61, 58), "u_x": (10, 80), "u_y": (12, 80),
    "r1$_DFF_P_": (10, 90), "r2$_DFF_P_": (12, 90), "u_out": (11, 95),
}


def layout(spare_rows):
    places = dict(PLACES)
    for group, (x, y) in enumerate(spare_rows):
        places[f"spare_{group}_tie"] = (x, y)
        for index, kind in enumerate(SPARE_KINDS):
            places[f"spare_{group}_{index}"] = (x + 1 + index, y)
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(places)} ;"]
    for name, (x, y) in places.items():
        lines.append(f"    - {name} CELL + PLACED ( {x * 1000} {y * 1000} ) N ;")
    lines += ["END COMPONENTS", "PINS 3 ;"]
    for pin, (x, y) in {"clk": (0, 50), "in0": (0, 60), "out0": (100, 95)}.items():
        lines += [f"    - {pin} + NET {pin} + USE SIGNAL", f"      + PLACED ( {x * 1000} {y * 1000} ) N ;"]
    lines += ["END PINS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def write_inputs(work):
    work.mkdir(parents=True, exist_ok=True)
    files = {
        "start.v": netlist(START, spares=True),
        "new.v": netlist(NEW, spares=False),
        "tiny.lib": liberty(),
        "start.def": layout([(20, 40), (50, 40)]),
        "setRC.tcl": "set_wire_rc -signal -resistance 3.2E-02 -capacitance 2.0E-01\n",
    }
    for name, text in files.items():
        (work / name).write_text(text)
    arguments = ["--start", work / "start.v", "--def", work / "start.def", "--new", work / "new.v",
                 "--liberty", work / "tiny.lib", "--layer-rc", work / "setRC.tcl",
                 "--json", work / "patch.json", "--report", work / "patch.txt"]
    return work, [str(a) for a in arguments]


@pytest.fixture
def inputs(work):
    return write_inputs(work)


# ----------------------------------------------------------------------------
# A correct patch
# ----------------------------------------------------------------------------
def test_patch_found_and_proven(inputs):
    work, arguments = inputs
    status, output = run("eco_patch.py", *arguments, "--expect", "r1", "r2")
    assert status == 0, output
    patch = json.loads((work / "patch.json").read_text())
    assert sorted(r["name"] for r in patch["changed_registers"]) == ["r1$_DFF_P_", "r2$_DFF_P_"]
    assert {r["old_net"] for r in patch["changed_registers"]} == {"x", "y"}
    instances = [gate["instance"] for gate in patch["gates"]]
    assert len(instances) == len(set(instances))
    assert all(eco_patch.SPARE_NAME.match(name) for name in instances)
    logic = [gate for gate in patch["gates"] if gate["cell"] not in ("BUFx4",)]
    assert 1 <= len(logic) <= 3
    report = (work / "patch.txt").read_text()
    assert report.count("SAT miter unsatisfiable") + report.count("one node after structural hashing") >= 2
    assert "data differs" not in report


def test_unexpected_register_set_fails(inputs):
    work, arguments = inputs
    status, output = run("eco_patch.py", *arguments, "--expect", "r1")
    assert status != 0
    assert "expected" in output


# ----------------------------------------------------------------------------
# Wrong cuts and wrong gates
# ----------------------------------------------------------------------------
@pytest.fixture(scope="module")
def finder():
    work, arguments = write_inputs(WORK / "eco_patch_finder")
    return eco_patch.run(arguments, log=lambda text: None)


def first_start_pin(patch):
    for gate in patch["gates"]:
        for pin, net in gate["inputs"].items():
            if not net.startswith("spare_") and net not in patch["new_nets"]:
                return gate, pin, net
    raise AssertionError("patch reads no start net")


def test_correct_patch_passes_verification(finder):
    problems, _ = finder.verify(copy.deepcopy(finder.patch))
    assert problems == []


def test_wrong_cut_is_rejected(finder):
    patch = copy.deepcopy(finder.patch)
    gate, pin, net = first_start_pin(patch)
    gate["inputs"][pin] = "a" if net != "a" else "b"
    problems, _ = finder.verify(patch)
    assert problems


def test_wrong_gate_is_rejected(finder):
    patch = copy.deepcopy(finder.patch)
    gate, pin, net = first_start_pin(patch)
    group = eco_patch.SPARE_NAME.match(gate["instance"]).group(1)
    gate["inputs"][pin] = f"spare_{group}_low"
    problems, _ = finder.verify(patch)
    assert problems


def test_false_cut_equality_is_refuted(finder):
    start, new = finder.start, finder.new
    result, vector = eco_patch.prove_equal(start, start.net_ids["s"], new, new.net_ids["_4_"],
                                           finder.args.solver, 60)
    assert result == "refuted" and vector
    result, _ = eco_patch.prove_equal(start, start.net_ids["x"], new, new.net_ids["_5_"], finder.args.solver, 60)
    assert result in ("identical", "proven")

# ============================================================================
# test_banned_cells.py : kit release 1.1 banned-cell count and mutants
# ============================================================================

import os
import re

import pytest

from conftest import ROOT, run

LAYOUT_DEF = ROOT / (os.environ.get("CHECK_BANNED_DEF") or os.environ.get("CHECK_FIGURES_DEF")
                     or "build/flow/3_3_place.def")

NETLIST = """\
module top (a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R u_first (.A(a), .Y(n1));
  {master} u_second (.A(n1), .Y(y));
endmodule
"""


def count(path):
    status, output = run("banned_cells.py", path)
    found = re.search(r"^banned\s+(\d+)$", output, re.M)
    return status, int(found.group(1)) if found else None, output


@pytest.fixture(scope="module")
def layout():
    assert LAYOUT_DEF.is_file(), f"no layout at {LAYOUT_DEF}"
    return LAYOUT_DEF.read_text()


# ----------------------------------------------------------------------------
# The layout
# ----------------------------------------------------------------------------
def test_layout_has_no_banned_cell(layout):
    status, banned, output = count(LAYOUT_DEF)
    assert status == 0, output
    assert banned == 0


# ----------------------------------------------------------------------------
# Planted cells
# ----------------------------------------------------------------------------
def test_planted_slvt_flop_fails(layout, work):
    flop = re.search(r"^\s*- (\S+) SDFHx1_ASAP7_75t_R ", layout, re.M)
    assert flop, "no SDFHx1_ASAP7_75t_R in the layout"
    planted = flop.group(0).replace("SDFHx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_SL")
    (work / "mutant.def").write_text(layout.replace(flop.group(0), planted, 1))
    status, banned, output = count(work / "mutant.def")
    assert status == 1, output
    assert banned == 1
    assert f"banned: {flop.group(1)} (SDFHx1_ASAP7_75t_SL)" in output


@pytest.mark.parametrize("master", ["INVxp33_ASAP7_75t_L", "INVxp67_ASAP7_75t_R",
                                    "HB2xp67_ASAP7_75t_SL", "ICGx1_ASAP7_75t_SL",
                                    "DHLx1_ASAP7_75t_SL"])
def test_planted_cell_in_netlist_fails(work, master):
    (work / "mutant.v").write_text(NETLIST.format(master=master))
    status, banned, output = count(work / "mutant.v")
    assert status == 1, output
    assert banned == 1


def test_allowed_cells_in_netlist_pass(work):
    (work / "clean.v").write_text(NETLIST.format(master="INVx1_ASAP7_75t_SL"))
    status, banned, output = count(work / "clean.v")
    assert status == 0, output
    assert banned == 0


def test_missing_design_fails(work):
    status, _, output = count(work / "absent.def")
    assert status == 2
    assert "missing" in output

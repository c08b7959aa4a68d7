# ============================================================================
# test_layout_figures.py : layout figures of the placed design and mutants
# ============================================================================

import json
import os
import re

import pytest

from conftest import ROOT, run

PLACED_DEF = ROOT / os.environ.get("CHECK_FIGURES_DEF", "build/flow/3_3_place.def")
CONFIG = ROOT / "flow" / "config.mk"


def figures(work, def_file=PLACED_DEF, config=CONFIG):
    lefs = os.environ.get("FLOW_LEFS", "").split()
    assert lefs, "FLOW_LEFS names no LEF files"
    status, output = run("layout_figures.py", "--def", def_file, "--config", config,
                         "--lef", *lefs, "--json", work / "figures.json")
    result = json.loads((work / "figures.json").read_text()) if (work / "figures.json").is_file() else {}
    return status, output, result


def changed_config(work, name, value):
    text = CONFIG.read_text()
    text, count = re.subn(rf"^(export\s+{name}\s*=).*$", rf"\g<1> {value}", text, flags=re.M)
    assert count == 1, f"no {name} in the flow settings"
    path = work / "config.mk"
    path.write_text(text)
    return path


@pytest.fixture(scope="module")
def placed():
    assert PLACED_DEF.is_file(), f"no placed design at {PLACED_DEF}"
    return PLACED_DEF.read_text()


# ----------------------------------------------------------------------------
# The placed design
# ----------------------------------------------------------------------------
def test_placed_design_holds_every_limit(placed, work):
    status, output, result = figures(work)
    assert status == 0, output
    assert result["faults"] == []
    assert 3.5 <= result["core_aspect"] <= 4.5
    assert result["count"]["macro"] == 10
    assert set(result["pin_sides"]) == {"west", "east"}


# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
def test_pin_on_the_wrong_side_fails(placed, work):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", placed)
    pin = re.search(r"- fe_valid \+ NET fe_valid.*?\+ PLACED \( (-?\d+) (-?\d+) \)", placed, re.S)
    assert die and pin
    moved = pin.group(0).replace(f"( {pin.group(1)} {pin.group(2)} )", f"( {die.group(3)} {pin.group(2)} )")
    (work / "mutant.def").write_text(placed.replace(pin.group(0), moved))
    status, output, result = figures(work, def_file=work / "mutant.def")
    assert status == 1, output
    assert result["faults"] == ["fe_valid on the east edge, planned west"]


def test_half_height_core_fails(placed, work):
    levels = [int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", placed, re.M)]
    middle = (min(levels) + max(levels)) / 2
    upper = re.compile(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", re.M)
    mutant = upper.sub(lambda row: "" if int(row.group(1)) > middle else row.group(0), placed)
    (work / "mutant.def").write_text(mutant)
    status, output, result = figures(work, def_file=work / "mutant.def")
    assert status == 1, output
    assert any(fault.startswith("core aspect") for fault in result["faults"])
    assert any(fault.startswith("utilization") for fault in result["faults"])


def test_slvt_share_over_limit_fails(placed, work):
    _, _, before = figures(work)
    limit = f"{before['slvt_share_count'] / 2:.3f}"
    status, output, result = figures(work, config=changed_config(work, "SLVT_MAX_SHARE", limit))
    assert status == 1, output
    assert result["faults"] == [f"SLVT share {result['slvt_share_count']:.3f} over {float(limit)}"]


def test_buffer_on_a_clock_pin_counts_as_tree(placed, work):
    clock_net = re.search(r"^\s*- clk \( PIN clk \)(.*?);", placed, re.M | re.S)
    macro_pin = re.search(r"\( (u_\w+\.u_macro) clk \)", clock_net.group(1)).group(0)
    buffer_net = re.search(r"^\s*- (\S+) \( (rebuffer\d+) Y \)", placed, re.M)
    mutant = placed.replace(clock_net.group(0), clock_net.group(0).replace(macro_pin + " ", "", 1))
    mutant = mutant.replace(buffer_net.group(0), f"{buffer_net.group(0)} {macro_pin}")
    (work / "mutant.def").write_text(mutant)
    _, output, result = figures(work, def_file=work / "mutant.def")
    _, _, before = figures(work)
    added = result["tree_buffers"] - before["tree_buffers"]
    assert added >= 1, output
    families = before["buffer_families"]
    moved = sum(families[family] - result["buffer_families"].get(family, 0) for family in families)
    assert moved == added, output


def test_missing_def_fails(work):
    status, output, _ = figures(work, def_file=work / "absent.def")
    assert status != 0
    assert "missing" in output

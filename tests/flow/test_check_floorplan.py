# ============================================================================
# test_check_floorplan.py : floorplan check on the placed design and mutants
# ============================================================================

import json
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_floorplan.py"
CONFIG = ROOT / "flow" / "config.mk"
PLACED_DEF = ROOT / os.environ.get("FLOW_DEF", "build/flow/3_2_place_gp.def")
CHAINS = ROOT / os.environ.get("FLOW_CHAINS", "build/flow/scan_chains.json")


def run_check(def_file=PLACED_DEF, chains=CHAINS, config=CONFIG):
    lefs = os.environ.get("FLOW_LEFS", "").split()
    assert lefs, "FLOW_LEFS names no LEF files"
    command = [sys.executable, str(CHECK), "--def", str(def_file), "--chains", str(chains),
               "--config", str(config), "--lef", *lefs]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL")]


@pytest.fixture(scope="module")
def placed():
    assert PLACED_DEF.is_file(), f"no placed design at {PLACED_DEF}"
    assert CHAINS.is_file(), f"no chain file at {CHAINS}"
    return PLACED_DEF.read_text(), json.loads(CHAINS.read_text())


def write_def(tmp_path, text):
    path = tmp_path / "mutant.def"
    path.write_text(text)
    return path


def component_line(text, name):
    match = re.search(rf"^ +- {re.escape(name)} .*$", text, re.M)
    assert match, f"no component {name}"
    return match


# ----------------------------------------------------------------------------
# The placed design
# ----------------------------------------------------------------------------
def test_placed_design_holds_every_target(placed):
    status, output = run_check()
    assert status == 0, "\n".join(failures(output)) or output


# ----------------------------------------------------------------------------
# Mutants of the DEF
# ----------------------------------------------------------------------------
def test_rotated_macro_fails(placed, tmp_path):
    text, _ = placed
    line = component_line(text, "u_power.u_macro")
    mutant = text.replace(line.group(0), line.group(0).replace(") N ;", ") S ;"))
    status, output = run_check(write_def(tmp_path, mutant))
    assert status == 1
    assert any("u_power.u_macro stands R180" in line for line in failures(output))


def test_swapped_macros_fail(placed, tmp_path):
    text, _ = placed
    first = component_line(text, "u_work0.u_macro").group(0)
    second = component_line(text, "u_spec_l0.u_macro").group(0)
    place = re.compile(r"\( -?\d+ -?\d+ \)")
    mutant = text.replace(first, place.sub(place.search(second).group(0), first))
    mutant = mutant.replace(second, place.sub(place.search(first).group(0), second))
    status, output = run_check(write_def(tmp_path, mutant))
    assert status == 1
    assert any("wall west to east" in line for line in failures(output))


def test_pin_on_north_edge_fails(placed, tmp_path):
    text, _ = placed
    die_top = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) (-?\d+) \)", text).group(2)
    pin = re.search(r"- scan_in\[0\] \+ NET.*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.S)
    mutant = text[:pin.start(2)] + die_top + text[pin.end(2):]
    status, output = run_check(write_def(tmp_path, mutant))
    assert status == 1
    assert any("north" in line for line in failures(output))


def test_signal_pin_above_m7_fails(placed, tmp_path):
    text, _ = placed
    pin = re.search(r"- clk \+ NET.*?\+ LAYER (M\d)", text, re.S)
    mutant = text[:pin.start(1)] + "M8" + text[pin.end(1):]
    status, output = run_check(write_def(tmp_path, mutant))
    assert status == 1
    assert any("above M7" in line for line in failures(output))


def test_cell_in_back_gap_fails(placed, tmp_path):
    text, chains = placed
    gap = re.search(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \)", text)
    name = chains["chains"][0]["cells"][0]
    line = component_line(text, name).group(0)
    moved = re.sub(r"\( -?\d+ -?\d+ \)", f"( {int(gap.group(1)) + 200} {int(gap.group(2)) + 2160} )", line)
    status, output = run_check(write_def(tmp_path, text.replace(line, moved)))
    assert status == 1
    assert any("hard blockage" in line for line in failures(output))


def test_outline_off_plan_fails(placed, tmp_path):
    config = tmp_path / "config.mk"
    config.write_text(re.sub(r"CORE_WIDTH\s*=\s*\S+", "CORE_WIDTH = 500.0", CONFIG.read_text()))
    status, output = run_check(config=config)
    assert status == 1
    assert any("planned 500.00" in line for line in failures(output))


# ----------------------------------------------------------------------------
# Mutants of the chain record
# ----------------------------------------------------------------------------
def test_unbalanced_chains_fail(placed, tmp_path):
    _, chains = placed
    mutant = json.loads(json.dumps(chains))
    first = next(c for c in mutant["chains"] if c["index"] == 0)
    second = next(c for c in mutant["chains"] if c["index"] == 1)
    second["cells"].insert(0, first["cells"].pop())
    for chain in (first, second):
        chain["length"] = chain["inversions"] = len(chain["cells"])
    path = tmp_path / "chains.json"
    path.write_text(json.dumps(mutant))
    status, output = run_check(chains=path)
    assert status == 1
    lines = failures(output)
    assert any("clk chains from" in line for line in lines)
    assert any("broken links" in line for line in lines)


def test_chain_across_domains_fails(placed, tmp_path):
    _, chains = placed
    mutant = json.loads(json.dumps(chains))
    core = next(c for c in mutant["chains"] if c["index"] == 0)
    front = next(c for c in mutant["chains"] if c["clock"] == "fe_clk")
    core["cells"].append(front["cells"].pop(0))
    core["length"] = core["inversions"] = len(core["cells"])
    path = tmp_path / "chains.json"
    path.write_text(json.dumps(mutant))
    status, output = run_check(chains=path)
    assert status == 1
    assert any("chain 0: clocks" in line for line in failures(output))


def test_missing_design_fails(tmp_path):
    status, _ = run_check(def_file=tmp_path / "absent.def")
    assert status != 0

# ============================================================================
# test_check_handoff.py : view check and pin order on good and bad inputs
# ============================================================================

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
VIEWS = ROOT / os.environ.get("HANDOFF_DIR", "build/handoff/frozen")
WORK = ROOT / "build" / "checks" / "handoff"
CORNERS = ("SS", "TT", "FF")


def run(script, *arguments):
    command = [sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def check(lef=None, pins=None, **libraries):
    files = {corner: libraries.get(corner, VIEWS / f"siskin_acq_{corner}.lib") for corner in CORNERS}
    return run("check_handoff.py", "--config", ROOT / "flow" / "config.mk",
               "--lef", lef or VIEWS / "siskin_acq.lef",
               "--pins", pins or VIEWS / "siskin_acq_pins.csv",
               "--liberty", *(f"{corner}={path}" for corner, path in files.items()))


@pytest.fixture
def work(request):
    folder = WORK / request.node.name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    return folder


@pytest.fixture(scope="module")
def lef():
    path = VIEWS / "siskin_acq.lef"
    assert path.is_file(), f"no abstract at {path}: run make handoff first"
    return path.read_text()


# ----------------------------------------------------------------------------
# The built views
# ----------------------------------------------------------------------------
def test_built_views_pass():
    status, output = check()
    assert status == 0, output
    assert "FAIL" not in output
    assert re.search(r"clk latency rises from FF to TT to SS", output)


# ----------------------------------------------------------------------------
# Bad abstracts and pin orders
# ----------------------------------------------------------------------------
def test_pin_off_its_edge_fails(lef, work):
    pin = re.search(r"PIN fe_valid\n.*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;", lef, re.S)
    assert pin and float(pin.group(1)) == 0.0
    moved = pin.group(0).replace(f"RECT  {pin.group(1)} {pin.group(2)} {pin.group(3)}",
                                 f"RECT  586.479 {pin.group(2)} 586.548")
    (work / "bad.lef").write_text(lef.replace(pin.group(0), moved))
    status, output = check(lef=work / "bad.lef")
    assert status == 1
    assert re.search(r"FAIL\s+lef .*off: fe_valid \(east", output)


def test_supply_pin_off_m9_fails(lef, work):
    block = re.search(r"PIN VDD\n.*?END VDD", lef, re.S).group(0)
    (work / "bad.lef").write_text(lef.replace(block, block.replace("LAYER M9", "LAYER M8")))
    status, output = check(lef=work / "bad.lef")
    assert status == 1
    assert re.search(r"FAIL\s+lef\s+VDD: use power, 27 straps on M8", output)


def test_pin_order_on_wrong_edge_fails(work):
    text = (VIEWS / "siskin_acq_pins.csv").read_text()
    (work / "bad.csv").write_text(re.sub(r"^west,(\d+),fe_clk,", r"east,\1,fe_clk,", text, flags=re.M))
    status, output = check(pins=work / "bad.csv")
    assert status == 1
    assert re.search(r"FAIL\s+pins\s+every pin on its planned edge; off: fe_clk", output)


# ----------------------------------------------------------------------------
# Bad timing models
# ----------------------------------------------------------------------------
def test_fast_model_with_slow_timing_fails():
    status, output = check(FF=VIEWS / "siskin_acq_SS.lib")
    assert status == 1
    assert re.search(r"FAIL\s+corners\s+clk latency rises", output)
    assert re.search(r"FAIL\s+corners\s+clock-to-output rises .* at 0 of 83 outputs", output)


def test_port_without_arcs_fails(work):
    text = (VIEWS / "siskin_acq_TT.lib").read_text()
    start = text.index('    pin("m_axis_tready") {')
    end = text.index("\n    }", start)
    stripped = re.sub(r"\n      timing\(\) \{.*?\n      \}", "", text[start:end], flags=re.S)
    assert stripped != text[start:end]
    (work / "bad.lib").write_text(text[:start] + stripped + text[end:])
    status, output = check(TT=work / "bad.lib")
    assert status == 1
    assert re.search(r"FAIL\s+liberty\s+TT: every port has arcs to clk or fe_clk; none at m_axis_tready", output)


def test_missing_model_fails(work):
    status, output = check(SS=work / "absent.lib")
    assert status == 1
    assert re.search(r"FAIL\s+liberty\s+SS: ", output)


# ----------------------------------------------------------------------------
# Pin order of a DEF
# ----------------------------------------------------------------------------
SMALL_DEF = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 3 ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 6000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 2000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 5000 ) N ;
END PINS
"""


def test_pin_order_of_a_small_def(work):
    (work / "small.def").write_text(SMALL_DEF)
    status, output = run("pin_order.py", work / "small.def")
    assert status == 0, output
    lines = output.splitlines()
    assert lines[1].startswith("west,1,a,input,M6,0.035,2.000")
    assert lines[2].startswith("west,2,b,input,M4,0.042,6.000")
    assert lines[3].startswith("east,1,y,output,M4,19.958,5.000")


def test_pin_inside_the_die_fails(work):
    (work / "bad.def").write_text(SMALL_DEF.replace("PLACED ( 19958 5000 )", "PLACED ( 9000 5000 )"))
    status, output = run("pin_order.py", work / "bad.def")
    assert status != 0
    assert "y stands on no edge" in output

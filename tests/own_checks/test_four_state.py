# ============================================================================
# test_four_state.py : four-state reset check on RTL, netlist and mutants
# ============================================================================

import json
import os
import re
import shutil

from conftest import PLATFORM, ROOT, SIMULATE, run

NETLIST = ROOT / os.environ.get("CHECK_SYNTH_NETLIST", "build/flow/synth/synth.v")


def four_state(work, *options):
    return run("four_state.py", "--platform", PLATFORM, "--simulate", SIMULATE,
               "--out", work / "run", *options)


def rtl_copy(work, name, old, new):
    """A copy of the RTL with one edit in one file."""
    folder = work / "rtl"
    folder.mkdir()
    for path in json.loads((ROOT / "design.json").read_text())["files"]:
        shutil.copy(ROOT / path, folder)
    target = folder / name
    text = target.read_text()
    assert text.count(old) == 1, f"{name} no longer holds the edited text"
    target.write_text(text.replace(old, new))
    return folder


def faults(output):
    return [line for line in output.splitlines() if line.startswith("FOUR-STATE FAULT")]


# ----------------------------------------------------------------------------
# RTL and synthesized netlist
# ----------------------------------------------------------------------------
def test_rtl_is_known_after_reset(work):
    status, output = four_state(work)
    assert status == 0, output
    assert "FOUR-STATE PASS 3 responses" in output


def test_netlist_is_known_after_reset(work):
    assert NETLIST.is_file(), f"no netlist at {NETLIST}"
    status, output = four_state(work, "--netlist", NETLIST)
    assert status == 0, output
    assert "FOUR-STATE PASS 3 responses" in output


# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
def test_slot_flags_without_reset_fail(work):
    folder = rtl_copy(work, "acq_seq.sv",
                      "    if (!rst_n_q) begin\n      slot_valid_q <= 2'b00;\n    end else if",
                      "    if")
    status, output = four_state(work, "--rtl-dir", folder)
    assert status == 1, output
    assert any("m_axis_tdata unknown" in line for line in faults(output)), output


def test_clock_gate_closed_in_reset_fails(work):
    folder = rtl_copy(work, "acq_fft.sv", ".enable      (busy | start | ~unit_rst_n),",
                      ".enable      (busy | start),")
    status, output = four_state(work, "--rtl-dir", folder)
    assert status == 1, output
    assert any("u_fft.u_icg closed in reset" in line for line in faults(output)), output


def test_netlist_with_a_floating_output_input_fails(work):
    assert NETLIST.is_file(), f"no netlist at {NETLIST}"
    text = NETLIST.read_text()
    driver = re.search(r"\n(\s*\w+ \S+ \([^;]*\.\w+\(m_axis_tvalid\)[^;]*;)", text)
    assert driver, "no cell drives m_axis_tvalid"
    cell = driver.group(1)
    floating = re.sub(r"\.A\([^)]*\)", ".A(floating_net)", cell, count=1)
    assert floating != cell, cell
    (work / "netlist.v").write_text(text.replace(cell, floating))
    status, output = four_state(work, "--netlist", work / "netlist.v")
    assert status == 1, output
    assert any("m_axis_tvalid unknown" in line for line in faults(output)), output


def test_missing_rtl_fails(work):
    (work / "empty").mkdir()
    status, output = four_state(work, "--rtl-dir", work / "empty")
    assert status != 0
    assert "missing" in output

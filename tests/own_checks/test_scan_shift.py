# ============================================================================
# test_scan_shift.py : scan shift check on the netlist and on mutants
# ============================================================================

import json
import os
import re

import pytest

from conftest import PLATFORM, ROOT, SIMULATE, run

NETLIST = ROOT / os.environ.get("CHECK_SCAN_NETLIST", "build/flow/3_2_place_gp.v")
CHAINS = ROOT / os.environ.get("CHECK_SCAN_CHAINS", "build/flow/scan_chains.json")


def shift(work, netlist=NETLIST, chains=CHAINS):
    return run("scan_shift.py", "--netlist", netlist, "--chains", chains, "--platform", PLATFORM,
               "--simulate", SIMULATE, "--out", work / "run")


def rows(output, verdict):
    return [line for line in output.splitlines() if f"  {verdict}" in line]


def chain_row(output, index):
    found = [line for line in output.splitlines() if re.match(rf"\s*{index} (clk|fe_clk) ", line)]
    assert len(found) == 1, output
    return found[0]


@pytest.fixture(scope="module")
def inputs():
    assert NETLIST.is_file(), f"no netlist at {NETLIST}"
    assert CHAINS.is_file(), f"no chain record at {CHAINS}"
    return NETLIST.read_text(), json.loads(CHAINS.read_text())


def flop_with_pin(text, record, chain, position, pin, value):
    """The netlist with one pin of one chain flop tied to a constant."""
    name = record["chains"][chain]["cells"][position].replace("\\", "")
    start = text.index("\\" + name + " ")
    end = text.index(";", start)
    statement = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}({value})", text[start:end])
    return text[:start] + statement + text[end:]


# ----------------------------------------------------------------------------
# The netlist as laid out
# ----------------------------------------------------------------------------
def test_every_chain_shifts(inputs, work):
    status, output = shift(work)
    assert status == 0, output
    assert len(rows(output, "PASS")) == len(inputs[1]["chains"]), output


# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
def test_record_with_a_dropped_flop_fails(inputs, work):
    _, record = inputs
    chain = record["chains"][3]
    chain["cells"].pop(500)
    chain["length"] -= 1
    chain["inversions"] -= 1
    (work / "chains.json").write_text(json.dumps(record))
    status, output = shift(work, chains=work / "chains.json")
    assert status == 1, output
    row = chain_row(output, 3)
    assert "FAIL" in row and f"pattern returns after {chain['length'] + 1} cycles" in row
    assert len(rows(output, "FAIL")) == 1, output


def test_broken_scan_input_fails(inputs, work):
    text, record = inputs
    (work / "netlist.v").write_text(flop_with_pin(text, record, 2, 9, "SI", "1'b0"))
    status, output = shift(work, netlist=work / "netlist.v")
    assert status == 1, output
    row = chain_row(output, 2)
    assert "trace stops at 1'b0" in row and "never repeats" in row


def test_flop_out_of_shift_fails_in_simulation(inputs, work):
    text, record = inputs
    (work / "netlist.v").write_text(flop_with_pin(text, record, 4, 20, "SE", "1'b0"))
    status, output = shift(work, netlist=work / "netlist.v")
    assert status == 1, output
    row = chain_row(output, 4)
    assert "FAIL" in row and "trace" not in row and "record" not in row


def test_missing_netlist_fails(work):
    status, output = shift(work, netlist=work / "absent.v")
    assert status != 0
    assert "missing" in output

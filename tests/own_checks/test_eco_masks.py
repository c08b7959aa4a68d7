# ============================================================================
# test_eco_masks.py : mask comparison of a metal-only ECO on tiny DEFs
# ============================================================================

import re

from conftest import run

TECH_LEF = """\
LAYER M1
  TYPE ROUTING ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
END M2
VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
END VIA12
END LIBRARY
"""

START = """\
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_a INVx1 + PLACED ( 1000 1000 ) N ;
    - u_b INVx1 + PLACED ( 5000 1000 ) N ;
    - fill_0 FILLER + SOURCE DIST + PLACED ( 3000 1000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 90 + SHAPE FOLLOWPIN ( 0 900 ) ( 10000 900 ) ;
END SPECIALNETS
NETS 2 ;
    - held ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1100 ) ( 5200 * )
      NEW M1 ( 1200 1100 ) VIA12
      NEW M1 ( 5200 1100 ) VIA12 ;
    - spare_low ( u_b B ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def write(work, name, text):
    path = work / name
    path.write_text(text)
    return path


def compare(work, final, changed=None):
    lef = write(work, "tech.lef", TECH_LEF)
    start = write(work, "start.def", START)
    final = write(work, "final.def", final)
    arguments = [start, final, "--lef", lef, "--report", work / "masks.txt"]
    if changed is not None:
        arguments += ["--changed", write(work, "changed.txt", "\n".join(changed) + "\n")]
    return run("eco_masks.py", *arguments)


def figure(output, label):
    found = re.search(rf"^\s*{label}\s+(\d+)\s*$", output, re.M)
    assert found, f"no '{label}' in:\n{output}"
    return int(found.group(1))


# ----------------------------------------------------------------------------
# Good inputs
# ----------------------------------------------------------------------------
def test_identical_layouts_pass(work):
    status, output = compare(work, START, changed=[])
    assert status == 0, output
    assert "layers changed    none" in output
    assert figure(output, "nets rewired") == 0


def test_paths_written_in_another_order_pass(work):
    final = START.replace(
        "      + ROUTED M2 ( 1200 1100 ) ( 5200 * )\n      NEW M1 ( 1200 1100 ) VIA12\n",
        "      + ROUTED M1 ( 1200 1100 ) VIA12\n      NEW M2 ( 1200 1100 ) ( 5200 * )\n")
    assert final != START
    status, output = compare(work, final, changed=[])
    assert status == 0, output


def test_rewired_net_with_new_pin_passes(work):
    final = START.replace(
        "    - held ( u_a Y ) ( u_b A ) + USE SIGNAL\n      + ROUTED M2 ( 1200 1100 ) ( 5200 * )\n",
        "    - held ( u_a Y ) ( u_b A ) ( u_b B ) + USE SIGNAL\n      + ROUTED M2 ( 1200 1100 ) ( 5200 * )\n"
        "      NEW M2 ( 5200 1100 ) ( 5300 * )\n      NEW M1 ( 5300 1100 ) VIA12\n")
    final = final.replace("    - spare_low ( u_b B ) + USE SIGNAL ;\n", "    - spare_low + USE SIGNAL ;\n")
    status, output = compare(work, final, changed=["held", "spare_low"])
    assert status == 0, output
    assert re.search(r"^\s*M2\s+1\s+0\s+0\s+0$", output, re.M), output
    assert re.search(r"^\s*V1\s+0\s+0\s+1\s+0$", output, re.M), output
    assert "layers changed    M1 V1 M2" in output
    assert "by enclosures   M1" in output


# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
def test_moved_cell_fails(work):
    final = START.replace("- u_b INVx1 + PLACED ( 5000 1000 ) N", "- u_b INVx1 + PLACED ( 5054 1000 ) N")
    status, output = compare(work, final, changed=[])
    assert status == 1, output
    assert figure(output, "moved") == 1
    assert "fault: cell u_b moved" in output


def test_moved_fill_fails(work):
    final = START.replace("- fill_0 FILLER + SOURCE DIST + PLACED ( 3000 1000 ) N",
                          "- fill_0 FILLER + SOURCE DIST + PLACED ( 3000 1000 ) FN")
    status, output = compare(work, final, changed=[])
    assert status == 1, output
    assert "fault: cell fill_0 moved" in output


def test_resized_cell_fails(work):
    final = START.replace("- u_a INVx1 +", "- u_a INVx2 +")
    status, output = compare(work, final, changed=[])
    assert status == 1, output
    assert figure(output, "resized") == 1


def test_changed_held_net_fails(work):
    final = START.replace("( 1200 1100 ) ( 5200 * )", "( 1200 1100 ) ( 5300 * )")
    status, output = compare(work, final, changed=[])
    assert status == 1, output
    assert figure(output, "rewired, same pins") == 1
    assert "fault: net held changed, but its pins did not" in output


def test_changed_special_net_fails(work):
    final = START.replace("( 0 900 ) ( 10000 900 )", "( 0 900 ) ( 9000 900 )")
    status, output = compare(work, final)
    assert status == 1, output
    assert "fault: net VSS changed, but its pins did not" in output


def test_unlisted_pin_change_fails(work):
    final = START.replace("    - spare_low ( u_b B ) + USE SIGNAL ;\n", "    - spare_low + USE SIGNAL ;\n")
    status, output = compare(work, final, changed=[])
    assert status == 1, output
    assert "fault: net spare_low has new pins, but is not listed as changed" in output


def test_missing_layout_cannot_compare(work):
    lef = write(work, "tech.lef", TECH_LEF)
    start = write(work, "start.def", START)
    status, output = run("eco_masks.py", start, work / "absent.def", "--lef", lef)
    assert status == 2
    assert "missing DEF" in output


def test_unknown_via_cannot_compare(work):
    final = START.replace("NEW M1 ( 5200 1100 ) VIA12", "NEW M1 ( 5200 1100 ) VIA99")
    status, output = compare(work, final, changed=[])
    assert status == 2
    assert "via VIA99" in output

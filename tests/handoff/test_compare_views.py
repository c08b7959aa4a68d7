# ============================================================================
# test_compare_views.py : model comparison on small written models
# ============================================================================

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]

SMALL_LIB = r"""/* model of a small block at one corner */
library (small_TT) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.70;
  lu_table_template(slew) {
    variable_1 : input_net_transition;
    index_1("0,10,40");
  }
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10,40");
    index_2("0,20");
  }
  lu_table_template(drive) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,10,50");
  }
  cell ("small") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.20;
      max_transition : 320.0;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("500.0");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(slew) {
          values("300,310,340");
        }
      }
    }
    pin("d") {
      direction : input;
      capacitance : 2.50;
      max_transition : 320.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("40,42",\
                 "38,40",\
                 "30,33");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("10,8", "12,10", "18,15");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 0.50;
      max_capacitance : 50.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(drive) {
          values("400,420,500", "410,430,510");
        }
        rise_transition(drive) {
          values("20,40,120", "25,45,125");
        }
      }
    }
  }
}
"""

SETUP = '"40,42",\\\n                 "38,40",\\\n                 "30,33"'
HOLD_ARC = """      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("10,8", "12,10", "18,15");
        }
      }
"""


def compare(folder, second, first=SMALL_LIB):
    for name, text in (("first", first), ("second", second)):
        (folder / name).mkdir()
        (folder / name / "small_TT.lib").write_text(text)
    command = [sys.executable, str(ROOT / "scripts" / "compare_views.py"), folder / "first",
               folder / "second", "--report", folder / "report.txt", "--corners", "TT", "--design", "small"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def changed(old, new):
    assert SMALL_LIB.count(old) == 1
    return SMALL_LIB.replace(old, new)


# ----------------------------------------------------------------------------
# Models that agree
# ----------------------------------------------------------------------------
def test_equal_models_pass(tmp_path):
    status, output = compare(tmp_path, SMALL_LIB)
    assert status == 0, output
    assert re.search(r"TT\s+setup\s+1 arc\s+0\.00 ps", output)
    assert re.search(r"TT\s+pin capacitance\s+3 pins", output)
    assert "PASS  0 faults" in output
    assert "PASS  0 faults" in (tmp_path / "report.txt").read_text()


def test_difference_within_tolerance_passes(tmp_path):
    status, output = compare(tmp_path, changed(SETUP, SETUP.replace('"30,33"', '"34.5,33"')))
    assert status == 0, output
    assert re.search(r"TT\s+setup\s+1 arc\s+4\.50 ps\s+d from clk, setup_rising rise_constraint at \(40, 0\)",
                     output)


def test_tables_on_other_indexes_are_interpolated(tmp_path):
    # The clock tree path rises 1 ps per ps of transition in both models.
    second = changed('index_1("0,10,40");\n  }\n  lu_table_template(check)',
                     'index_1("0,20,40");\n  }\n  lu_table_template(check)')
    second = second.replace('values("300,310,340")', 'values("300,320,340")')
    status, output = compare(tmp_path, second)
    assert status == 0, output
    assert re.search(r"TT\s+clock tree path\s+1 arc\s+0\.00 ps", output)


# ----------------------------------------------------------------------------
# Models that differ
# ----------------------------------------------------------------------------
def test_setup_past_tolerance_fails(tmp_path):
    status, output = compare(tmp_path, changed(SETUP, SETUP.replace('"38,40"', '"38,46"')))
    assert status == 1
    assert re.search(r"FAIL\s+TT: setup differs by 6\.00 ps, more than 5\.0 ps, "
                     r"at d from clk, setup_rising rise_constraint at \(10, 20\): 40\.00 / 46\.00 ps", output)
    assert "FAIL  1 fault," in output


def test_last_value_of_a_delay_past_tolerance_fails(tmp_path):
    status, output = compare(tmp_path, changed('"410,430,510"', '"410,430,516"'))
    assert status == 1
    assert re.search(r"FAIL\s+TT: clock to output differs by 6\.00 ps.* at q from clk, rising_edge cell_rise "
                     r"at \(40, 50\)", output)


def test_capacitance_past_tolerance_fails(tmp_path):
    status, output = compare(tmp_path, changed("capacitance : 2.50;", "capacitance : 4.75;"))
    assert status == 1
    assert re.search(r"FAIL\s+TT: pin capacitance differs by 2\.250 fF, more than 2\.0 fF, at d, capacitance",
                     output)


def test_missing_arc_fails(tmp_path):
    status, output = compare(tmp_path, changed(HOLD_ARC, ""))
    assert status == 1
    assert re.search(r"FAIL\s+TT: arc only in the first model: d from clk, hold_rising", output)


def test_missing_port_fails(tmp_path):
    first = changed('    pin("d") {', '    pin("e") {\n      direction : input;\n    }\n    pin("d") {')
    status, output = compare(tmp_path, SMALL_LIB, first=first)
    assert status == 1
    assert re.search(r"FAIL\s+TT: port e only in the first model", output)


@pytest.mark.parametrize("row, reason", [
    ('"12,1O"', r"'1O' is not a number"),
    ('"12"', r"rise_constraint holds rows of \[2, 1, 2\] values, its index wants \[2, 2, 2\]"),
], ids=["letter", "short row"])
def test_unreadable_table_fails(tmp_path, row, reason):
    status, output = compare(tmp_path, changed('"12,10"', row))
    assert status == 1
    assert re.search(rf"FAIL\s+TT: cannot read the second model: .*small_TT\.lib:\d+: d.*{reason}", output)

# ============================================================================
# sim_models.py : kit cell models and simulator runs for checks
# ============================================================================

import re
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_CELL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                  "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                  "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
FLAVORS = ("R", "L", "SL")
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
CODE_RAM = ROOT / "sim" / "cells" / "fakeram7_128x64.sv"


class SimulationError(Exception):
    pass


def gate_models(platform_dir, folder):
    """Cell and macro models for a netlist, copied into folder."""
    verilog = Path(platform_dir) / "verilog"
    folder.mkdir(parents=True, exist_ok=True)
    models = []
    for name in KIT_CELL_FILES:
        path = verilog / "stdcell" / name
        if not path.is_file():
            raise SimulationError(f"missing kit cell model {path}")
        text = path.read_text()

        # Register outputs get 10 ps, so that a register behind a deeper
        # clock buffer never takes its neighbour's new value in a run
        # without delays.
        if "_SEQ_" in name:
            text, count = FLOP_OUTPUT.subn(r"\1buf #(0.01) (\2, \3);", text)
            if count == 0:
                raise SimulationError(f"no register outputs found in {path}")

        # The kit models RVT only, and the other flavors share its logic.
        for flavor in FLAVORS:
            target = folder / f"{Path(name).stem}_{flavor}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            models.append(target)

    for path in (verilog / "fakeram7_256x256.v", CODE_RAM):
        if not path.is_file():
            raise SimulationError(f"missing macro model {path}")
        models.append(path)
    return models


def write_file_list(path, files, defines=(), plusargs=()):
    lines = [f"+define+{name}" for name in defines] + [str(Path(f).resolve()) for f in files]
    lines += [f"+{word}" for word in plusargs]
    path.write_text("\n".join(lines) + "\n")


def simulate(script, mode, file_list, top, log, timeout):
    """Run the simulator script; returns its exit status and run time."""
    start = time.monotonic()
    try:
        result = subprocess.run([str(script), mode, str(file_list), top, str(log)],
                                cwd=ROOT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"simulation stopped after {timeout} s, see {log}")
    except OSError as error:
        raise SimulationError(f"cannot run {script}: {error}")
    return result.returncode, time.monotonic() - start

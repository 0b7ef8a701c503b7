# ------------------------------------------------------------------
# check_common.py    shared runner and report for the checks
# ------------------------------------------------------------------

import os
import re
import shutil
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
CORNER_LISTS = {"slow": "WC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES", "typical": "TC_NLDM_LIB_FILES"}


class CannotRun(Exception):
    pass


# ==================================================================
# report
# ==================================================================

class Report:
    def __init__(self, name, folder):
        self.name = name
        self.folder = Path(folder)
        self.folder.mkdir(parents=True, exist_ok=True)
        self.notes = []
        self.failures = []
        self.start = time.time()

    def expect(self, condition, message):
        (self.notes if condition else self.failures).append(message)

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.notes.append(message)

    def finish(self, table=None):
        lines = [f"  ok    {note}" for note in self.notes] + [f"  FAIL  {failure}" for failure in self.failures]
        closing = (f"{self.name}: {len(self.notes)} passed, {len(self.failures)} failed "
                   f"in {time.time() - self.start:.0f} s")
        text = "\n".join(lines + [closing]) + "\n"
        print(text, end="")
        (self.folder / "summary.txt").write_text(text + ("\n" + table + "\n" if table else ""))
        return 1 if self.failures else 0


def main_guard(name, body, folder):
    """Runs body(). A crash, a time-out or a missing input is a failure
    and replaces any earlier summary in folder."""
    try:
        return body()
    except CannotRun as error:
        message = f"{name}: cannot run: {error}"
    except subprocess.TimeoutExpired as error:
        message = f"{name}: cannot run: {Path(str(error.cmd[0])).name} timed out after {error.timeout} s"
    except Exception as error:
        message = f"{name}: cannot run: {type(error).__name__}: {error}"
    print(message)
    Path(folder).mkdir(parents=True, exist_ok=True)
    (Path(folder) / "summary.txt").write_text(message + "\n")
    return 2


# ==================================================================
# tools and files
# ==================================================================

def need_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CannotRun(f"{name} is not on PATH")
    return path


def need_file(path, what="input"):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"{what} {path} is missing or empty")
    return path


def run(command, log, timeout, env=None, cwd=None):
    """Runs a tool with its output in log; a non-zero exit raises."""
    need_tool(command[0])
    with open(log, "w") as handle:
        result = subprocess.run([str(c) for c in command], stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **(env or {})}, cwd=cwd, timeout=timeout)
    if result.returncode != 0:
        lines = Path(log).read_text(errors="replace").splitlines()
        tail = [line for line in lines if "Error" in line or "ERROR" in line][:5] or lines[-15:]
        raise CannotRun(f"{Path(command[0]).name} exited {result.returncode}, see {log}:\n    "
                        + "\n    ".join(tail))
    return Path(log).read_text(errors="replace")


def openroad_script(script, log, timeout, env):
    return run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", script],
               log, timeout, env=env)


def platform_libs(corner):
    """The platform's standard-cell Liberty list of a corner, as ORFS sets it for the lane."""
    variable = CORNER_LISTS[corner]
    result = subprocess.run(
        ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
         f"DESIGN_CONFIG={ROOT / 'flow/rse_lane/config.mk'}", f"FLOW_HOME={FLOW_HOME}",
         f"WORK_HOME={ROOT / 'build/checks/orfs'}", f"print-{variable}"],
        capture_output=True, text=True, timeout=120, cwd=ROOT)
    for line in result.stdout.splitlines():
        if line.startswith(f"{variable}: "):
            files = line.split(": ", 1)[1].split()
            for path in files:
                need_file(path, "Liberty")
            if files:
                return files
    raise CannotRun(f"ORFS printed no {variable}: {result.stderr[-500:]}")


def sram_libs(names):
    return [str(need_file(PLATFORM / "lib" / "NLDM" / f"{name}.lib", "SRAM Liberty")) for name in names]


# ==================================================================
# netlists and cell models
# ==================================================================

WRITE_NETLIST = """
read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
"""

# Yosys reads no statetable, so the clock gates get this model. The
# latch is open while CLK is low, as in the kit's cell.
CLOCK_GATE = """
module {name} (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def write_netlist(odb, netlist, timeout):
    netlist = Path(netlist)
    script = netlist.with_suffix(".tcl")
    script.write_text(WRITE_NETLIST)
    openroad_script(script, netlist.with_suffix(".log"), timeout,
                    {"CHECK_DB": str(need_file(odb, "database")), "CHECK_NETLIST": str(netlist)})
    return need_file(netlist, "written netlist")


def cell_models(folder, masters, timeout):
    """Models of the typical Liberty cells through Yosys, with the clock
    gates added and empty physical cells. A cell with no model fails."""
    folder = Path(folder)
    script = folder / "cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {lib}\n"
                              for lib in platform_libs("typical")) + f"write_verilog -noattr {folder / 'cells.v'}\n")
    run(["yosys", "-q", "-s", script], folder / "cells.log", timeout)
    have = set(re.findall(r"^module (\w+)", (folder / "cells.v").read_text(), re.M))
    extra, missing = [], []
    for master in sorted(set(masters) - have):
        if master.startswith("ICG"):
            extra.append(CLOCK_GATE.format(name=master))
        elif re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            extra.append(f"module {master}; endmodule\n")
        else:
            missing.append(master)
    (folder / "cells_extra.v").write_text("".join(extra))
    return [folder / "cells.v", folder / "cells_extra.v"], missing

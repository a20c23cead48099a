"""Runs a gate-level bench from tb/gate/ through the simulator script in tools/."""

import shutil
import subprocess
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SIMULATE = PROJECT / "tools" / "gatesim.sh"
BENCH = PROJECT / "tb" / "gate"


def snapshot(netlist, work):
    """Copies the netlist into the work folder, so that a flow run in the meantime cannot change it under the check."""
    source = Path(netlist)
    if not source.is_file():
        raise FileNotFoundError(f"netlist {source} not found")
    work.mkdir(parents=True, exist_ok=True)
    copy = work / "netlist.v"
    shutil.copyfile(source, copy)
    return copy


def run(work, top, netlist, plusargs=(), timeout=600, watch=True):
    sources = [BENCH / "gate_pkg.sv", *([BENCH / "macro_watch.sv"] if watch else []), netlist, BENCH / f"{top}.sv"]
    command = [str(SIMULATE), str(work / "sim"), top, *map(str, sources), f"+incdir+{BENCH}", *plusargs]
    log = work / "sim.log"
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    seconds = time.monotonic() - start
    return code, log.read_text(errors="replace").splitlines(), seconds


def verdict(code, lines, seconds, log):
    """A bench passes only with exit code 0, a GATE PASS line and no error line."""
    if code is None:
        return False, f"timed out after {seconds:.0f} s, log {log}"
    errors = [line for line in lines if line.startswith(("ERROR", "FATAL", "%Error", "%Fatal")) or "GATE FAIL" in line]
    if code != 0 or errors or "GATE PASS" not in lines:
        reason = errors[0] if errors else (lines[-1] if lines else "no output")
        return False, f"exit {code}: {reason.strip()} (log {log})"
    return True, f"{seconds:.1f} s"

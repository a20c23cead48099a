"""Runs a gate-level bench from tb/gate/ through the simulator script in tools/."""

import re
import shutil
import subprocess
import time
from pathlib import Path

import sdf_sim

PROJECT = Path(__file__).resolve().parent.parent
SIMULATE = PROJECT / "tools" / "gatesim.sh"
SIMULATE_DELAYS = PROJECT / "tools" / "delaysim.sh"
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


def run(work, top, netlist, plusargs=(), timeout=600, watch=True, sdf=None, corner=None):
    sources = [BENCH / "gate_pkg.sv", *([BENCH / "macro_watch.sv"] if watch else []), netlist, BENCH / f"{top}.sv"]
    command = [str(SIMULATE), str(work / "sim"), top, *map(str, sources), f"+incdir+{BENCH}", *plusargs]
    if sdf:
        command = delay_command(work, top, netlist, sdf, corner, plusargs, watch)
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


def delay_command(work, top, netlist, sdf, corner, plusargs, watch):
    """Command of a delay run, with the SDF's counts written to the work folder and printed."""
    plain = work / "netlist_plain.v"
    names = sdf_sim.plain_netlist(netlist, plain)
    counts = sdf_sim.plain_sdf(sdf, work / "delays.sdf", names)
    delays = sdf_sim.output_delays(work / "delays.sdf", "max" if corner == "slow" else "min")
    expected = sum(len(pins) for pins in delays.values())
    outputs = sdf_sim.delayed_netlist(plain, work / "netlist_delayed.v", delays)
    summary = (f"{sdf} ({corner}): {counts['cells']} cells with {counts['paths']} paths to {expected} outputs, "
               f"{outputs} outputs delayed in the netlist, dropped {counts['conditional']} conditional paths, "
               f"{counts['checks']} timing checks and {counts['wires']} wire delays")
    (work / "sdf_counts.txt").write_text(summary + "\n")
    print(f"sdf {summary}")
    if outputs != expected:
        raise sdf_sim.MappingError(f"{outputs} of the SDF's {expected} cell outputs found in the netlist")
    macros = macro_instances(work / "netlist_delayed.v") if watch else []
    bench = delay_bench(work, top, macros)
    monitors = [bench / "macro_watch.sv"] if watch else []
    sources = [BENCH / "gate_pkg.sv", *monitors, work / "netlist_delayed.v", bench / f"{top}.sv"]
    return [str(SIMULATE_DELAYS), str(work / "sim"), top, *map(str, sources), f"+incdir+{bench}", *plusargs]


def macro_instances(netlist):
    """Instance names of the SRAM macros in a netlist with plain instance names."""
    pattern = re.compile(r"^ (RM_IHPSG13_\w+) (\w+) ")
    with open(netlist) as reader:
        return [match.group(2) for match in map(pattern.match, reader) if match]


def delay_bench(work, top, macros=()):
    """Copies the bench and the TAP tasks with changes for the delay simulator.

    Functions and tasks become static, because the simulator crashed reading their automatic variables, and each is
    called from one process only. The check of scan_mode waits 10 ns after the SCAN_MODE update instead of 1 ns,
    because the routed tck tree and the clock to output take 2 ns at slow.

    With macros given, the macro monitors are instantiated in the bench, one per macro on its pins, because the
    simulator takes no bind. Their counters move from the package into the bench, because the simulator cannot
    assign a package variable from a module.
    """
    folder = work / "bench"
    folder.mkdir(exist_ok=True)
    for name in (f"{top}.sv", "tap_tasks.svh"):
        text = (BENCH / name).read_text()
        text = text.replace("function automatic", "function").replace("task automatic", "task")
        text = text.replace("    tap_data(1, 256'h1, captured);\n    #1;\n", "    tap_data(1, 256'h1, captured);\n    #10;\n")
        if macros and name == f"{top}.sv":
            text = watched_bench(text, top, macros)
        (folder / name).write_text(text)
    if macros:
        text = (BENCH / "macro_watch.sv").read_text()
        text = "".join(line for line in text.splitlines(keepends=True) if not line.startswith("bind "))
        (folder / "macro_watch.sv").write_text(text.replace("gate_pkg::", f"{top}."))
    return folder


def watched_bench(text, top, macros):
    package = (BENCH / "gate_pkg.sv").read_text()
    counters = re.findall(r"^  (?:int unsigned|event) \w+;\n", package, re.MULTILINE)
    monitors = [f"  macro_watch u_watch_{index} (.clk(dut.{name}.A_CLK), .men(dut.{name}.A_MEN), "
                f".bist_en(dut.{name}.A_BIST_EN), .bist_men(dut.{name}.A_BIST_MEN));\n"
                for index, name in enumerate(macros)]
    header = f"module {top};\n"
    if header not in text or "\nendmodule" not in text:
        raise ValueError(f"bench {top} has no module header or end")
    text = text.replace(header, header + "\n" + "".join(counters), 1)
    end = text.rindex("endmodule")
    text = text[:end] + "".join(monitors) + "\n" + text[end:]
    return text.replace("gate_pkg::", f"{top}.")

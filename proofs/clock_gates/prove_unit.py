#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

# UNITS
# Reset ports are held active in the first cycle of a sequential proof. A rename maps a register bit of release 1.1
# to its name in release 1.2, where the patch changed the declaration but not the bits.
UNITS = {
    "bin_seq": {},
    "se_fifo": {},
    "bs_buffer": {
        "rename_gold": [(r"^skid_data\[(\d)\]\[(\d+)\]\.([qd])$", lambda m: f"skid_data[{64 * int(m[1]) + int(m[2])}].{m[3]}")],
    },
    "nbr_store": {},
    # Release 1.1's entry states are a memory whose 16 words of 56 bits are joined into one word, entry 0 in the low
    # bits. Release 1.2's array is one vector with entry 0 in the high bits. The bits of an entry keep their order.
    # The entry gates open for a pair command's hits, so the proof takes the engine's updates to come only with a
    # valid pair command. The engine's own proof shows that its outputs meet this for every state and input.
    "ctx_store": {
        "rename_gold": [(r"^entry_state\[0\]\[(\d+)\]\.([qd])$",
                         lambda m: f"entry_state[{56 * (15 - int(m[1]) // 56) + int(m[1]) % 56}].{m[2]}")],
        "assume": ("update_with_pair", ["cmd", "cmd_valid", "update0", "update1"]),
        "driver": "arith_engine",
        "parent": ("cabac_dec", "u_ctx_store", "u_arith_engine"),
    },
    "mbist": {},
    "ring_node": {},
}
RESETS = {"rst_n": 0, "tap_rst_n": 0, "srst": 1}
PLUGIN = None


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp"))
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return code, time.time() - start


def yosys(script, path, log, timeout):
    path.write_text(script)
    return run(["yosys", "-q", "-l", str(log), str(path)], Path(str(log) + ".stdout"), timeout)


def rtl_files(source):
    design = json.loads((source / "design.json").read_text())
    return [name for name in design["files"] if not name.endswith("/clk_gate.sv")]


def ports(il_text, module):
    # (direction, width, name) of every port of one module in an RTLIL file
    body = il_text.split(f"module \\{module}\n", 1)[1].split("\nend\n", 1)[0]
    found = []
    for match in re.finditer(r"^\s*wire (?:width (\d+) )?(?:offset \d+ )?(input|output) \d+ \\(\S+)$", body, re.M):
        found.append((match[2], int(match[1] or 1), match[3]))
    return found


def register_clocks(il_text, module):
    # clock edge and name of every present-state port of one module in a cut RTLIL file
    body = il_text.split(f"module \\{module}\n", 1)[1].split("\nend\n", 1)[0]
    found = {}
    for match in re.finditer(r'^\s*attribute \\register_clock "((?:[^"\\]|\\.)*)"\n(?:\s*attribute .*\n)*'
                             r'\s*wire (?:width \d+ )?(?:offset \d+ )?input \d+ \\(\S+)$', body, re.M):
        found[match[2]] = match[1].replace("\\", "")
    return found


def escape(name):
    return "\\" + name + " "


# BUILD
def build(unit, gold, gate, test_enable, out, timeout):
    models = f"{HERE}/macros.sv {HERE}/cells.sv {HERE}/clk_gate.sv"
    script = []
    for side, source in (("gold", gold), ("gate", gate)):
        script += [
            f"read_slang --top {unit} {' '.join(rtl_files(source))} {models}",
            f"hierarchy -top {unit}",
            "proc",
            "flatten",
            f"gate_enable -test_enable {test_enable}",
            "delete -port w:test_enable",
            f"hierarchy -top {unit} -purge_lib",
            "memory -nomap",
            "memory_map",
            "opt_clean",
            "expose -evert t:RM_*",
            f"rename {unit} {side}",
            f"write_rtlil {out}/{side}.il",
            "design -reset",
        ]
    script.insert(0, f"plugin -i {PLUGIN}")
    return yosys("\n".join(script) + "\n", out / "build.ys", out / "build.log", timeout)


# MATCHED REGISTERS
# Every register bit becomes a pair of ports, so the miter compares the next state and outputs of the two forms
# for any present state. Both forms must have the same register bits by name.
def match(unit, out, timeout, gate_package=""):
    plugin = PLUGIN
    script = [f"plugin -i {plugin}", f"read_rtlil {out}/gold.il", f"read_rtlil {out}/gate.il",
              "sync_reset", "cut_registers", f"write_rtlil {out}/cut.il"]
    code, seconds = yosys("\n".join(script) + "\n", out / "cut.ys", out / "cut.log", timeout)
    if code != 0:
        return {"result": "error", "reason": f"register cut failed ({code}), see cut.log"}

    text = (out / "cut.il").read_text()
    gold_ports = {name: (direction, width) for direction, width, name in ports(text, "gold")}
    gate_ports = {name: (direction, width) for direction, width, name in ports(text, "gate")}
    renames = []
    for name in list(gold_ports):
        for pattern, replace in UNITS[unit].get("rename_gold", []):
            found = re.match(pattern, name)
            if found:
                renames.append((name, replace(found)))
    for old, new in renames:
        gold_ports[new] = gold_ports.pop(old)
    only_gold = sorted(set(gold_ports) - set(gate_ports))
    only_gate = sorted(set(gate_ports) - set(gold_ports))
    widths = sorted(name for name in set(gold_ports) & set(gate_ports) if gold_ports[name] != gate_ports[name])
    registers = sum(1 for name in gold_ports if name.endswith(".q"))
    if only_gold or only_gate or widths:
        return {"result": "unmatched", "registers": registers, "seconds": round(seconds, 1),
                "reason": f"{len(only_gold)} ports only in release 1.1 (e.g. {only_gold[:3]}), {len(only_gate)} only "
                          f"in release 1.2 (e.g. {only_gate[:3]}), {len(widths)} of other width"}

    # The cut drops the clocks, so a matched bit must have the same clock edge in both forms. Without this a
    # register moved to another clock would still be proved.
    gold_clocks = register_clocks(text, "gold")
    gate_clocks = register_clocks(text, "gate")
    for old, new in renames:
        if old in gold_clocks:
            gold_clocks[new] = gold_clocks.pop(old)
    present = sorted(name for name in gold_ports if name.endswith(".q"))
    unclocked = [name for name in present if name not in gold_clocks or name not in gate_clocks]
    moved = [f"{name} ({gold_clocks[name]} / {gate_clocks[name]})" for name in present
             if name not in unclocked and gold_clocks[name] != gate_clocks[name]]
    if unclocked or moved:
        return {"result": "unmatched", "registers": registers, "seconds": round(seconds, 1),
                "reason": f"{len(unclocked)} register bits without a clock in the cut (e.g. {unclocked[:3]}), "
                          f"{len(moved)} on another clock in release 1.2 (e.g. {moved[:3]})"}

    script = [f"read_rtlil {out}/cut.il", "cd gold"]
    script += [f"rename {escape(old)}{escape(new)}" for old, new in renames]
    script += ["cd", "miter -equiv -flatten -ignore_gold_x gold gate miter"]
    top = "miter"
    if "assume" in UNITS[unit]:
        module, names = UNITS[unit]["assume"]
        top = "constrained"
        inputs = [(width, name) for name, (direction, width) in gold_ports.items() if direction == "input"]
        lines = [f"module {top} ("]
        lines += [f"  input logic [{width - 1}:0] {escape('in_' + name)}," for width, name in inputs]
        lines += ["  output logic trigger", ");", "", "  logic differs;", "  logic holds;", "", "  miter u_miter ("]
        lines += [",\n".join([f"    .{escape('in_' + name)}({escape('in_' + name)})" for _, name in inputs]
                              + ["    .trigger(differs)"]), "  );", "", f"  {module} u_{module} ("]
        lines += [",\n".join([f"    .{name}({escape('in_' + name)})" for name in names] + ["    .holds(holds)"])]
        lines += ["  );", "", "  assign trigger = differs && holds;", "", "endmodule", ""]
        (out / "constrained.sv").write_text("\n".join(lines))
        script += [f"read_slang --top {module} {gate_package} {HERE}/{module}.sv",
                   f"read_verilog -sv {out}/constrained.sv"]
    script += [f"hierarchy -top {top}", "flatten", "setundef -zero", "techmap", "opt -fast", "aigmap",
               f"write_aiger -zinit {out}/match.aig"]
    result = {"registers": registers}
    result.update(combinational(script, out, "match", timeout, seconds,
                                "a present state and input give different next states or outputs", "-v"))
    return result


# ONE COMBINATIONAL OUTPUT
# The Yosys script writes NAME.aig with one output that is 1 where the two sides differ; iprove decides it.
def combinational(script, out, name, timeout, seconds, differs, flags=""):
    code, more = yosys("\n".join(script) + "\n", out / f"{name}.ys", out / f"{name}.log", timeout)
    seconds += more
    if code != 0:
        return {"result": "error", "reason": f"miter failed ({code}), see {name}.log", "seconds": round(seconds, 1)}
    command = f"read_aiger {out}/{name}.aig; print_stats; strash; iprove {flags}".rstrip()
    code, more = run(["yosys-abc", "-c", command], out / f"{name}_abc.log", timeout)
    seconds += more
    log = (out / f"{name}_abc.log").read_text()
    stats = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", log)
    result = {"seconds": round(seconds, 1)}
    if stats:
        result["inputs"], result["aig_outputs"], result["ands"] = int(stats[1]), int(stats[2]), int(stats[4])
    if code != 0 or not stats or stats[2] != "1" or stats[3] != "0":
        result.update(result="error", reason=f"the miter is not one combinational output ({code}), see {name}_abc.log")
    elif re.search(r"^UNSATISFIABLE", log, re.M):
        result["result"] = "proved"
    elif re.search(r"^SATISFIABLE", log, re.M):
        result.update(result="differs", reason=differs)
    else:
        result.update(result="undecided", reason=f"iprove gave no answer, see {name}_abc.log")
    return result


# SEQUENTIAL MITER FROM RESET
# Both forms get the same inputs, their resets are held in the first cycle, and from the second cycle on every
# output must be equal. Registers without a reset start from any value, each form its own.
def sequential(unit, out, timeout, clocks):
    text = (out / "gold.il").read_text()
    gold_ports = ports(text, "gold")
    if set(gold_ports) != set(ports((out / "gate.il").read_text(), "gate")):
        return {"result": "unmatched", "reason": "the two forms have different ports"}
    present = [name for direction, _, name in gold_ports if direction == "input" and name in clocks]
    if len(present) != 1:
        return {"result": "not run", "reason": f"{len(present)} clocks ({', '.join(present)}), the model has one"}
    clock = present[0]

    lines = ["module miter ("]
    inputs = [(width, name) for direction, width, name in gold_ports if direction == "input"]
    outputs = [(width, name) for direction, width, name in gold_ports if direction == "output"]
    lines += [f"  input logic [{width - 1}:0] {escape(name)}," for width, name in inputs]
    lines += ["  output logic bad", ");", "", "  logic started = 1'b0;", "",
              f"  always_ff @(posedge {escape(clock)}) begin", "    started <= 1'b1;", "  end", ""]
    connections = {"gold": [], "gate": []}
    for width, name in inputs:
        wire = escape(name)
        if name in RESETS:
            wire = f"reset_{name}"
            level = RESETS[name]
            lines.append(f"  wire reset_{name} = started ? {escape(name)} : 1'b{level};")
        for side in connections:
            connections[side].append(f"    .{escape(name)}({wire})")
    for width, name in outputs:
        for side in connections:
            lines.append(f"  wire [{width - 1}:0] {side}_{len(connections[side])};")
            connections[side].append(f"    .{escape(name)}({side}_{len(connections[side])})")
    compare = " || ".join(f"(gold_{index} != gate_{index})" for index in range(len(inputs), len(inputs) + len(outputs)))
    for side in connections:
        lines += ["", f"  {side} u_{side} (", ",\n".join(connections[side]), "  );"]
    lines += ["", f"  assign bad = started && ({compare});", "", "endmodule", ""]
    (out / "miter.sv").write_text("\n".join(lines))

    script = [f"read_rtlil {out}/gold.il", f"read_rtlil {out}/gate.il", f"read_verilog -sv {out}/miter.sv",
              "hierarchy -top miter", "proc", "flatten", "setundef -init -zero", "async2sync", "setundef -zero", "techmap",
              "opt -fast", "dffunmap", "setundef -zero", "aigmap", f"write_aiger -zinit {out}/sequential.aig"]
    code, seconds = yosys("\n".join(script) + "\n", out / "sequential.ys", out / "sequential.log", timeout)
    if code != 0:
        return {"result": "error", "reason": f"sequential miter failed ({code}), see sequential.log"}

    code, more = run(["yosys-abc", "-c", f"read_aiger {out}/sequential.aig; print_stats; strash; pdr -T {timeout}"],
                     out / "pdr.log", timeout + 60)
    seconds += more
    log = (out / "pdr.log").read_text()
    stats = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", log)
    result = {"seconds": round(seconds, 1), "engine": "abc pdr"}
    if stats:
        result["latches"], result["ands"] = int(stats[3]), int(stats[4])
    if code != 0 or not stats or stats[2] != "1":
        result.update(result="error", reason=f"pdr did not run on one output ({code}), see pdr.log")
    elif re.search(r"Property proved", log):
        result["result"] = "proved"
    elif re.search(r"was asserted in frame (\d+)", log):
        frame = re.search(r"was asserted in frame (\d+)", log)[1]
        result.update(result="differs", reason=f"outputs differ in frame {frame}")
    else:
        result.update(result="undecided", reason="pdr gave no answer in the time limit")
        code, more = run(["yosys-abc", "-c", f"read_aiger {out}/sequential.aig; strash; bmc3 -T {timeout // 2}"],
                         out / "bmc.log", timeout)
        result["seconds"] = round(result["seconds"] + more, 1)
        frames = re.findall(r"No output asserted in (\d+) frames", (out / "bmc.log").read_text())
        result["bmc_frames"] = int(frames[-1]) if frames else 0
        result["reason"] += f", bmc3 clean to depth {result['bmc_frames']}"
    return result


# INPUT CONSTRAINT
# The module that drives the constrained inputs, with its registers cut, must keep the constraint for any state.
def constraint(unit, source, out, timeout, driver):
    module, names = UNITS[unit]["assume"]
    files = " ".join(rtl_files(source))
    package = " ".join(name for name in rtl_files(source) if name.endswith("_pkg.sv"))
    script = [f"plugin -i {PLUGIN}",
              f"read_slang --top {driver} {files} {HERE}/macros.sv {HERE}/cells.sv {HERE}/clk_gate.sv",
              f"hierarchy -top {driver}", "proc", "flatten", "memory -nomap", "memory_map", "opt_clean",
              "sync_reset", "cut_registers", f"write_rtlil {out}/driver.il"]
    code, seconds = yosys("\n".join(script) + "\n", out / "driver.ys", out / "driver.log", timeout)
    if code != 0:
        return {"result": "error", "reason": f"driver cut failed ({code}), see driver.log"}
    driver_ports = ports((out / "driver.il").read_text(), driver)
    lines = ["module driver_check ("]
    lines += [f"  input logic [{width - 1}:0] {escape(name)}," for direction, width, name in driver_ports
              if direction == "input"]
    lines += ["  output logic trigger", ");", ""]
    lines += [f"  logic [{width - 1}:0] out_{index};" for index, (direction, width, name) in enumerate(driver_ports)
              if direction == "output"]
    lines += ["  logic holds;", "", f"  {driver} u_{driver} ("]
    connections = []
    for index, (direction, width, name) in enumerate(driver_ports):
        connections.append(f"    .{escape(name)}({escape(name) if direction == 'input' else f'out_{index}'})")
    lines += [",\n".join(connections), "  );", "", f"  {module} u_{module} ("]
    wires = {}
    for index, (direction, width, name) in enumerate(driver_ports):
        wires[name] = escape(name) if direction == "input" else f"out_{index}"
    missing = [name for name in names if name not in wires]
    if missing:
        return {"result": "error", "reason": f"{driver} has no port {', '.join(missing)}"}
    lines += [",\n".join([f"    .{name}({wires[name]})" for name in names] + ["    .holds(holds)"])]
    lines += ["  );", "", "  assign trigger = !holds;", "", "endmodule", ""]
    (out / "driver_check.sv").write_text("\n".join(lines))
    script = [f"read_rtlil {out}/driver.il", f"read_slang --top {module} {package} {HERE}/{module}.sv",
              f"read_verilog -sv {out}/driver_check.sv", "hierarchy -top driver_check", "flatten",
              "setundef -zero", "techmap", "opt -fast", "aigmap", f"write_aiger -zinit {out}/driver_check.aig"]
    result = {"driver": driver}
    result.update(combinational(script, out, "driver_check", timeout, seconds, f"{driver} can break {module}"))
    return result


# WIRING OF THE CONSTRAINT
# The driver's proof covers the unit only where the parent connects the constrained ports of both to the same nets.
def wiring(unit, source, out, timeout):
    parent, unit_cell, driver_cell = UNITS[unit]["parent"]
    names = UNITS[unit]["assume"][1]
    boxes = " ".join(f"--blackboxed-module {module}" for module in (unit, UNITS[unit]["driver"]))
    script = [f"read_slang --top {parent} {boxes} {' '.join(rtl_files(source))} {HERE}/macros.sv {HERE}/cells.sv "
              f"{HERE}/clk_gate.sv", f"hierarchy -top {parent}", f"select -module {parent}",
              f"write_json -selected {out}/parent.json"]
    code, seconds = yosys("\n".join(script) + "\n", out / "parent.ys", out / "parent.log", timeout)
    if code != 0:
        return {"result": "error", "reason": f"{parent} elaboration failed ({code}), see parent.log"}
    modules = json.loads((out / "parent.json").read_text())["modules"]
    cells = modules.get(parent, {}).get("cells", {})
    result = {"parent": parent, "seconds": round(seconds, 1)}
    if unit_cell not in cells or driver_cell not in cells:
        return {**result, "result": "error", "reason": f"{parent} has no cell {unit_cell} or {driver_cell}"}
    apart = []
    for name in names:
        unit_bits = cells[unit_cell]["connections"].get(name)
        driver_bits = cells[driver_cell]["connections"].get(name)
        if unit_bits is None or driver_bits is None or unit_bits != driver_bits:
            apart.append(name)
    if apart:
        return {**result, "result": "not proved",
                "reason": f"{parent} connects {', '.join(apart)} of {unit_cell} and {driver_cell} to other nets"}
    return {**result, "result": "proved"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", required=True, choices=sorted(UNITS))
    parser.add_argument("--gold", required=True, type=Path, help="release 1.1 source copy")
    parser.add_argument("--gate", required=True, type=Path, help="release 1.2 source copy")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--plugin", required=True, type=Path, help="the built proof_passes.cc")
    parser.add_argument("--test-enable", default="0", choices=["0", "1"])
    parser.add_argument("--clocks", default="clk,clk_io,clk_bank,ring_clk,tck")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    global PLUGIN
    PLUGIN = args.plugin.resolve()

    args.out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    code, seconds = build(args.unit, args.gold, args.gate, args.test_enable, args.out, args.timeout)
    if code != 0:
        result = {"result": "error", "reason": f"elaboration failed ({code}), see build.log"}
    else:
        package = " ".join(name for name in rtl_files(args.gate) if name.endswith("_pkg.sv"))
        result = {"method": "matched registers", **match(args.unit, args.out, args.timeout, package)}
        if "assume" in UNITS[args.unit]:
            result["method"] += f" with the input constraint {UNITS[args.unit]['assume'][0]}"
            if result["result"] == "proved":
                check = constraint(args.unit, args.gate, args.out, args.timeout, UNITS[args.unit]["driver"])
                result["constraint"] = check
                if check["result"] != "proved":
                    result.update(result=check["result"], reason=f"input constraint: {check.get('reason', '')}")
            if result["result"] == "proved":
                check = wiring(args.unit, args.gate, args.out, args.timeout)
                result["wiring"] = check
                if check["result"] != "proved":
                    result.update(result=check["result"], reason=f"wiring: {check.get('reason', '')}")
        if result["result"] in ("differs", "unmatched"):
            first = dict(result)
            result = {"method": "sequential from reset", **sequential(args.unit, args.out, args.timeout,
                                                                        args.clocks.split(","))}
            result["matched"] = f"{first['result']}: {first.get('reason', '')}"
    result.update(unit=args.unit, test_enable=int(args.test_enable), build_seconds=round(seconds, 1),
                  total_seconds=round(time.time() - start, 1))
    (args.out / "result.json").write_text(json.dumps(result, indent=2) + "\n")
    detail = result.get("reason", "")
    print(f"{args.unit}: {result['result']} by {result.get('method', 'none')} in {result['total_seconds']} s"
          + (f" ({detail})" if detail else ""))
    return 0 if result["result"] == "proved" else 1


if __name__ == "__main__":
    sys.exit(main())

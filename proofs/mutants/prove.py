#!/usr/bin/env python3
import argparse
import csv
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent


def read_jobs(only):
    with open(HERE / "jobs.tsv") as table:
        jobs = list(csv.DictReader(table, delimiter="\t"))
    if only:
        names = {job["name"] for job in jobs}
        unknown = set(only) - names
        if unknown:
            sys.exit(f"prove: no job named {', '.join(sorted(unknown))}")
        jobs = [job for job in jobs if job["name"] in only]
    return jobs


def mutant_copy(job, source, folder):
    # The patched file keeps its name, and its module is renamed so that both copies can be read together.
    copy = folder / "mutant"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(source / "rtl", copy / "rtl")
    with open(HERE / job["patch"]) as patch:
        result = subprocess.run(["patch", "-d", str(copy), "-p1", "--no-backup-if-mismatch", "--quiet"],
                                stdin=patch, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{job['patch']} does not apply: {result.stdout}{result.stderr}")
    unit = job["unit"]
    path = copy / "rtl" / f"{unit}.sv"
    text, count = re.subn(rf"^module {unit}$", f"module {unit}_mutant", path.read_text(), flags=re.M)
    if count != 1:
        raise RuntimeError(f"module {unit} not found once in the patched {path.name}")
    path.write_text(text)
    return path


SBY_SCRIPT = """[options]
mode {mode}
depth {depth}

[engines]
smtbmc yices

[script]
read_slang -D SYNTHESIS {options} --top {top} {sources}
prep -top {top}
flatten
setundef -zero
opt_clean
"""

# The induction step. Each signal of the original is matched by name with the mutant's, the mutant reads the
# original's value at every matched point, and every pair is proved equal in the cycle after one in which all
# pairs were equal, under the invariants and input rules that the other steps prove.
EQUIV_SCRIPT = """read_slang -D SYNTHESIS -D ASSUME_INVARIANTS {options} --top {unit} --top {unit}_mutant {sources}
proc
flatten {unit}
setundef -zero
async2sync
opt_clean
equiv_make {blacklist} {unit} {unit}_mutant equiv
hierarchy -top equiv
equiv_simple
equiv_induct -seq 1 -set-assumes
tee -o equiv_status.txt equiv_status
"""


def sby(folder, name, mode, depth, top, options, sources, time_limit):
    # Out-of-range array reads are undefined. Both copies take them as zero, since otherwise the solver picks
    # the value of each copy on its own.
    (folder / f"{name}.sby").write_text(SBY_SCRIPT.format(mode=mode, depth=depth, top=top, options=options,
                                                         sources=" ".join(str(path) for path in sources)))
    log = folder / f"{name}.log"
    try:
        with open(log, "w") as output:
            subprocess.run(["sby", "-f", f"{name}.sby"], cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                           timeout=time_limit)
    except subprocess.TimeoutExpired:
        return "timeout", []
    text = log.read_text()
    status = re.search(r"DONE \((\w+), rc=\d+\)", text)
    return (status.group(1) if status else "ERROR"), re.findall(r"failed assertion (\S+)", text)


def run(job, files, build, time_limit):
    folder = build / job["name"]
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    start = time.monotonic()
    result = {"name": job["name"], "verdict": "error", "detail": "", "steps": {}}
    defines = job["defines"].split()
    unit = job["unit"]

    def done(verdict, detail=""):
        result.update(verdict=verdict, detail=detail, seconds=round(time.monotonic() - start))
        return result

    # RULE
    if job["checker"]:
        status, failed = sby(folder, "rule", "prove", job["depth"], unit, "",
                             files + [HERE / "cell_models.sv", HERE / job["checker"]], time_limit)
        result["steps"]["rule"] = status
        if status == "PASS":
            return done("proved")
        if status == "FAIL" and failed:
            return done("differs", "failed " + ", ".join(failed))
        return done("undecided", f"rule proof ended {status}")

    try:
        mutant = mutant_copy(job, files[0].parent.parent, folder)
    except RuntimeError as error:
        return done("error", str(error))

    # BASE CASE
    # Both copies from reset, every output and register pair compared, to the job's depth.
    parameters = " ".join(f"-G {name}=1" for name in defines)
    status, failed = sby(folder, "base", "bmc", job["depth"], f"{unit}_miter", parameters,
                         files + [mutant, HERE / f"{unit}_miter.sv"], time_limit)
    result["steps"]["base"] = status
    if status == "FAIL":
        trace = folder / "base" / "engine_0" / "trace.vcd"
        if outputs_differ(trace):
            return done("differs", f"outputs differ from reset, trace {trace}")
        return done("undecided", "registers or invariants differ in the base case, trace " + str(trace))
    if status != "PASS":
        return done("undecided" if status == "timeout" else "error", f"base case ended {status}")
    if job["expect"] == "differs":
        return done("undecided", f"no difference within {job['depth']} cycles")

    # INVARIANTS
    options = " ".join(f"-D {name}" for name in defines)
    if {"LOOKAHEAD_KIND", "MAP_INDEX"} & set(defines):
        status, failed = sby(folder, "invariants", "prove", 2, unit, options,
                             files + [HERE / "elem_invariants.sv"], time_limit)
        result["steps"]["invariants"] = status
        if status != "PASS":
            return done("undecided", f"invariant proof ended {status} " + ", ".join(failed))

    # INDUCTION STEP
    # A mutated signal that differs where it cannot reach an output or register is left unmatched.
    checker = HERE / ("elem_invariants.sv" if unit == "seq_elem" else "engine_commands.sv")
    blacklist = ""
    if job["unmatched"]:
        (folder / "unmatched.txt").write_text("\n".join(job["unmatched"].split()) + "\n")
        blacklist = "-blacklist unmatched.txt"
    script = EQUIV_SCRIPT.format(unit=unit, options=options, blacklist=blacklist,
                                 sources=" ".join(str(path) for path in files + [mutant, checker]))
    (folder / "equiv.ys").write_text(script)
    try:
        subprocess.run(["yosys", "-q", "-l", "equiv.log", "equiv.ys"], cwd=folder, capture_output=True,
                       timeout=time_limit)
    except subprocess.TimeoutExpired:
        return done("undecided", "induction step timed out")
    status_file = folder / "equiv_status.txt"
    text = status_file.read_text() if status_file.exists() else ""
    counts = re.search(r"Found (\d+) \$equiv cells.*?Of those cells (\d+) are proven and (\d+) are unproven", text, re.S)
    if not counts:
        return done("error", f"no equivalence status, see {folder / 'equiv.log'}")
    result["steps"]["induction"] = f"{counts.group(2)} of {counts.group(1)} points"
    if counts.group(3) != "0" or "Equivalence successfully proven" not in text:
        unproven = re.findall(r"Unproven \$equiv \S+ (.*)", text)
        return done("undecided", f"{counts.group(3)} points unproven, e.g. {unproven[:3]}")
    return done("proved", f"{counts.group(1)} points")


def outputs_differ(trace):
    # The miter's outputs_differ signal at the last time step of the counterexample.
    if not trace.exists():
        return False
    code = None
    value = None
    for line in trace.read_text().splitlines():
        fields = line.split()
        if line.startswith("$var") and fields[4] == "outputs_differ" and code is None:
            code = fields[3]
        elif code and line[1:] == code and line[:1] in "01":
            value = line[:1]
        elif code and len(fields) == 2 and fields[1] == code and fields[0][:1] == "b":
            value = fields[0][-1]
    return value == "1"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, type=Path, help="release copy with rtl/")
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--time-limit", type=int, default=3600)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    # The copy keeps the order of the design file, packages first.
    design = json.loads((HERE.parent.parent / "design.json").read_text())
    files = [args.source.resolve() / name for name in design["files"]]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        sys.exit(f"prove: missing RTL files {' '.join(missing)}")

    jobs = read_jobs(args.only)
    args.build.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(job, files, args.build.resolve(), args.time_limit), jobs))

    # RESULTS
    verdicts = {result["name"]: result["verdict"] for result in results}
    status = 0
    for job, result in zip(jobs, results):
        rules = job["rules"].split()
        verdict = result["verdict"]
        shown = verdict
        if verdict == "proved" and rules:
            if all(verdicts.get(rule) == "proved" for rule in rules):
                shown = f"proved, input rules {', '.join(rules)} proved"
            else:
                shown = f"proved under assumption {', '.join(rules)}"
                verdict = "proved under assumption"
        steps = ", ".join(f"{step} {value}" for step, value in result["steps"].items())
        line = f"{result['name']}: {shown} ({job['unit']}; {steps}; {result['seconds']} s)"
        if result["detail"]:
            line += f": {result['detail']}"
        print(line)
        if verdict != job["expect"]:
            print(f"{result['name']}: expected {job['expect']}")
            status = 1
    (args.build / "results.json").write_text(json.dumps(results, indent=2) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())

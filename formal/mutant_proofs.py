import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

formal = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(formal)

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=600)
parser.add_argument("--only", nargs="*", type=int)
options = parser.parse_args()

design = json.load(open(os.path.join(root, "designs", "srf_part.json")))
mutants = tomllib.load(open(os.path.join(formal, "mutants.toml"), "rb"))["mutant"]
if options.only:
    mutants = [mutant for mutant in mutants if mutant["number"] in options.only]


def mutate(mutant, folder):
    lines = open(os.path.join(root, mutant["file"])).read().split("\n")
    index = mutant["line"] - 1
    if lines[index].count(mutant["old"]) != 1:
        raise RuntimeError(f"line {mutant['line']} of {mutant['file']} does not hold '{mutant['old']}' once")
    lines[index] = lines[index].replace(mutant["old"], mutant["new"])
    text = "\n".join(lines)
    modules = re.findall(r"^module\s+(\w+)", text, flags=re.M)
    if len(modules) != 1:
        raise RuntimeError(f"{mutant['file']} holds {len(modules)} modules")
    text = re.sub(r"^module\s+" + modules[0] + r"\b", "module " + modules[0] + "_mutant", text, flags=re.M)
    path = os.path.join(folder, os.path.basename(mutant["file"]))
    open(path, "w").write(text)
    return modules[0], path


def check(folder, job):
    model = "miter.il" if job == "proof" else job + ".il"
    with open(os.path.join(folder, job + ".sby"), "w") as setup:
        setup.write("[options]\nmode prove\ndepth %d\ntimeout %d\n\n" % (20 if job == "invariant" else 2, options.timeout))
        setup.write("[engines]\nsmtbmc yices\nabc pdr\n\n")
        setup.write(f"[script]\nread_rtlil {model}\nprep -top miter\n\n")
        setup.write(f"[files]\n{model}\n")
    try:
        subprocess.run(["sby", "-f", job + ".sby"], cwd=folder, stdout=open(os.path.join(folder, job + ".log"), "w"),
                       stderr=subprocess.STDOUT, timeout=options.timeout + 120)
    except subprocess.TimeoutExpired:
        return "TIMEOUT"
    status_file = os.path.join(folder, job, "status")
    return open(status_file).read().split()[0] if os.path.exists(status_file) else "ERROR"


def prove(mutant):
    folder = os.path.abspath(os.path.join(options.out, str(mutant["number"])))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    start = time.time()
    module, mutated = mutate(mutant, folder)
    setup = {
        "top": design["top"],
        "files": [os.path.join(root, path) for path in design["files"]],
        "include": [os.path.join(root, "rtl")],
        "module": module,
        "mutated": mutated,
        "instance": mutant["instance"],
        "memory": mutant.get("memory"),
        "cut": mutant.get("cut", []),
        "held": {"scan_en": 0, "test_mode": 0},
        "clock": design["clocks"][0]["port"],
        "reset": design["reset"]["port"],
        "output": os.path.join(folder, "miter.il"),
    }
    json.dump(setup, open(os.path.join(folder, "setup.json"), "w"), indent=2)

    build = subprocess.run(["yosys", "-q", "-l", "miter.log", "-y", os.path.join(formal, "miter.py")],
                           cwd=folder, env=dict(os.environ, MITER_SETUP=os.path.join(folder, "setup.json")),
                           stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if build.returncode == 0:
        build = subprocess.run(["yosys", "-q", "-l", "unmap.log", "-p", "read_rtlil miter.il; dffunmap; write_rtlil miter.il"],
                               cwd=folder, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if build.returncode == 0:
        build = subprocess.run(["yosys", "-q", "-l", "start.log", "-y", os.path.join(formal, "start_state.py")],
                               cwd=folder, env=dict(os.environ, MITER_RTLIL=os.path.join(folder, "miter.il"),
                                                    MITER_INVARIANT=mutant.get("invariant", ""),
                                                    MITER_CHECKS=mutant.get("checks", ""),
                                                    MITER_DIFFERING=",".join(mutant.get("differing", []))),
                               stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if build.returncode != 0:
        return mutant, "error", "the miter was not built", time.time() - start

    if "invariant" in mutant:
        status = check(folder, "invariant")
        if status != "PASS":
            return mutant, "undecided", f"invariant {mutant['invariant']}: {status.lower()}", time.time() - start
    job = "proof"
    status = check(folder, job)
    if status == "FAIL" and "failed assertion miter.outputs_match" not in open(os.path.join(folder, "proof.log")).read():
        job = "outputs"
        status = check(folder, job)
    result = {"PASS": "equivalent", "FAIL": "differs"}.get(status, "undecided")
    note = status.lower()
    if result == "differs":
        traces = re.findall(r"summary: counterexample trace: (\S+)", open(os.path.join(folder, job + ".log")).read())
        note = "counterexample " + (os.path.join(str(mutant["number"]), traces[0]) if traces else "without a trace")
    return mutant, result, note, time.time() - start


os.makedirs(options.out, exist_ok=True)
failures = 0
# each proof runs two engines side by side
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.threads // 2)) as pool:
    for mutant, result, note, seconds in pool.map(prove, mutants):
        passed = result == mutant["expect"]
        failures += not passed
        print(f"mutant {mutant['number']:>3}  {mutant['file']}:{mutant['line']}  {result} ({note}, {seconds:.0f} s)"
              f"  expected {mutant['expect']}  {'ok' if passed else 'FAIL'}", flush=True)
sys.exit(1 if failures else 0)

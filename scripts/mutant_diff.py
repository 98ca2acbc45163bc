#!/usr/bin/env python3
"""Differential simulation of mutants against the unchanged RTL.

Each variant (the unchanged RTL, then each mutant of the list) runs every bench run in the
simulator. The simulator's command is a template in which {files} stands for the variant's file
list and {cache} for its build folder; plusargs follow it.
A bound logger writes every change of each slice's outputs with its edge count. A mutant's logs
are compared with the unchanged RTL's, run by run and slice by slice, and the first differing
edge is reported. Each mutant in the list states what is expected of it ('same' or 'differs');
the check fails where a mutant gives another result, where a change does not apply exactly once,
where the unchanged RTL fails a run, or where a log is missing.

Usage: mutant_diff.py --files LIST --logger SV --mutants JSON --runs "RUN ..." --out DIR
       --sim "COMMAND ..." [--jobs N] [--only NAME,...]
"""

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def apply_changes(files, changes, src_dir):
    """Copy each changed file into src_dir with its text replaced, and return the new list."""
    copies = {}
    for change in changes:
        path = change["file"]
        if path not in files:
            return None, f"{path} is not in the bench's file list"
        text = copies.get(path)
        if text is None:
            with open(path, encoding="utf-8") as handle:
                text = handle.read()
        count = text.count(change["find"])
        if count != 1:
            return None, f"{path}: the text to change occurs {count} times, not once: {change['find']!r}"
        copies[path] = text.replace(change["find"], change["replace"])
    new_files = []
    for path in files:
        if path in copies:
            copy = os.path.join(src_dir, os.path.basename(path))
            with open(copy, "w", encoding="utf-8") as handle:
                handle.write(copies[path])
            new_files.append(copy)
        else:
            new_files.append(path)
    return new_files, None


def run_bench(sim, run, log_dir):
    test, _, seed = run.partition(":")
    args = sim + [f"+test={test}", "+period_ns=1.111",
                  f"+port_log={os.path.join(log_dir, run.replace(':', '_'))}"]
    if seed:
        args.append(f"+seed={seed}")
    log = os.path.join(log_dir, run.replace(":", "_") + ".log")
    with open(log, "w", encoding="utf-8") as handle:
        code = subprocess.run(args, stdout=handle, stderr=subprocess.STDOUT, check=False).returncode
    with open(log, encoding="utf-8", errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("- ")]
    passed = code == 0 and lines and lines[-1] == "BENCH PASS" and not any(
        "BENCH FAIL" in line for line in lines)
    return run, (passed, next((line for line in lines if "BENCH FAIL" in line), ""))


def read_log(path):
    with open(path, encoding="utf-8") as handle:
        return handle.read().splitlines()


def compare(base_dir, variant_dir, runs, slices):
    """Return None when every log is equal, or the first difference as text."""
    firsts = []
    for run in runs:
        stem = run.replace(":", "_")
        for inst in slices:
            name = f"{stem}.{inst}.txt"
            base = read_log(os.path.join(base_dir, name))
            other_path = os.path.join(variant_dir, name)
            if not os.path.exists(other_path):
                return f"missing log {other_path}"
            other = read_log(other_path)
            for index in range(max(len(base), len(other))):
                a = base[index] if index < len(base) else "end"
                b = other[index] if index < len(other) else "end"
                if a != b:
                    edge_a = a.split()[0]
                    edge_b = b.split()[0]
                    edge = min(int(e) for e in (edge_a, edge_b) if e.isdigit()) if any(
                        e.isdigit() for e in (edge_a, edge_b)) else 0
                    firsts.append((run, inst, edge, a, b))
                    break
    if not firsts:
        return None
    run, inst, edge, a, b = min(firsts, key=lambda item: item[2])
    return (f"{len(firsts)} logs differ; first in run {run}, {inst} at edge {edge}: "
            f"unchanged '{a}', mutant '{b}'")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", required=True)
    parser.add_argument("--logger", required=True)
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", default="")
    args = parser.parse_args()

    with open(args.files, encoding="utf-8") as handle:
        files = [line.strip() for line in handle if line.strip()]
    for path in files + [args.logger]:
        if not os.path.exists(path):
            fail(f"missing file {path}")
    if "{files}" not in args.sim or "{cache}" not in args.sim:
        fail("the simulator's command must hold {files} and {cache}")
    with open(args.mutants, encoding="utf-8") as handle:
        mutants = json.load(handle)["mutants"]
    if args.only:
        wanted = set(args.only.split(","))
        mutants = [m for m in mutants if m["name"] in wanted]
        if len(mutants) != len(wanted):
            fail(f"--only names a mutant that the list does not hold: {args.only}")
    runs = args.runs.split()
    os.makedirs(args.out, exist_ok=True)

    variants = [{"name": "unchanged", "changes": [], "expect": None}] + mutants
    results = []
    status = 0
    base_logs = None
    slices = None
    for variant in variants:
        name = variant["name"]
        vdir = os.path.join(args.out, name)
        shutil.rmtree(vdir, ignore_errors=True)
        src = os.path.join(vdir, "src")
        logs = os.path.join(vdir, "logs")
        os.makedirs(src)
        os.makedirs(logs)
        vfiles, problem = apply_changes(files, variant["changes"], src)
        if problem:
            print(f"FAIL {name}: {problem}")
            status = 1
            continue
        vfiles.insert(len(vfiles) - 1, args.logger)
        file_list = os.path.join(vdir, "files.f")
        with open(file_list, "w", encoding="utf-8") as handle:
            handle.write("\n".join(vfiles) + "\n")
        sim = [word.replace("{files}", file_list).replace("{cache}", os.path.join(vdir, "cache"))
               for word in shlex.split(args.sim)]
        # The first run fills the simulator's cache, and the others then share it.
        verdicts = dict([run_bench(sim, runs[0], logs)])
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            verdicts.update(pool.map(lambda run: run_bench(sim, run, logs), runs[1:]))
        failed_runs = [run for run in runs if not verdicts[run][0]]
        first_fail = next((verdicts[run][1] for run in failed_runs if verdicts[run][1]), "")
        if base_logs is None:
            if failed_runs:
                fail(f"the unchanged RTL fails bench runs {' '.join(failed_runs)}")
            stems = {run.replace(":", "_") for run in runs}
            slices = sorted({f.split(".", 1)[1][:-4] for f in os.listdir(logs)
                             if f.endswith(".txt") and f.split(".", 1)[0] in stems})
            if not slices:
                fail("the unchanged RTL wrote no port log")
            for run in runs:
                for inst in slices:
                    path = os.path.join(logs, f"{run.replace(':', '_')}.{inst}.txt")
                    if not os.path.exists(path) or os.path.getsize(path) == 0:
                        fail(f"empty or missing port log {path}")
            base_logs = logs
            edges = 0
            for run in runs:
                lines = read_log(os.path.join(logs, f"{run.replace(':', '_')}.{slices[0]}.txt"))
                edges += int(lines[-1].split()[0])
            print(f"unchanged: {len(runs)} runs pass, {len(slices)} slice port logs each, "
                  f"about {edges} edges in all")
            continue
        difference = compare(base_logs, logs, runs, slices)
        result = "same" if difference is None else "differs"
        bench = ("bench passes" if not failed_runs
                 else f"bench fails {' '.join(failed_runs)} (first: {first_fail or 'no BENCH FAIL line'})")
        ok = result == variant["expect"]
        status |= 0 if ok else 1
        text = difference if difference else f"every slice output equal at every edge of {len(runs)} runs"
        print(f"{'PASS' if ok else 'FAIL'} {name} ({variant['source']}): {result}, expected "
              f"{variant['expect']}; {bench}; {text}")
        results.append({"name": name, "result": result, "expect": variant["expect"],
                        "failed_runs": failed_runs, "difference": difference})
    with open(os.path.join(args.out, "results.json"), "w", encoding="utf-8") as handle:
        json.dump(results, handle, indent=2)
    sys.exit(status)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# eco_faults.py
# Seeded faults against the testbench
# ============================================================================

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SOURCES = ROOT
COPIED = ["rtl", "tb", "tests", "tools"]
VERDICT_FAIL = re.compile(r"BENCH FAIL|%Error|Error:|Assertion failed")
BENCH_BINARY = "build/bench/verilator/Vbecrux_psc_tb"


# A fault patch starts with comment lines ahead of its diff:
#   # Deliberate test fault, not a fix: <what it breaks>
#   # expect: <regular expression for a BENCH FAIL line>
#   # test: <bench test, optional>
def read_header(patch):
    info = {"what": "", "expect": None, "test": None}
    for line in patch.read_text().splitlines():
        if not line.startswith("#"):
            break
        text = line.lstrip("#").strip()
        lower = text.lower()
        if lower.startswith("deliberate test fault"):
            info["what"] = text.split(":", 1)[1].strip() if ":" in text else text
        elif lower.startswith("expect:"):
            info["expect"] = text.split(":", 1)[1].strip()
        elif lower.startswith("test:"):
            info["test"] = text.split(":", 1)[1].strip()
    return info


def bench_verdict(log_text, status):
    """Verdict rule of tools/bench.mk"""
    if status != 0:
        return "FAIL"
    if VERDICT_FAIL.search(log_text):
        return "FAIL"
    lines = [line for line in log_text.splitlines() if line.strip() and not line.startswith("- ")]
    return "PASS" if lines and lines[-1] == "BENCH PASS" else "FAIL"


def run_case(name, patch, test, threads, period, keep, scratch_root):
    """One scratch copy, patched unless patch is None"""
    start = time.time()
    folder = pathlib.Path(tempfile.mkdtemp(prefix=f"eco_fault_{name}_", dir=scratch_root))
    result = {"name": name, "test": test, "folder": str(folder), "applied": False, "built": False,
              "verdict": "-", "matched": False, "fail_lines": [], "note": ""}
    try:
        for item in COPIED:
            source = SOURCES / item
            if source.is_dir():
                shutil.copytree(source, folder / item, ignore=shutil.ignore_patterns("__pycache__", ".pytest_cache"))
        if patch is not None:
            dry = subprocess.run(["patch", "-p1", "--dry-run", "--batch", "-i", str(patch)], cwd=folder,
                                 capture_output=True, text=True)
            if dry.returncode != 0:
                result["note"] = "patch does not apply: " + (dry.stdout + dry.stderr).strip().splitlines()[-1]
                return result
            applied = subprocess.run(["patch", "-p1", "--batch", "-i", str(patch)], cwd=folder,
                                     capture_output=True, text=True)
            if applied.returncode != 0:
                result["note"] = "patch failed"
                return result
            touched = re.findall(r"^patching file (\S+)", applied.stdout, re.M)
            if any(not path.startswith("rtl/") for path in touched):
                result["note"] = "patch touches files outside rtl/: " + " ".join(touched)
                return result
        result["applied"] = True

        build = subprocess.run(["make", "-f", "tools/bench.mk", BENCH_BINARY, f"BENCH_THREADS={threads}"],
                               cwd=folder, capture_output=True, text=True)
        if build.returncode != 0 or not (folder / BENCH_BINARY).exists():
            result["note"] = "build failed, see build/bench/verilator_build.log"
            keep = True
            return result
        result["built"] = True

        log = folder / f"build/bench/verilator_{test}.log"
        with open(log, "w") as handle:
            status = subprocess.run([str(folder / BENCH_BINARY), f"+test={test}", f"+period_ns={period}"],
                                    cwd=folder, stdout=handle, stderr=subprocess.STDOUT).returncode
        text = log.read_text(errors="replace")
        result["verdict"] = bench_verdict(text, status)
        result["fail_lines"] = [line for line in text.splitlines() if line.startswith("BENCH FAIL")]
        return result
    finally:
        result["seconds"] = time.time() - start
        if not keep and result.get("built"):
            shutil.rmtree(folder, ignore_errors=True)
            result["folder"] = "(removed)"


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Builds the bench on a patched copy for each fault and requires the expected failure")
    parser.add_argument("--faults", default="eco/faults/credit_wait", help="folder of fault patches")
    parser.add_argument("patches", nargs="*", help="patch files to run instead of the folder")
    parser.add_argument("--test", default="credit_wait", help="bench test for patches that name none")
    parser.add_argument("--jobs", type=int, default=4, help="builds at a time (threads shared out of 4)")
    parser.add_argument("--period", default="0.909")
    parser.add_argument("--keep", action="store_true", help="keep the scratch folders")
    parser.add_argument("--scratch", default=None, help="parent of the scratch folders")
    parser.add_argument("--sources", default=None,
                        help="the patched copy whose rtl, tb, tests and tools are faulted (default: this project)")
    args = parser.parse_args(argv)

    global SOURCES
    if args.sources:
        SOURCES = pathlib.Path(args.sources).resolve()
    if not (SOURCES / "rtl").is_dir() or not (SOURCES / "tb").is_dir():
        print(f"no rtl and tb in {SOURCES}")
        return 2
    if args.patches:
        patches = [pathlib.Path(p).resolve() for p in args.patches]
    else:
        patches = sorted(pathlib.Path(args.faults).resolve().glob("*.patch"))
    if args.scratch:
        args.scratch = str(pathlib.Path(args.scratch).resolve())
        os.makedirs(args.scratch, exist_ok=True)
    os.chdir(SOURCES)
    if not patches:
        print(f"no patches in {args.faults}")
        return 2
    headers = {patch: read_header(patch) for patch in patches}
    threads = max(1, 4 // max(1, args.jobs))
    scratch_root = args.scratch or tempfile.gettempdir()

    cases = [("clean", None, args.test)]
    for patch in patches:
        cases.append((patch.stem, patch, headers[patch]["test"] or args.test))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(run_case, name, patch, test, threads, args.period, args.keep, scratch_root): name
                   for name, patch, test in cases}
        for future in concurrent.futures.as_completed(futures):
            outcome = future.result()
            results[outcome["name"]] = outcome
            print(f"  done {outcome['name']:<32} {outcome['verdict']:<5} {outcome['seconds']:6.0f} s", flush=True)

    bad = 0
    print()
    print(f"{'case':<32} {'test':<12} {'run':<5} {'result':<11} expected / first failure")
    print("-" * 110)
    clean = results["clean"]
    clean_ok = clean["verdict"] == "PASS"
    if not clean_ok:
        bad += 1
    print(f"{'clean (no patch)':<32} {clean['test']:<12} {clean['verdict']:<5} {'PASS' if clean_ok else 'CLEAN FAIL':<11} "
          f"{clean['note'] or (clean['fail_lines'][0] if clean['fail_lines'] else 'BENCH PASS')}")
    for patch in patches:
        outcome = results[patch.stem]
        expect = headers[patch]["expect"]
        if not outcome["applied"] or not outcome["built"]:
            status = "ERROR"
            detail = outcome["note"]
        elif expect is None:
            status = "NO EXPECT"
            detail = "patch names no expected message"
        else:
            pattern = re.compile(expect)
            matched = [line for line in outcome["fail_lines"] if pattern.search(line)]
            if outcome["verdict"] == "FAIL" and matched:
                status = "caught"
                detail = matched[0].split(": ", 1)[-1]
            else:
                status = "NOT CAUGHT"
                first = outcome["fail_lines"][0].split(": ", 1)[-1] if outcome["fail_lines"] else "run passed"
                detail = f"expected /{expect}/; got: {first}"
        if status != "caught":
            bad += 1
        print(f"{patch.stem:<32} {outcome['test']:<12} {outcome['verdict']:<5} {status:<11} {detail[:140]}")
        if status != "caught" and outcome["folder"] != "(removed)":
            print(f"{'':<32} scratch kept: {outcome['folder']}")
    print("-" * 110)
    caught = sum(1 for patch in patches if results[patch.stem]["verdict"] == "FAIL" and headers[patch]["expect"]
                 and any(re.search(headers[patch]["expect"], l) for l in results[patch.stem]["fail_lines"]))
    print(f"{caught} of {len(patches)} faults caught; clean run {'passes' if clean_ok else 'FAILS'}")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())

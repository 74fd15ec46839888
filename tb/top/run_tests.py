#!/usr/bin/env python3
"""Run scene files against a verilated top in parallel and count the results."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import threading
import sys
import time


def scene_fields(path, known):
    name, unnamed = path.stem, False
    if path.suffix != ".txt":
        for line in path.read_text().splitlines():
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "name" and len(words) > 1:
                name = words[1]
            if words[0] == "expect" and len(words) > 1:
                unnamed = words[1] == "fail"
    return name, known.get(name), unnamed


class Miss:
    def __init__(self, name, reason):
        self.name, self.reason, self.lines, self.verdict = name, reason, [], None


def known_misses(path):
    known = {}
    if path is None:
        return known
    miss = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip() or line.startswith("#"):
            continue
        if not line[0].isspace():
            words = line.split(None, 1)
            if len(words) < 2:
                raise ValueError(f"{where}: a known miss needs its reason")
            if words[0] in known:
                raise ValueError(f"{where}: {words[0]} is listed twice")
            miss = known[words[0]] = Miss(words[0], words[1])
        elif miss is None:
            raise ValueError(f"{where}: an output line before the first test")
        elif line.strip().startswith(miss.name + ": FAIL, "):
            if miss.verdict:
                raise ValueError(f"{where}: a second verdict for {miss.name}")
            miss.verdict = line.strip()
        else:
            miss.lines.append(line.strip())
    for miss in known.values():
        if not miss.verdict:
            raise ValueError(f"{path}: no verdict line for {miss.name}")
    return known


def differs(miss, code, text):
    if code != 1:
        return f"exit code {code}, where the listed failure exits with 1"
    verdicts = [l for l in text if l.startswith(miss.name + ": ")]
    if not verdicts:
        return "it prints no verdict"
    if re.sub(r", \d+ s$", "", verdicts[-1].strip()) != miss.verdict:
        return "its verdict differs from the listed one"
    lines = {l.strip() for l in text}
    for line in miss.lines:
        if line not in lines:
            return f"no line: {line}"
    return None


STOP = threading.Event()
RUNNING = set()
RUNNING_LOCK = threading.Lock()


def run_one(binary, scene, logs, coverage, timeout, seed, known):
    name, miss, unnamed = scene_fields(scene, known)
    if unnamed and not miss:
        return name, None, "fail", "'expect fail' names no failure and waives nothing", "", 0.0
    if STOP.is_set():
        return name, miss, "skipped", "not run after a failure", "", 0.0
    command = [str(binary), str(scene), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    if coverage:
        command.append(f"+coverage={coverage / (name + '.dat')}")
    log = logs / f"{name}.log"
    started = time.monotonic()
    try:
        with log.open("w") as out:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT)
            with RUNNING_LOCK:
                RUNNING.add(process)
            try:
                code = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
                raise
            finally:
                with RUNNING_LOCK:
                    RUNNING.discard(process)
        status = "pass" if code == 0 else "fail"
        detail = f"exit code {code}"
        if STOP.is_set() and code != 0:
            status, detail = "skipped", "stopped after a failure"
    except subprocess.TimeoutExpired:
        code, status, detail = None, "fail", f"timed out after {timeout} s"
    except OSError as error:
        code, status, detail = None, "fail", f"could not run: {error}"
    summary, text = "", []
    if log.exists():
        text = [l for l in log.read_text(errors="replace").splitlines() if l.strip()]
        verdicts = [l for l in text if l.startswith(name + ":") or l.startswith("error:")]
        faults = [l for l in text if "%Fatal" in l or "%Error" in l]
        summary = (verdicts or faults or text or ["no output"])[-1 if verdicts else 0]

    # a listed test counts only when it fails exactly as listed
    if miss and status == "pass":
        status, detail = "fail", "listed as a known miss and passes, take it off the list"
    elif miss and status == "fail":
        different = detail if code is None else differs(miss, code, text)
        if different is None:
            status, detail = "miss", "fails as listed"
        else:
            detail = f"listed as a known miss, but {different}"
    return name, miss, status, detail, summary, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=15)
    parser.add_argument("--logs", required=True, type=pathlib.Path)
    parser.add_argument("--coverage", type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--known-misses", type=pathlib.Path)
    parser.add_argument("--stop-on-failure", action="store_true",
                        help="stop every test at the first failure that is not a known miss")
    parser.add_argument("scenes", nargs="*", type=pathlib.Path)
    args = parser.parse_args()

    if not args.scenes:
        print("run_tests: no scene files given")
        print("0 passed, 1 failed")
        return 1
    if not args.binary.exists():
        print(f"run_tests: {args.binary} does not exist")
        print(f"0 passed, {len(args.scenes)} failed")
        return 1
    try:
        known = known_misses(args.known_misses)
    except ValueError as error:
        print(f"run_tests: {error}")
        print(f"0 passed, {len(args.scenes)} failed")
        return 1
    # a listed test that is not in the run cannot fail as listed
    names = {scene_fields(scene, known)[0] for scene in args.scenes}
    absent = sorted(set(known) - names)
    if absent:
        print(f"run_tests: listed as known misses but not in the run: {', '.join(absent)}")
        print(f"0 passed, {len(args.scenes)} failed")
        return 1
    args.logs.mkdir(parents=True, exist_ok=True)
    if args.coverage:
        args.coverage.mkdir(parents=True, exist_ok=True)

    # longest first, so the slow cases do not trail at the end
    scenes = sorted(args.scenes, key=lambda p: -p.stat().st_size)
    passed = failed = skipped = 0
    misses = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, args.binary.resolve(), s, args.logs, args.coverage, args.timeout, args.seed,
                               known) for s in scenes]
        for future in concurrent.futures.as_completed(futures):
            name, miss, status, detail, summary, seconds = future.result()
            if status == "skipped":
                skipped += 1
                continue
            if status == "pass":
                passed += 1
                print(f"PASS {name} {seconds:.0f} s")
            elif status == "miss":
                misses.append(name)
                print(f"KNOWN MISS {name}: {miss.reason} [{detail}]")
            else:
                failed += 1
                print(f"FAIL {name}: {detail} {seconds:.0f} s")
                if args.stop_on_failure and not STOP.is_set():
                    STOP.set()
                    with RUNNING_LOCK:
                        for process in RUNNING:
                            process.terminate()
            if summary:
                print(f"  {summary}")
            sys.stdout.flush()

    if misses:
        print(f"{len(misses)} known misses: {', '.join(sorted(misses))}")
    if skipped:
        print(f"{skipped} not run or stopped after the first failure")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Sign-off of every level
import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b")
MAKE_LINE = re.compile(r"^g?make(\[\d+\])?: ")
VERDICT_EXIT = {"PASS": 0, "OPEN": 0, "PARTIAL": 0, "FAIL": 1, "ERROR": 2}


class Step:
    def __init__(self, name, kind, needs=(), after=(), level=None, passed=None, failed=None, count=1):
        self.name = name
        self.kind = kind
        self.passed = passed
        self.failed = failed
        self.count = count
        self.needs = list(needs)
        self.after = list(after)
        self.level = level
        self.status = "skipped"
        self.detail = ""
        self.seconds = None


# Steps in the order they run. A step "needs" another that must pass (or be open), and
# comes "after" one whose log it reads, whatever that one's verdict. An own check passes
# only with exit status 0 and its passed line in the log, count times (once a mode or
# level), and is open only when it stopped on its failed line.
def make_steps():
    return [
        Step("engine-gds", "build"),
        Step("engine-final-picture", "build", needs=["engine-gds"]),
        Step("engine-views", "build", needs=["engine-gds"]),
        Step("top-route", "build", needs=["engine-views"]),
        Step("top-gds", "build", needs=["top-route"]),
        Step("top-final-picture", "build", needs=["top-gds"]),
        # The views and their manifests come before sign-off, whose --record rewrites
        # runs/signoff.csv in the checkout that the manifests name
        Step("views", "build", needs=["engine-gds", "engine-views", "top-gds"]),
        Step("views-readback", "own", needs=["views"], passed=r"^VIEWS READBACK PASS", failed=r"^VIEWS READBACK FAIL"),
        Step("views-compare", "own", needs=["views"], passed=r"^VIEWS COMPARE PASS", failed=r"^VIEWS COMPARE FAIL"),
        Step("engine-signoff", "signoff", needs=["engine-gds"], level="xpress_engine"),
        Step("engine-excerpt", "excerpt", after=["engine-signoff"], level="xpress_engine"),
        Step("top-signoff", "signoff", needs=["top-gds", "engine-views"], after=["engine-signoff"], level="xpress_top"),
        Step("top-excerpt", "excerpt", after=["top-signoff"], level="xpress_top"),
        Step("engine-scan-shift", "own", needs=["engine-gds"], passed=r"^SCAN SHIFT PASS", failed=r"^SCAN SHIFT FAIL"),
        Step("top-scan-shift", "own", needs=["engine-gds", "top-gds"], passed=r"^SCAN SHIFT PASS", failed=r"^SCAN SHIFT FAIL"),
        Step("top-scan-guard", "own", needs=["top-route"], passed=r"^SCAN GUARD PASS", failed=r"^SCAN GUARD FAIL"),
        Step("reset-fourstate", "own", needs=["engine-gds"], passed=r"^RESET FOURSTATE PASS", failed=r"^RESET FOURSTATE FAIL", count=3),
        Step("engine-cells-report", "own", needs=["engine-gds"], passed=r"^PASS: every instance approved", failed=r"^FAIL: "),
        Step("top-cells-report", "own", needs=["top-gds"], passed=r"^PASS: every instance approved", failed=r"^FAIL: "),
        Step("engine-check-floorplan", "own", needs=["engine-gds"], passed=r"^PASS: floorplan and scan targets met", failed=r"^\s*FAIL\b"),
        Step("top-check-channels", "own", needs=["top-gds"], passed=r"^PASS: \d+ channels", failed=r"^FAIL: "),
        Step("top-ir", "own", needs=["top-gds"], passed=r"^static drop within", failed=r"static drop over"),
        Step("flat-timing", "own", needs=["engine-gds", "top-gds"], passed=r"^FLAT TIMING PASS: mode", failed=r"^FLAT TIMING FAIL", count=2),
        Step("engine-budgets", "own", after=["flat-timing"], needs=["engine-gds", "top-gds"], passed=r"^ENGINE BUDGETS PASS", failed=r"^ENGINE BUDGETS FAIL"),
        # Release 1.4: the raw-limit ECO on the routed 1.3 engine, with the 1.3 top unchanged
        Step("eco-tree", "build"),
        Step("eco-bench-13", "own", needs=["eco-tree"], passed=r"^MOVED CASES MATCH", failed=r"^MOVED CASES DIFFER"),
        Step("eco-engine", "build", needs=["eco-tree", "engine-gds"]),
        Step("eco-gds", "build", needs=["eco-engine", "top-gds"]),
        Step("eco-views", "build", needs=["eco-gds"]),
        Step("eco-top-gds", "build", needs=["eco-views"]),
        Step("eco-handoff", "build", needs=["eco-top-gds"]),
        Step("eco-views-readback", "own", needs=["eco-handoff"], passed=r"^VIEWS READBACK PASS", failed=r"^VIEWS READBACK FAIL"),
        Step("eco-views-compare", "own", needs=["eco-handoff"], passed=r"^VIEWS COMPARE PASS", failed=r"^VIEWS COMPARE FAIL"),
        Step("eco-abstract-check", "own", needs=["eco-views"], passed=r"^PASS: abstract equal", failed=r"^FAIL: "),
        Step("eco-engine-signoff", "signoff", needs=["eco-gds"], level="xpress_engine_eco"),
        Step("eco-engine-excerpt", "excerpt", after=["eco-engine-signoff"], level="xpress_engine_eco"),
        Step("eco-top-signoff", "signoff", needs=["eco-top-gds"], after=["eco-engine-signoff"], level="xpress_top_eco"),
        Step("eco-top-excerpt", "excerpt", after=["eco-top-signoff"], level="xpress_top_eco"),
        Step("eco-top-frozen", "own", needs=["eco-top-gds"], passed=r"^TOP FROZEN PASS", failed=r"^TOP FROZEN FAIL"),
        Step("eco-equivalence", "own", needs=["eco-engine"], passed=r"^equivalence: PASS", failed=r"equivalence: FAIL"),
        Step("eco-engine-scan-shift", "own", needs=["eco-gds"], passed=r"^SCAN SHIFT PASS", failed=r"^SCAN SHIFT FAIL"),
        Step("eco-top-scan-shift", "own", needs=["eco-top-gds"], passed=r"^SCAN SHIFT PASS", failed=r"^SCAN SHIFT FAIL"),
        Step("eco-reset-fourstate", "own", needs=["eco-engine"], passed=r"^RESET FOURSTATE PASS", failed=r"^RESET FOURSTATE FAIL", count=3),
        Step("eco-engine-cells-report", "own", needs=["eco-gds"], passed=r"^PASS: every instance approved", failed=r"^FAIL: "),
        Step("eco-top-ir", "own", needs=["eco-top-gds"], after=["eco-engine-signoff"], passed=r"^static drop within", failed=r"static drop over"),
        Step("eco-flat-timing", "own", needs=["eco-views", "top-gds"], passed=r"^FLAT TIMING PASS: mode", failed=r"^FLAT TIMING FAIL", count=2),
        Step("eco-engine-budgets", "own", after=["eco-flat-timing"], needs=["eco-views"], passed=r"^ENGINE BUDGETS PASS", failed=r"^ENGINE BUDGETS FAIL"),
    ]


def read_pending(path):
    rows = []
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]
        rows.append((key, " ".join(line.split())))
    return rows


def level_rows(rows, level):
    return [row for key, row in rows if ":" in key and fnmatch.fnmatchcase(level, key.split(":")[0])]


def own_rows(rows, name):
    return [row for key, row in rows if key == name]


def git_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return commit + (" with uncommitted changes" if changes else "")


# Reason of a failure: make's own complaint about a target, or else the last line that
# is not make's
def last_line(log):
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()
             if line.strip() and not line.startswith("# ")]
    complaints = [line for line in lines if "No rule to make target" in line or "FAIL" in line]
    others = [line for line in lines if not MAKE_LINE.match(line)]
    text = (complaints or others or lines or ["empty log"])[-1]
    return text if len(text) <= 160 else text[:157] + "..."


def shown(path):
    return os.path.relpath(path, ROOT)


def clock(seconds):
    return f"{int(seconds) // 60}m{int(seconds) % 60:02d}s"


# Run one command with its output in the step's log, headed by the command and its times
def run_logged(command, log, commit):
    start = time.time()
    with open(log, "w") as out:
        out.write(f"# command: {shlex.join(command)}\n")
        out.write(f"# commit: {commit}\n")
        out.write(f"# started: {time.strftime('%Y-%m-%d %H:%M:%S', time.localtime(start))}\n")
        out.flush()
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL).returncode
        except OSError as error:
            out.write(f"{error}\n")
            status = 127
        seconds = time.time() - start
        out.write(f"# finished: {time.strftime('%Y-%m-%d %H:%M:%S')} after {clock(seconds)}, exit status {status}\n")
    return status, seconds


def judge_signoff(step, status, log, flags, pending):
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines()
             if line.strip() and not line.startswith("# ")]
    verdict_line = lines[-1] if lines else ""
    match = VERDICT.match(verdict_line)
    if not match:
        step.status = "fail"
        step.detail = f"no verdict on the last line (exit status {status}): {verdict_line[:120] or 'empty log'}"
        return
    verdict = match.group(1)
    step.detail = verdict_line
    if status != VERDICT_EXIT[verdict]:
        step.status = "fail"
        step.detail += f" (but exit status {status})"
    elif verdict == "PASS":
        step.status = "pass"
    elif verdict == "OPEN":
        step.status = "open"
        rows = level_rows(pending, step.level)
        step.detail += "; pending: " + (" | ".join(rows) if rows else "no row for " + step.level)
    elif verdict == "PARTIAL" and ("--only" in flags or "--early" in flags):
        step.status = "partial"
    else:
        step.status = "fail"


# First and last failure line of a check
def stated(failures):
    text = failures[0] if len(failures) == 1 else f"{failures[0]} ... {failures[-1]}"
    return " ".join(text.split())[:200]


def judge_own(step, status, log, pending):
    text = "\n".join(line for line in log.read_text(errors="replace").splitlines() if not line.startswith("# "))
    passes = re.findall(step.passed, text, re.M)
    failures = [line.strip() for line in text.splitlines() if re.search(step.failed, line)]
    rows = own_rows(pending, step.name)
    if status == 0 and len(passes) >= step.count:
        step.status = "pass"
        if rows:
            step.detail = "passes, so its row in signoff/pending must be removed"
    elif status == 0:
        step.status = "fail"
        step.detail = f"exit status 0, but {len(passes)} of {step.count} lines /{step.passed}/ in the log"
    elif not failures:
        step.status = "fail"
        step.detail = f"exit status {status} without a line /{step.failed}/: {last_line(log)}"
    elif rows:
        step.status = "open"
        step.detail = f"{stated(failures)}; pending: " + " | ".join(rows)
    else:
        step.status = "fail"
        step.detail = f"exit status {status}: {stated(failures)}"


def main():
    parser = argparse.ArgumentParser(description="Rebuild both levels and the ECO, sign them off and run the own checks")
    parser.add_argument("--build", default="build")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--jobs", default="4", help="cores of each sign-off run")
    parser.add_argument("--engine-jobs", default="", help="cores of the engine's sign-off run, if not --jobs")
    parser.add_argument("--signoff-flags", default="", help="more options of signoff run, e.g. '--release --record'")
    parser.add_argument("--steps", default="", help="run only these steps")
    parser.add_argument("--skip", default="", help="leave these steps out")
    parser.add_argument("--logs", default=None, help="folder of the step logs (default BUILD/signoff_all)")
    parser.add_argument("--list", action="store_true", help="list the steps and stop")
    args = parser.parse_args()

    steps = make_steps()
    by_name = {step.name: step for step in steps}
    if args.list:
        for step in steps:
            print(f"{step.name:24s} needs {', '.join(step.needs + step.after) or 'nothing'}")
        return 0

    # Check the step selection
    chosen = args.steps.split() or [step.name for step in steps]
    skipped = args.skip.split()
    unknown = [name for name in chosen + skipped if name not in by_name]
    if unknown:
        print(f"unknown steps: {' '.join(unknown)} (see --list)", file=sys.stderr)
        return 2
    flags = shlex.split(args.signoff_flags)
    whole = not args.steps.split() and not skipped and "--only" not in flags and "--early" not in flags

    make = shlex.split(os.environ.get("MAKE", "make"))
    pending = read_pending(ROOT / "signoff/pending")
    logs = ROOT / (args.logs or f"{args.build}/signoff_all")
    logs.mkdir(parents=True, exist_ok=True)
    for old in list(logs.glob("*.log")) + list(logs.glob("*.txt")):
        old.unlink()
    commit = git_commit()
    print(f"sign-off of commit {commit}, logs in {shown(logs)}", flush=True)

    for step in steps:
        if step.name not in chosen or step.name in skipped:
            step.detail = "left out by STEPS or SKIP"
            continue
        missing = [name for name in step.needs if by_name[name].status not in ("pass", "open")]
        missing += [name for name in step.after if by_name[name].status in ("skipped", "not run")]
        if missing:
            step.status = "not run"
            step.detail = "needs " + ", ".join(missing)
            print(f"== {step.name}: not run, needs {', '.join(missing)}", flush=True)
            continue

        log = logs / f"{step.name}.log"
        if step.kind == "signoff":
            jobs = args.engine_jobs if step.level.startswith("xpress_engine") and args.engine_jobs else args.jobs
            command = ["signoff", "run", f"signoff/{step.level}.toml", "-j", jobs,
                       "--out", f"{args.build}/signoff/{step.level}"] + flags
        elif step.kind == "excerpt":
            command = ["python3", "scripts/signoff_excerpt.py", shown(logs / f"{step.after[0]}.log"),
                       "--out", shown(logs / f"{step.level}.txt"), "--by", "make signoff"]
        else:
            command = make + ["--no-print-directory", step.name, f"THREADS={args.threads}", f"BUILD={args.build}"]
        print(f"== {step.name}: {shlex.join(command)}", flush=True)
        status, step.seconds = run_logged(command, log, commit)

        if step.kind == "signoff":
            judge_signoff(step, status, log, flags, pending)
        elif step.kind == "own":
            judge_own(step, status, log, pending)
        elif status == 0:
            step.status = "pass"
        else:
            step.status = "fail"
            step.detail = f"exit status {status}: {last_line(log)}"
        print(f"{step.status} {step.name} ({clock(step.seconds)}), log {shown(log)}", flush=True)
        if step.status == "fail":
            lines = [line for line in log.read_text(errors="replace").splitlines() if not line.startswith("# ")]
            for line in lines[-10:]:
                print("    " + line)

    # Summary, one line a step
    summary = []
    for step in steps:
        took = clock(step.seconds) if step.seconds is not None else ""
        summary.append(f"{step.status:8s} {step.name:23s} {took:>7s}  {step.detail}".rstrip())
    counts = {}
    for step in steps:
        counts[step.status] = counts.get(step.status, 0) + 1
    total = ", ".join(f"{counts[status]} {status}" for status in
                      ("pass", "open", "partial", "fail", "not run", "skipped") if status in counts)
    failed = counts.get("fail", 0) + counts.get("not run", 0)
    summary.append(f"make signoff at commit {commit}: {total}" + ("" if whole else "; a partial run, not a sign-off"))
    (logs / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\nsummary (" + shown(logs / "summary.txt") + ")")
    print("\n".join(summary))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# crossing_verdict.py : verdict of the bridge crossing runs
# =============================================================================
"""Judge the bench runs that carry the bridge's crossing assertions.

Usage: crossing_verdict.py WORK_DIR RUN...

Each RUN needs WORK_DIR/RUN.log and WORK_DIR/RUN.status. A run passes when
the simulator exited 0, the check reported itself bound in the bridge, no
assertion of the check fired, and the last line is BENCH PASS. A missing or
unreadable file fails the run.
"""

import sys
from pathlib import Path

BOUND = "NOTE bridge crossing check bound in usedom_cdr_tb.dut.u_apb_bridge"
FIRED = "bridge crossing:"


def judge(work, run):
    log_path = work / f"{run}.log"
    status_path = work / f"{run}.status"
    if not log_path.is_file() or not status_path.is_file():
        return "no log or exit status"
    lines = [line.rstrip() for line in log_path.read_text(errors="replace").splitlines()]
    lines = [line for line in lines if line]
    fired = [line for line in lines if FIRED in line]
    if fired:
        return f"{len(fired)} assertion lines, first: {fired[0].strip()}"
    status = status_path.read_text().strip()
    if status != "0":
        return f"simulator exit status {status or 'missing'}"
    if not any(line.startswith(BOUND) for line in lines):
        return "the check was not bound in the bridge"
    if not lines or lines[-1] != "BENCH PASS":
        return "last line is not BENCH PASS"
    return None


def main():
    if len(sys.argv) < 3:
        print("CROSSING CHECK FAIL: no work folder or no run given")
        return 1
    work = Path(sys.argv[1])
    runs = sys.argv[2:]
    failed = 0
    for run in runs:
        reason = judge(work, run)
        if reason:
            failed += 1
            print(f"run {run}: FAIL, {reason}")
        else:
            print(f"run {run}: pass")
    if failed:
        print(f"CROSSING CHECK FAIL: {failed} of {len(runs)} runs failed")
        return 1
    print(f"CROSSING CHECK PASS: {len(runs)} runs, assertions bound in the APB bridge")
    return 0


if __name__ == "__main__":
    sys.exit(main())

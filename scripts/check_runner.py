# ============================================================================
# check_runner.py: shared parts of the own simulation checks
# ============================================================================
# Shared by scripts/four_state_sim.py and scripts/rtl_lockstep.py: tool runs,
# the closing line and the writing of a bad input.

import os
import subprocess
import sys


def run(command, log, timeout):
    """Runs a tool; returns (ok, output). A time-out is a failure."""
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, f"time-out after {timeout} s: {' '.join(command[:3])}"
    except OSError as error:
        return False, f"cannot start {command[0]}: {error}"
    with open(log, "w") as stream:
        stream.write(done.stdout + done.stderr)
    return done.returncode == 0, done.stdout + done.stderr


def finish(results):
    """Prints the count of passed and failed items; exits 1 on a failure or on no item."""
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


def write_bad_input(name, writer, netlist, out):
    """Writes a bad input by writer(netlist, out) and exits: 0 when written, else 1."""
    try:
        os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
        writer(netlist, out)
    except (OSError, RuntimeError, KeyError) as error:
        print(f"{name}: cannot write the bad netlist: {error}")
        sys.exit(1)
    sys.exit(0)

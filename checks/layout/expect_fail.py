# ==========================================================================
# expect_fail.py
# Runs a check on a bad input and expects its FAIL
# ==========================================================================

# Usage: expect_fail.py --status 1 --reason TEXT ... -- COMMAND ...
# Succeeds only when COMMAND exits with the status given and its result line
# is a FAIL that names every reason.

import argparse
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--status", type=int, default=1)
parser.add_argument("--reason", action="append", default=[])
parser.add_argument("command", nargs=argparse.REMAINDER)
arguments = parser.parse_args()
command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

run = subprocess.run(command, stdout=subprocess.PIPE, text=True)
sys.stdout.write(run.stdout)
lines = [line for line in run.stdout.splitlines() if line.startswith("CHECK ")]
last = lines[-1] if lines else ""
problems = []
if run.returncode != arguments.status:
    problems.append(f"exit status {run.returncode}, not {arguments.status}")
if " FAIL " not in last:
    problems.append("no FAIL line")
problems += [f"no mention of '{reason}'" for reason in arguments.reason if reason not in last]
if problems:
    print(f"fault case not caught: {'; '.join(problems)}")
    sys.exit(1)
print("fault case caught: the check failed as expected")

# ============================================================================
# check_common.py : reporting and tool runs for the project checks
# ============================================================================

import os
import shutil
import subprocess
import sys


class CheckError(Exception):
    """A check that cannot run to its figure."""


class Check:

    def __init__(self, name, limit):
        self.name = name
        self.limit = limit
        self.failed_items = 0

    def item(self, name, value, passed, detail=""):
        status = "PASS" if passed else "FAIL"
        print(f"  {name:<28} {value:<14} {status}  {detail}".rstrip(), flush=True)
        if not passed:
            self.failed_items += 1

    def note(self, text):
        print(f"note: {text}", flush=True)

    def finish(self, value, passed):
        passed = passed and self.failed_items == 0
        print(f"CHECK {self.name} {value} {self.limit} {'PASS' if passed else 'FAIL'}", flush=True)
        sys.exit(0 if passed else 1)

    def error(self, reason):
        print(f"error: {reason}", flush=True)
        print(f"CHECK {self.name} error {self.limit} FAIL", flush=True)
        sys.exit(1)

    def main(self, body):
        try:
            body(self)
        except CheckError as problem:
            self.error(str(problem))
        except Exception as problem:
            self.error(f"{type(problem).__name__}: {problem}")
        self.error("the check ended without a figure")


def require_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} not found")
    return path


def require_file(path, what="file"):
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} not found")
    return path


def run(command, log_path, timeout, cwd=None, env=None):
    """Run a tool with its output in a log; a time-out or a non-zero exit fails."""
    with open(log_path, "w") as log:
        log.write("# " + " ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log_path})")
        except OSError as problem:
            raise CheckError(f"{command[0]} could not start: {problem}")
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        tail = "\n".join(text.rstrip().splitlines()[-15:])
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode} "
                         f"(log {log_path}):\n{tail}")
    return text.splitlines()[1:]

# ==============================================================================
#  checklib.py : result lines and the OpenROAD re-run shared by the own checks
# ==============================================================================
"""Each own check prints one line per check (PASS or FAIL, name, detail) and a
summary, and exits non-zero if any check fails or none ran. Checks that read
a database need OpenROAD's Python, and run themselves again inside it."""

import os
import subprocess


class Results:
    def __init__(self, width=30):
        self.rows = []
        self.width = width

    def add(self, name, passed, detail):
        self.rows.append((name, passed, detail))
        print(f"{'PASS' if passed else 'FAIL'}  {name:<{self.width}} {detail}")

    def note(self, name, detail):
        print(f"NOTE  {name:<{self.width}} {detail}")

    def summary(self):
        failed = [name for name, passed, _ in self.rows if not passed]
        print(f"{len(self.rows) - len(failed)} passed, {len(failed)} failed")
        return 1 if failed or not self.rows else 0


def rerun_in_openroad(script, argv, error, threads=2):
    """Runs SCRIPT with ARGV inside OpenROAD's Python and returns its exit
    code; a missing openroad or an exit code other than 0 or 1 (a crash)
    raises ERROR."""
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-python", "-exit",
               os.path.abspath(script)] + list(argv)
    try:
        code = subprocess.call(command)
    except FileNotFoundError:
        raise error("openroad is not installed")
    if code not in (0, 1):
        raise error(f"openroad exited with {code}")
    return code


def run_check(main, name, error):
    """Exits with MAIN's code; any exception is reported as a failed check,
    ERROR by its message, others with their type."""
    try:
        code = main()
    except Exception as caught:  # a crash is reported as a failure
        print(f"FAIL  {name}: {caught}" if isinstance(caught, error) else f"FAIL  {name}: {caught!r}")
        print("0 passed, 1 failed")
        code = 1
    raise SystemExit(code)

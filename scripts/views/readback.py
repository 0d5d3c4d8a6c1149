# ------------------------------------------------------------------------------
# readback.py   Items, options and sessions of the read-back checks
# ------------------------------------------------------------------------------

import argparse
import subprocess


class Unreadable(Exception):
    pass


class Report:
    def __init__(self, width):
        self.width = width
        self.failed = 0
        self.count = 0

    def item(self, name, passed, detail):
        self.count += 1
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<{self.width}} {detail}")


def command_line(description, *required):
    parser = argparse.ArgumentParser(description=description)
    for option in required:
        parser.add_argument(option, required=True)
    return parser


def add_session_options(parser, timeout):
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=timeout)


def openroad(script, environment, log, arguments, what):
    """Exit status of one OpenROAD session, its output in LOG."""
    command = ["openroad", "-no_splash", "-exit", "-threads", str(arguments.threads), str(script)]
    with open(log, "w") as channel:
        try:
            return subprocess.run(command, env=environment, stdout=channel, stderr=subprocess.STDOUT,
                                  timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{what} ran past {arguments.timeout} s, log {log}")


def run(name, check, width, scope=None):
    """Exit status of check(report): 0 when every item holds, 1 when one
    fails, 2 when something cannot be read or run."""
    report = Report(width)
    try:
        check(report)
    except Exception as reason:
        kind = "" if isinstance(reason, Unreadable) else f"{type(reason).__name__}: "
        print(f"ERROR cannot check: {kind}{reason}")
        return 2
    print(f"{name}: {scope + ', ' if scope else ''}{report.count} checks, {report.failed} failed")
    return 1 if report.failed else 0

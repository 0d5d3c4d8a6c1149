# ------------------------------------------------------------------------------
# check_sdc.py   Written SDC read alone against its source
# ------------------------------------------------------------------------------

"""Run as: python3 scripts/views/check_sdc.py --written SDC --source SDC --netlist V
           --kit-lef LEF --platform DIR --out DIR

The written SDC and the committed one it came from are each read in a fresh
session with the netlist view and the SS cell libraries. Exit status 0 when
every item holds, 1 when one fails, 2 when the committed SDC or a session
fails.
"""

import os
import re
import sys
from pathlib import Path

from readback import Unreadable, add_session_options, command_line, openroad, run

SCRIPT = Path(__file__).resolve().parent / "sdc_clocks.tcl"

# Commands that reach outside the file or the SDC language
OUTSIDE = [
    (r"^\s*source\b", "source"),
    (r"^\s*package\b", "package"),
    (r"^\s*proc\b", "proc"),
    (r"\bexec\b", "exec"),
    (r"::env\b", "environment"),
    (r"\bat_mean_arrival\b|\bmean_clock_arrival\b|::clock_arrival::", "sign-off helpers"),
]


def session(sdc, name, arguments):
    out = Path(arguments.out)
    report = out / f"{name}.txt"
    log = out / f"{name}.log"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, SDC=str(Path(sdc).resolve()), REPORT=str(report),
                       NETLIST=arguments.netlist, PLATFORM=arguments.platform,
                       KIT_LEF=arguments.kit_lef, CORNER="ss")
    status = openroad(SCRIPT, environment, log, arguments, f"session on {sdc}")
    if status != 0 or not report.is_file():
        raise Unreadable(f"session on {sdc} failed (exit {status}), log {log}")

    result = {"read": None, "messages": [], "clocks": {}}
    for line in report.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "read" and len(words) == 3:
            result["read"] = (words[1], words[2])
        elif words[0] == "message" and len(words) == 2:
            result["messages"].append(words[1])
        elif words[0] == "clock" and len(words) == 7:
            name, period, waveform, sources, generated, propagated = words[1:7]
            result["clocks"][name] = {"period": float(period), "waveform": waveform.split(),
                                      "sources": sources.split(), "generated": generated,
                                      "propagated": propagated}
        else:
            raise Unreadable(f"{report}: cannot read '{line}'")
    if result["read"] is None:
        raise Unreadable(f"{report} has no read line")
    return result


def main():
    parser = command_line("Written SDC read alone against its source",
                          "--written", "--source", "--netlist", "--kit-lef", "--platform", "--out")
    add_session_options(parser, timeout=1800)
    arguments = parser.parse_args()
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    mode = Path(arguments.source).stem

    def check(report):
        written_path = Path(arguments.written)
        if not written_path.is_file():
            raise Unreadable(f"{written_path} does not exist")
        text = written_path.read_text()

        # Self-contained: no command that needs another file or the flow
        outside = []
        for number, line in enumerate(text.splitlines(), 1):
            if line.lstrip().startswith("#"):
                continue
            for pattern, what in OUTSIDE:
                if re.search(pattern, line):
                    outside.append(f"line {number} {what}")
        report.item("self-contained", not outside,
                    f"{len(text.splitlines())} lines of plain SDC" if not outside else ", ".join(outside[:4]))

        source = session(arguments.source, f"{mode}_source", arguments)
        if source["read"][0] != "done" or not source["clocks"]:
            raise Unreadable(f"the committed {arguments.source} does not read: {source['read'][1]} "
                             f"{source['messages'][:2]}")
        written = session(arguments.written, f"{mode}_written", arguments)

        problems = written["messages"] + ([written["read"][1]] if written["read"][0] != "done" else [])
        report.item("read alone", not problems,
                    "no error or warning" if not problems
                    else f"{len(problems)} errors and warnings, such as {problems[0][:160]}")

        differences = []
        for name in sorted(set(source["clocks"]) | set(written["clocks"])):
            wanted, found = source["clocks"].get(name), written["clocks"].get(name)
            if wanted is None or found is None:
                differences.append(f"{name} only in the {'written' if wanted is None else 'committed'} SDC")
                continue
            for key in ("period", "waveform", "sources", "generated"):
                if wanted[key] != found[key]:
                    differences.append(f"{name} {key} {found[key]}, committed {wanted[key]}")
        summary = ", ".join(f"{name} {clock['period']:g}" for name, clock in sorted(written["clocks"].items()))
        report.item("clocks", not differences and bool(written["clocks"]),
                    f"{summary} ps, as committed" if not differences and written["clocks"]
                    else "; ".join(differences[:4]) or "no clock")

    return run("check_sdc", check, width=16, scope=mode)


if __name__ == "__main__":
    sys.exit(main())

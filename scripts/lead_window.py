"""Hold each SRAM's clock lead to the window that its pins allow in a sign-off run.

Usage: lead_window.py SIGNOFF_RUN REFERENCE_LOG CHECKED_LOG

The logs are outputs of scripts/check_clock_util.tcl: REFERENCE_LOG on the database that the sign-off run read,
CHECKED_LOG on the database under test (the same log for the block itself). A change dL of an SRAM's lead moves
its read paths and its input hold checks by +dL and its input setup checks by -dL. Its window runs from the
reference lead less the smallest of its read setup slack at slow and its input hold slacks at slow and fast, to
the reference lead plus its input setup slack at slow, with the run's hold cells in place and MARGIN kept clear
of each end.
"""
import re
import sys
from collections import defaultdict

MARGIN = 0.05   # ns
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
KEYS = ("read setup slow", "input setup slow", "input hold slow", "input hold fast")


def stop(message):
    print(f"FAIL {message}")
    print("lead_window: could not run")
    sys.exit(1)


def leads(path):
    found = {}
    try:
        with open(path) as log:
            for line in log:
                match = re.match(r"SRAM clock (u_\w+)\.u_macro slow: .* lead (-?[0-9.]+) ns", line)
                if match:
                    found[match.group(1)] = float(match.group(2))
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    if len(found) != 12:
        stop(f"{len(found)} SRAM leads at slow in {path}, expected 12")
    return found


def sram(pin):
    match = re.match(r"(u_\w+)\.u_macro/", pin)
    return match.group(1) if match else None


run, reference_log, checked_log = sys.argv[1:4]
reference = leads(reference_log)
checked = leads(checked_log)

worst = defaultdict(lambda: dict.fromkeys(KEYS, float("inf")))
for corner, folder in CORNERS.items():
    path = f"{run}/timing/func/{folder}/sta.tsv"
    lines = 0
    try:
        table = open(path)
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    with table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                stop(f"unparsed slack line in {path}: {line.strip()}")
            lines += 1
            kind, check, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            if check == "setup" and corner == "slow" and sram(start):
                worst[sram(start)]["read setup slow"] = min(worst[sram(start)]["read setup slow"], slack)
            elif check == "setup" and corner == "slow" and sram(end):
                worst[sram(end)]["input setup slow"] = min(worst[sram(end)]["input setup slow"], slack)
            elif check == "hold" and sram(end):
                key = f"input hold {corner}"
                worst[sram(end)][key] = min(worst[sram(end)][key], slack)
    if lines == 0:
        stop(f"no slack lines in {path}")

failures = 0
print("SRAM       reference  read   in.setup in.hold.slow in.hold.fast   window            lead")
for name in sorted(reference):
    figures = worst[name]
    missing = [key for key in KEYS if figures[key] == float("inf")]
    if missing:
        stop(f"no {', '.join(missing)} slack for {name}")
    low = reference[name] - min(figures["read setup slow"], figures["input hold slow"], figures["input hold fast"]) + MARGIN
    high = reference[name] + figures["input setup slow"] - MARGIN
    lead = checked[name]
    verdict = "pass" if low <= lead <= high else "FAIL"
    print(f"{name:10} {reference[name]:9.3f} {figures['read setup slow']:6.3f} {figures['input setup slow']:8.3f} "
          f"{figures['input hold slow']:12.3f} {figures['input hold fast']:12.3f}   {low:6.3f} to {high:6.3f}  {lead:6.3f} {verdict}")
    if verdict == "FAIL":
        print(f"FAIL SRAM clock lead {name}.u_macro {lead:.3f} ns outside {low:.3f} to {high:.3f} ns")
        failures += 1
print(f"lead_window: {failures} failed")
sys.exit(1 if failures else 0)

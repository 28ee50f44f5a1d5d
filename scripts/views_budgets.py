#!/usr/bin/env python3
import sys
import tomllib


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def names(entry):
    return entry["name"] if isinstance(entry["name"], list) else [entry["name"]]


def main():
    limits_path, config_path, mode = sys.argv[1:4]
    limits = tomllib.load(open(limits_path, "rb"))
    config = tomllib.load(open(config_path, "rb"))
    timing = limits.get("timing", {})

    # CLOCKS
    # name, period, hold and setup uncertainty
    clocks = []
    for entry in timing.get("clock", []):
        if mode in entry.get("modes", [mode]) and entry["name"] != "*":
            hold, setup = entry["uncertainty_ns"]
            clocks.append([entry["name"], entry["period_ns"], hold, setup])
    if not clocks:
        sys.exit(f"{limits_path}: no clock in mode {mode}")

    # PORTS
    # In the limits' order, since for each key the first entry that matches a port binds. Budgets are in ns, a
    # missing one is "-".
    ports = []
    for entry in timing.get("port", []):
        if mode not in entry.get("modes", [mode]):
            continue
        row = [tcl_list(names(entry))]
        for key in ("input_ns", "output_ns"):
            row += entry[key] if key in entry else ["-", "-"]
        row += [entry.get("driver", "-"), entry.get("load_ff", "-")]
        ports.append(row)

    unread = [name for entry in config.get("allow", []) if entry.get("what") == "unread_input" for name in entry["names"]]

    print(f"set budget_clocks {tcl_list(' '.join(str(value) for value in clock) for clock in clocks)}")
    print(f"set budget_ports {tcl_list(' '.join(str(value) for value in row) for row in ports)}")
    print(f"set unread_inputs {tcl_list(unread)}")


if __name__ == "__main__":
    main()

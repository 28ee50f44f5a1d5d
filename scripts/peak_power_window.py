import re
import sys

ACTIVITY = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")


def stop(message):
    print(f"FAIL peak-power window: {message}")
    sys.exit(1)


def duration_of(line, path, expected):
    match = DURATION.match(line)
    if not match:
        stop(f"{path}: '{line}' is not a DURATION line")
    value = int(match.group(1))
    if value != expected:
        stop(f"{path}: DURATION {value}, but the run was to stop at {expected}")
    return value


# Both files come from the same model, so they hold the same nets in the same order. Each is cumulative from
# time 0, so the window's toggles and high time are their differences.
def main():
    if len(sys.argv) != 6:
        stop("usage: peak_power_window.py START_SAIF START_PS END_SAIF END_PS WINDOW_SAIF")
    start_path, start_ps, end_path, end_ps, window_path = sys.argv[1:]
    start_ps = int(start_ps)
    end_ps = int(end_ps)
    if end_ps <= start_ps:
        stop(f"the window from {start_ps} to {end_ps} ps has no length")
    length = end_ps - start_ps

    nets = 0
    toggles = 0
    durations = 0
    try:
        with open(start_path) as start_file, open(end_path) as end_file, open(window_path, "w") as window:
            for number, (start_line, end_line) in enumerate(zip(start_file, end_file), start=1):
                start_line = start_line.rstrip("\n")
                end_line = end_line.rstrip("\n")
                if start_line.startswith("(DURATION") or end_line.startswith("(DURATION"):
                    duration_of(start_line, start_path, start_ps)
                    duration_of(end_line, end_path, end_ps)
                    window.write(f"(DURATION {length})\n")
                    durations += 1
                    continue
                start_match = ACTIVITY.match(start_line)
                end_match = ACTIVITY.match(end_line)
                if not start_match and not end_match:
                    if start_line != end_line:
                        stop(f"line {number} differs: '{start_line}' and '{end_line}'")
                    window.write(end_line + "\n")
                    continue
                if not start_match or not end_match or start_match.group(2) != end_match.group(2):
                    stop(f"line {number} differs: '{start_line}' and '{end_line}'")
                high = int(end_match.group(4)) - int(start_match.group(4))
                count = int(end_match.group(5)) - int(start_match.group(5))
                if not 0 <= high <= length or count < 0:
                    stop(f"line {number}: {end_match.group(2)} has high time {high} ps and {count} toggles "
                         f"in a window of {length} ps")
                window.write(f"{end_match.group(1)}{end_match.group(2)} (T0 {length - high}) (T1 {high}) "
                             f"(TZ 0) (TX 0) (TB 0) (TC {count}))\n")
                nets += 1
                toggles += count
            if start_file.readline() or end_file.readline():
                stop(f"{start_path} and {end_path} differ in length")
    except OSError as error:
        stop(f"{error.filename}: {error.strerror}")

    if durations != 1 or nets == 0:
        stop(f"{durations} DURATION lines and {nets} nets in {start_path} and {end_path}")
    print(f"peak-power window: {nets} nets, {length} ps, {toggles} toggles, written to {window_path}")


main()

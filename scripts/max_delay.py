#!/usr/bin/env python3
"""Longest set_max_delay in each mode's written constraints, against the limit.

The views stage writes each mode's SDC (NAME_MODE.sdc) with write_sdc, in the
timer's time unit. The unit is found from core_clk's period in that file
against the mode's period in the limits file.
Usage: max_delay.py LIMITS SDC... [--selftest]
"""

import re
import shutil
import sys
import tempfile
import tomllib


def mode_period(limits, path):
    mode = re.search(r"_([a-z]+)\.sdc$", path)
    if not mode:
        raise ValueError(f"{path}: no mode in the file name")
    for clock in limits["timing"]["clock"]:
        if mode.group(1) in clock.get("modes", []):
            return clock["period_ns"]
    raise ValueError(f"{path}: mode {mode.group(1)} has no clock period in the limits")


def longest(path, period_ns):
    text = open(path).read().replace("\\\n", " ")
    period = re.search(r"create_clock -name core_clk -period ([0-9.]+)", text)
    if not period:
        raise ValueError(f"{path}: no core_clk period")
    scale = float(period.group(1)) / period_ns
    values = []
    for line in text.splitlines():
        if not line.startswith("set_max_delay"):
            continue
        value = re.search(r"\]\s+(-?[0-9.]+)\s*$", line) or re.search(r"\s(-?[0-9.]+)\s*$", line)
        if not value:
            raise ValueError(f"{path}: unparsed line {line[:80]}")
        values.append(float(value.group(1)) / scale)
    if not values:
        raise ValueError(f"{path}: no set_max_delay")
    return max(values), len(values)


def check(limits_path, sdcs):
    limits = tomllib.load(open(limits_path, "rb"))
    limit = limits["timing"]["max_delay_ns"]
    status = True
    for path in sdcs:
        value, count = longest(path, mode_period(limits, path))
        ok = value <= limit + 1e-9
        status &= ok
        print(f"max_delay: {path}: {count} set_max_delay, longest {value:.3f} ns, limit {limit:.3f} ns"
              f"{'' if ok else ' OVER'}")
    return status


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--selftest"]
    if len(arguments) < 2:
        sys.exit("usage: max_delay.py LIMITS SDC... [--selftest]")
    limits_path, sdcs = arguments[0], arguments[1:]
    if "--selftest" in sys.argv:
        # A copy whose first set_max_delay is raised past the limit must fail
        with tempfile.TemporaryDirectory() as folder:
            bad = f"{folder}/{sdcs[0].rsplit('/', 1)[-1]}"
            shutil.copy(sdcs[0], bad)
            text = open(bad).read().replace("\\\n", " ")
            lines = text.splitlines()
            for index, line in enumerate(lines):
                if line.startswith("set_max_delay"):
                    lines[index] = re.sub(r"(-?[0-9.]+)\s*$", lambda match: str(float(match.group(1)) * 2), line)
                    break
            open(bad, "w").write("\n".join(lines) + "\n")
            try:
                failed = not check(limits_path, [bad])
            except ValueError as error:
                print(f"max_delay: {error}")
                failed = True
        print(f"max_delay selftest: {'PASS' if failed else 'FAIL'} (the raised copy {'fails' if failed else 'passes'})")
        sys.exit(0 if failed else 1)
    try:
        ok = check(limits_path, sdcs)
    except (ValueError, OSError, KeyError) as error:
        print(f"max_delay: {error}")
        ok = False
    print(f"max_delay: {'PASS' if ok else 'FAIL'}")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from decimal import Decimal, InvalidOperation


class Failure(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"can't read {path}: {error.strerror}")


def number(value, what):
    # TOML and JSON floats are read as decimals, so the window compares exactly to the picosecond.
    if isinstance(value, bool) or not isinstance(value, (int, Decimal)):
        raise Failure(f"{what} is not a number: {value!r}")
    value = Decimal(value)
    if not value.is_finite():
        raise Failure(f"{what} is not a finite number: {value}")
    return value


# CONFIGURATION
def read_window(path, run):
    try:
        config = tomllib.loads(read_text(path), parse_float=Decimal)
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path} is not valid TOML: {error}")
    power = config.get("power")
    if not isinstance(power, dict):
        raise Failure(f"{path} has no [power] table")
    for key in ("workload", "from_ns", "to_ns"):
        if key not in power:
            raise Failure(f"{path} has no {key} under [power]")
    if power["workload"] != run:
        raise Failure(f"{path} measures power on {power['workload']!r}, not on the run checked here ({run!r})")
    start = number(power["from_ns"], f"{path} [power] from_ns")
    end = number(power["to_ns"], f"{path} [power] to_ns")
    if end <= start:
        raise Failure(f"{path} [power] to_ns {end} ns is not after from_ns {start} ns")
    return start, end


def read_period(path):
    try:
        design = json.loads(read_text(path), parse_float=Decimal)
        period = design["clocks"][0]["period_ns"]
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not valid JSON: {error}")
    except (KeyError, IndexError, TypeError):
        raise Failure(f"{path} gives no period_ns for its first clock")
    period = number(period, f"{path} first clock period_ns")
    if period <= 0:
        raise Failure(f"{path} first clock period_ns is {period}")
    return period


# RUN LOG
def read_run(path, status):
    text = read_text(path)
    failed = re.search(r"^BENCH FAIL.*$", text, re.MULTILINE)
    if failed:
        raise Failure(f"the workload run failed: {failed.group(0)}")
    if status != 0:
        raise Failure(f"the workload run ended with exit status {status}")
    if len(re.findall(r"^BENCH PASS$", text, re.MULTILINE)) != 1:
        raise Failure(f"{path} does not hold exactly one BENCH PASS")

    values = {}
    for name, pattern in (("first_ingress_ns", r"(\S+)"), ("last_egress_ns", r"(\S+)"),
                          ("ingress_beats", r"(\S+) egress_beats (\S+)")):
        found = re.findall(rf"^WINDOW {name} {pattern}\s*$", text, re.MULTILINE)
        if len(found) != 1:
            raise Failure(f"{path} holds {len(found)} WINDOW {name} lines, not one")
        values[name] = found[0]
    try:
        first = Decimal(values["first_ingress_ns"])
        last = Decimal(values["last_egress_ns"])
        ingress, egress = (int(count) for count in values["ingress_beats"])
    except (InvalidOperation, ValueError):
        raise Failure(f"a WINDOW line of {path} does not hold a number")
    if ingress == 0 or egress == 0:
        raise Failure(f"the workload run took {ingress} ingress and {egress} egress beats")
    if not (first.is_finite() and last.is_finite()) or last < first:
        raise Failure(f"the beat times of {path} are out of order: first ingress {first} ns, last egress {last} ns")
    return first, last, ingress, egress


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("status", type=int)
    parser.add_argument("--config", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True)
    arguments = parser.parse_args()
    try:
        start, end = read_window(arguments.config, arguments.run)
        period = read_period(arguments.design)
        first, last, ingress, egress = read_run(arguments.log, arguments.status)
    except Failure as error:
        print(f"FAIL  {error}")
        return 1

    print(f"power window: {arguments.config}, {ingress} ingress and {egress} egress beats, "
          f"{(end - start) / period:.3f} periods of {period} ns")
    print(f"power window: first ingress beat at {first} ns, from_ns {start} ns")
    print(f"power window: last egress beat at {last} ns, to_ns {end} ns")

    # The window opens on the edge of the first beat and closes one period after the edge of the last.
    problems = []
    if first < start:
        problems.append(f"from_ns {start} ns is after the first ingress beat at {first} ns")
    elif first >= start + period:
        problems.append(f"from_ns {start} ns is {first - start} ns before the first ingress beat at {first} ns, "
                        "a period or more")
    if last >= end:
        problems.append(f"to_ns {end} ns is not after the last egress beat at {last} ns")
    elif last < end - period:
        problems.append(f"to_ns {end} ns is {end - last} ns after the last egress beat at {last} ns, "
                        "more than one period")
    if problems:
        print(f"FAIL  power window of {arguments.config}: {' and '.join(problems)}")
        return 1
    print(f"pass  power window of {arguments.config}: first ingress beat {first - start} ns after from_ns, "
          f"last egress beat {end - last} ns before to_ns, period {period} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())

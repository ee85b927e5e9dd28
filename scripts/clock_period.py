"""The pixel clock period that a check must run at, and the period that its testbench reports."""

import json
import re

# Delays are rounded to the 1 ps precision of the testbenches, so a period of
# 8.333 ns runs as two halves of 4.167 ns.
TOLERANCE = 0.001


def design_period(path, port="pix_clk"):
    """Period of PORT in a design description, or None when it gives none."""
    try:
        with open(path) as handle:
            clocks = json.load(handle)["clocks"]
        periods = [clock["period_ns"] for clock in clocks if clock["port"] == port]
    except (OSError, ValueError, KeyError, TypeError):
        return None
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        return None
    return float(periods[0])


def sdc_period(path, clock="pix_clk"):
    """Period of the clock named CLOCK in a constraints file, or None."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        return None
    found = re.findall(r"^\s*create_clock\s+-name\s+" + re.escape(clock) + r"\s+-period\s+([0-9.]+)\s", text, re.M)
    if len(found) != 1:
        return None
    return float(found[0])


def seen_periods(text, pattern):
    """Every period that the log reports on lines matching PATTERN, whose group 1 is the period."""
    return [float(value) for value in re.findall(pattern, text, re.M)]


def differs(seen, wanted):
    return abs(seen - wanted) > TOLERANCE * wanted

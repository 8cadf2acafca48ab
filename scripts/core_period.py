#!/usr/bin/env python3
"""The core clock period, stated once in design.json, for the scripts and benches that need it.

As a program it prints the period in ns, so that shell scripts and make can read it.
"""

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORE_CLOCK = "core_clk"


def core_period_ns(design=ROOT / "design.json"):
    """Period of core_clk in ns from design.json; raises on a missing or malformed entry."""
    clocks = json.loads(Path(design).read_text()).get("clocks", [])
    periods = [clock.get("period_ns") for clock in clocks if clock.get("port") == CORE_CLOCK]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        raise ValueError(f"{design}: expected one {CORE_CLOCK} entry with a positive period_ns, found {periods}")
    return float(periods[0])


def main():
    design = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "design.json"
    try:
        print(f"{core_period_ns(design):g}")
    except (OSError, ValueError) as error:
        print(f"core_period: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

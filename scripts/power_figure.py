"""Print the cells' power in mW from a sign-off run's power check."""

import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_figure.py REPORT_JSON")
    path = sys.argv[1]
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        sys.exit(f"power_figure: cannot read {path}: {error}")

    check = report.get("checks", {}).get("power")
    if check is None:
        sys.exit(f"power_figure: {path} has no power check")
    if check.get("status") != "pass":
        sys.exit(f"power_figure: the power check in {path} is {check.get('status')}, not pass")

    figures = check.get("figures", {})
    try:
        total = float(figures["power_mw"]["value"])
        macros = float(figures["macro_power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        sys.exit(f"power_figure: {path} lacks power_mw or macro_power_mw")
    pads = float(figures.get("pad_power_mw", {}).get("value") or 0.0)

    cells = total - macros - pads
    if cells <= 0.0:
        sys.exit(f"power_figure: cells' power {cells:.3f} mW from {path}")
    print(f"{cells:.3f}")


if __name__ == "__main__":
    main()

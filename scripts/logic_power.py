"""Takes the logic's power from a sign-off run's report and holds it to a share of a released figure."""
import argparse
import json
import math
import sys


def figure(figures, name, path):
    if name not in figures:
        raise ValueError(f"{path}: the report has no figure {name}")
    value = figures[name]
    if isinstance(value, dict):
        value = value.get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ValueError(f"{path}: figure {name} is {value!r}, not a number")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a sign-off run with the power check")
    parser.add_argument("--released-mw", type=float, required=True, help="the released logic power in mW")
    parser.add_argument("--share", type=float, required=True, help="largest share of the released figure, in percent")
    args = parser.parse_args()

    try:
        with open(args.report) as stream:
            report = json.load(stream)
        figures = report.get("figures")
        if not isinstance(figures, dict):
            raise ValueError(f"{args.report}: the report has no figures")
        total = figure(figures, "power_mw", args.report)
        macros = figure(figures, "macro_power_mw", args.report)
        if macros < 0 or macros > total:
            raise ValueError(f"{args.report}: macro_power_mw {macros} lies outside 0 to power_mw {total}")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("LOGIC POWER FAIL")
        return 1

    logic = total - macros
    limit = args.released_mw * args.share / 100
    share = 100 * logic / args.released_mw
    verdict = "PASS" if logic <= limit else "FAIL"
    print(f"{verdict} logic: {logic:.2f} mW ({total:.2f} mW less {macros:.2f} mW in the macros), "
          f"{share:.1f} % of the released {args.released_mw:.3f} mW, at most {limit:.3f} mW ({args.share:g} %)")
    print(f"LOGIC POWER {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

"""Holds each supply net's static IR drop in a sign-off report to the released figure of its grade."""
import argparse
import json
import re
import sys


def ir_items(report_path):
    with open(report_path) as stream:
        report = json.load(stream)
    checks = report.get("checks", [])
    if isinstance(checks, dict):
        checks = [dict(check, name=name) for name, check in checks.items()]
    found = [check for check in checks if check.get("name") == "ir"]
    if not found:
        raise ValueError(f"{report_path}: the report has no ir check")
    drops = {}
    for item in found[0].get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %.*?([0-9.]+) mV at (.*)$", item.get("text", ""))
        if not value:
            raise ValueError(f"{report_path}: can't read the ir item {item!r}")
        drops[match.group(1)] = (float(value.group(1)), float(value.group(2)), value.group(3))
    if not drops:
        raise ValueError(f"{report_path}: the ir check has no drop items")
    return drops


def listed(path, key):
    with open(path) as stream:
        return any(line.split()[:1] == [key] for line in stream if not line.startswith("#"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
    parser.add_argument("--limit", action="append", required=True, metavar="NET=VALUE",
                        help="the released drop of a net, in percent of the supply or in mV")
    parser.add_argument("--unit", choices=["%", "mV"], default="%", help="unit of the limits")
    parser.add_argument("--supply-mv", type=float, default=700.0, help="supply that the percentages count from")
    parser.add_argument("--pending", help="the list of open items")
    parser.add_argument("--key", help="this check's key in that list")
    args = parser.parse_args()
    limits = {}
    for limit in args.limit:
        net, _, value = limit.partition("=")
        limits[net] = float(value)
    try:
        drops = ir_items(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("IR AGAINST RELEASE FAIL")
        return 1
    failed = False
    for net, limit in sorted(limits.items()):
        if net not in drops:
            print(f"FAIL {net}: no drop in the report")
            failed = True
            continue
        percent, millivolts, where = drops[net]
        if args.unit == "%":
            verdict = "PASS" if percent <= limit else "FAIL"
            print(f"{verdict} {net}: {percent:.4f} % ({millivolts} mV at {where}), released {limit:.4f} %, "
                  f"{percent - limit:+.4f} %")
        else:
            # The report rounds mV to three digits, so the drop is taken from its percentage.
            drop = percent * args.supply_mv / 100
            verdict = "PASS" if drop <= limit else "FAIL"
            print(f"{verdict} {net}: {drop:.3f} mV ({percent:.4f} % at {where}), released {limit:.3f} mV, "
                  f"{drop - limit:+.3f} mV")
        failed |= verdict == "FAIL"
    if failed and args.pending and args.key and listed(args.pending, args.key):
        print(f"IR AGAINST RELEASE OPEN: {args.key} is listed in {args.pending}")
        return 0
    print("IR AGAINST RELEASE " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

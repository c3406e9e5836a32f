import argparse
import json
import re
import sys

TOTAL_LIMIT_PCT = 2.5
DROP = re.compile(r"^([-+0-9.eE]+) % \(at most ([0-9.eE]+)\)")


def rail_drops(path, level):
    """The worst static drop of each supply net, in percent of the supply, from one level's sign-off report."""
    with open(path) as stream:
        report = json.load(stream)
    if report.get("name") != level:
        raise ValueError(f"{path} is the report of {report.get('name')!r}, not of {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check (verdict {report.get('verdict')}"
                         f"{', ir not run' if 'ir' in report.get('not_run', []) else ''})")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        found = DROP.match(item.get("text", ""))
        if not found:
            raise ValueError(f"{path}: {item['name']} reads {item.get('text')!r}, with no drop in it")
        drops[item["name"].removeprefix("drop/")] = float(found.group(1))
    if not drops:
        raise ValueError(f"{path}: the ir check has no drop/NET item")

    # The level's worst drop must agree with its rails, which guards the parsing above.
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise ValueError(f"{path} has no figure ir_drop_pct")
    if abs(figure - max(drops.values())) > 1e-4 * max(1.0, figure):
        raise ValueError(f"{path}: ir_drop_pct is {figure}, and the worst rail {max(drops.values())}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    args = parser.parse_args()

    try:
        part = rail_drops(args.part, "l1d_part")
        top = rail_drops(args.top, "l1d_top")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL: ir_total: {error}")
        return 1

    failures = 0
    if part.keys() != top.keys():
        print(f"FAIL: ir_total: the partition has rails {sorted(part)} and the top {sorted(top)}")
        failures += 1
    for rail in sorted(part.keys() & top.keys()):
        total = part[rail] + top[rail]
        verdict = "pass" if total <= TOTAL_LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}: ir_total/{rail}: partition {part[rail]:.3f} % + top {top[rail]:.3f} % = {total:.3f} %,"
              f" at most {TOTAL_LIMIT_PCT} %")
    print(f"check_ir_total: {failures} failures")
    return 1 if failures else 0


sys.exit(main())

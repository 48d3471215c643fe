import argparse
import math
import sys

TOLERANCE_PS = 5.0
COLUMNS = ["port", "direction", "check", "clock", "slack_ps"]


def read_slacks(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{path}: no header line {' '.join(COLUMNS)}")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            port, direction, check, clock, slack = fields
            slack = float(slack)
        except ValueError:
            raise ValueError(f"{path}:{number}: cannot read: {line}")
        if direction not in ("input", "output") or check not in ("setup", "hold") or not math.isfinite(slack):
            raise ValueError(f"{path}:{number}: cannot read: {line}")
        slacks[(port, direction, check, clock)] = slack
    if not slacks:
        raise ValueError(f"{path}: no port slacks")
    return slacks


def groups(slacks):
    worst = {}
    for (port, direction, check, clock), slack in slacks.items():
        key = (direction, check, clock)
        worst[key] = min(slack, worst.get(key, slack))
    return worst


def compare(corner, project, view, out):
    failures = []
    project_groups, view_groups = groups(project), groups(view)
    for key in sorted(set(project_groups) | set(view_groups)):
        direction, check, clock = key
        if key not in project_groups or key not in view_groups:
            failures.append(f"{corner} {direction} {check} {clock}: only in the "
                            f"{'view' if key in view_groups else 'project'} SDC")
            continue
        difference = view_groups[key] - project_groups[key]
        verdict = "ok" if abs(difference) <= TOLERANCE_PS else "FAIL"
        out.append(f"{corner:<6} {direction:<7} {check:<6} {clock:<10} {project_groups[key]:>12.1f} "
                   f"{view_groups[key]:>12.1f} {difference:>8.1f}  {verdict}")
        if verdict == "FAIL":
            failures.append(f"{corner} {direction} {check} {clock}: worst slack differs by {difference:.1f} ps")

    ports = set(project) | set(view)
    missing = sorted(key for key in ports if key not in project or key not in view)
    differences = sorted(((abs(view[k] - project[k]), k) for k in ports if k in project and k in view), reverse=True)
    for key in missing[:10]:
        failures.append(f"{corner} port {key[0]} {key[2]} {key[3]}: only in the {'view' if key in view else 'project'} SDC")
    largest, where = differences[0] if differences else (0.0, ("-",) * 4)
    out.append(f"{corner:<6} largest port difference {largest:.1f} ps ({where[0]} {where[2]} {where[3]}), "
               f"{len(ports)} port slacks")
    for difference, key in differences:
        if difference <= TOLERANCE_PS:
            break
        failures.append(f"{corner} port {key[0]} {key[2]} {key[3]}: slack differs by {difference:.1f} ps")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "PROJECT", "VIEW"))
    args = parser.parse_args()

    out = [f"Worst port slack, mode {args.mode}: project SDC against the view SDC, ps (limit {TOLERANCE_PS:g}).",
           f"{'corner':<6} {'ports':<7} {'check':<6} {'clock':<10} {'project':>12} {'view':>12} {'diff':>8}"]
    failures = []
    for corner, project_path, view_path in args.pair:
        try:
            failures += compare(corner, read_slacks(project_path), read_slacks(view_path), out)
        except ValueError as error:
            failures.append(str(error))
    print("\n".join(out))
    if failures:
        for failure in failures[:40]:
            print(f"handoff_slack_compare: {failure}")
        print(f"handoff_slack_compare: FAIL: mode {args.mode}, {len(failures)} findings")
        sys.exit(1)
    print(f"handoff_slack_compare: PASS: mode {args.mode}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Flow against sign-off slack on the sign-off's worst endpoints."""
import argparse
import sys


def signoff_slack(path):
    """Worst slack of each endpoint in a sign-off timing table, by check."""
    slack = {"max": {}, "min": {}}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6 or fields[1] not in slack:
                sys.exit(f"correlation: unparsed line in {path}: {line.strip()}")
            check, endpoint, value = fields[1], fields[5], float(fields[4])
            if endpoint not in slack[check] or value < slack[check][endpoint]:
                slack[check][endpoint] = value
    if not slack["max"] or not slack["min"]:
        sys.exit(f"correlation: {path} holds no setup or no hold slack")
    return slack


def endpoints(args):
    slack = signoff_slack(args.signoff)
    with open(args.out, "w") as out:
        for check in ("max", "min"):
            worst = sorted(slack[check].items(), key=lambda item: item[1])[: args.count]
            for endpoint, _ in worst:
                out.write(f"{check}\t{endpoint}\n")


def compare(args):
    slack = signoff_slack(args.signoff)
    flow = {"max": {}, "min": {}}
    with open(args.flow) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in flow:
                sys.exit(f"correlation: unparsed line in {args.flow}: {line.strip()}")
            flow[fields[0]][fields[1]] = float(fields[2])
    rows = []
    for check in ("max", "min"):
        if not flow[check]:
            sys.exit(f"correlation: {args.flow} holds no {check} slack")
        differences = []
        for endpoint, value in flow[check].items():
            if args.no_ports and "/" not in endpoint:
                continue
            if endpoint not in slack[check]:
                sys.exit(f"correlation: {endpoint} has no {check} slack in {args.signoff}")
            differences.append(value - slack[check][endpoint])
        mean = sum(differences) / len(differences)
        worst = max(differences, key=abs)
        rows.append((check, len(differences), mean, worst))
        name = "setup" if check == "max" else "hold"
        print(f"{args.label}\t{name}\t{len(differences)}\t{mean:+.3f}\t{worst:+.3f}")
    if args.limit is not None:
        over = [row for row in rows if abs(row[3]) > args.limit]
        if over:
            sys.exit(f"correlation: {args.label} differs by more than {args.limit} ns")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
pick = commands.add_parser("endpoints")
pick.add_argument("signoff")
pick.add_argument("out")
pick.add_argument("--count", type=int, default=200)
pick.set_defaults(run=endpoints)
table = commands.add_parser("compare")
table.add_argument("signoff")
table.add_argument("flow")
table.add_argument("--label", default="")
table.add_argument("--limit", type=float)
table.add_argument("--no-ports", action="store_true", help="leave out endpoints at ports")
table.set_defaults(run=compare)
arguments = parser.parse_args()
arguments.run(arguments)

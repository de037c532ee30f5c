"""Compare a round's endpoint slacks with sign-off's, endpoint by endpoint."""
import argparse
import sys

FIELDS = 7
SIDES = {"setup": "max", "hold": "min"}


class ParseError(Exception):
    pass


def read_slacks(path):
    """Slack lines of a timing table: (side, role, endpoint) -> (slack_ns, startpoint), and the worst per side."""
    slacks = {}
    worst = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in ("slack", "worst"):
                continue
            try:
                if fields[0] == "worst":
                    if len(fields) != 3 or fields[1] not in ("max", "min"):
                        raise ValueError("expected: worst, max or min, slack")
                    worst[fields[1]] = float(fields[2])
                    continue
                if len(fields) != FIELDS or fields[1] not in ("max", "min") or not fields[5]:
                    raise ValueError(f"expected {FIELDS} fields: slack, max or min, role, port, slack, endpoint, startpoint")
                slack = float(fields[4])
            except ValueError as error:
                raise ParseError(f"{path}:{number}: {error}: {line.rstrip()!r}") from None
            key = (fields[1], fields[2], fields[5])
            if key not in slacks or slack < slacks[key][0]:
                slacks[key] = (slack, fields[6])
    return slacks, worst


def compare(signoff, round_, side, count):
    """Rows for sign-off's worst endpoints on one side, and the endpoints that the round lacks."""
    ends = sorted(((slack, key) for key, (slack, _) in signoff.items() if key[0] == side), key=lambda item: item[0])
    rows = []
    missing = []
    for slack, key in ends[:count]:
        if key not in round_:
            missing.append(key)
            continue
        rows.append((key, slack, round_[key][0]))
    return rows, missing


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of one mode and corner")
    parser.add_argument("--round", required=True, help="the round's endpoint table of the same corner")
    parser.add_argument("--check", choices=sorted(SIDES), required=True)
    parser.add_argument("--count", type=int, default=50, help="sign-off's worst endpoints to compare")
    parser.add_argument("--limit-ps", type=float, help="largest difference allowed")
    options = parser.parse_args(arguments)
    side = SIDES[options.check]

    try:
        signoff, signoff_worst = read_slacks(options.signoff)
        round_, round_worst = read_slacks(options.round)
    except (OSError, ParseError) as error:
        print(f"FAIL: {error}")
        return 1
    failed = []
    for name, worst in ((options.signoff, signoff_worst), (options.round, round_worst)):
        if side not in worst:
            failed.append(f"{name} has no worst {side} slack (cut short?)")

    rows, missing = compare(signoff, round_, side, options.count)
    if not rows and not missing:
        failed.append(f"{options.signoff} has no {options.check} endpoints")
    print(f"{'sign-off ps':>12} {'round ps':>10} {'diff ps':>8}  role  endpoint")
    largest = 0.0
    for (_, role, endpoint), reference, value in rows:
        difference = (value - reference) * 1000
        largest = max(largest, abs(difference))
        print(f"{reference * 1000:12.1f} {value * 1000:10.1f} {difference:+8.1f}  {role}  {endpoint}")
    for _, role, endpoint in missing:
        failed.append(f"the round has no {role} slack at {endpoint}")
    if side in signoff_worst and side in round_worst:
        print(f"worst {options.check}: sign-off {signoff_worst[side] * 1000:.1f} ps, round {round_worst[side] * 1000:.1f} ps")
    print(f"{len(rows)} endpoints compared, max |diff| {largest:.1f} ps")
    if options.limit_ps is not None and largest > options.limit_ps:
        failed.append(f"max |diff| {largest:.1f} ps exceeds {options.limit_ps} ps")

    for reason in failed:
        print(f"FAIL: {reason}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

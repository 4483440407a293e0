#!/usr/bin/env python3
"""Group failing setup endpoints by start and end unit, worst first."""
import argparse
import collections
import re


def unit(name):
    units = re.findall(r'u_[a-z0-9_]+', name)
    if units:
        return '.'.join(units[:2])
    return name.split('[')[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('paths', help='slack, startpoint and endpoint per line, tab separated')
    parser.add_argument('--rows', type=int, default=40)
    args = parser.parse_args()

    count = collections.Counter()
    worst = {}
    total = 0.0
    with open(args.paths) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3:
                raise SystemExit(f'{args.paths}:{number}: expected three fields')
            slack = float(fields[0])
            key = (unit(fields[1]), unit(fields[2]))
            count[key] += 1
            total += slack
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, fields[1], fields[2])

    print(f'{sum(count.values())} failing endpoints, TNS {total:.0f} ps')
    print(f'{"worst":>8} {"ends":>6}  {"from":28} {"to":28} example')
    for key, (slack, start, end) in sorted(worst.items(), key=lambda item: item[1][0])[:args.rows]:
        print(f'{slack:8.1f} {count[key]:6d}  {key[0]:28} {key[1]:28} {start} -> {end}')


if __name__ == '__main__':
    main()

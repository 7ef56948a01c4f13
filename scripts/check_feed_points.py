#!/usr/bin/env python3
"""Feed points check"""

import argparse
import json
import re
import sys


def read_sources(path):
    sources = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = re.match(r'\s*sources\.(\w+)\s*=\s*(\[.*\])\s*$', line)
            if match:
                if match.group(1) in sources:
                    raise ValueError(f'{path}:{number}: sources.{match.group(1)} given twice')
                points = json.loads(match.group(2))
                sources[match.group(1)] = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in points)
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('generated', help='sources written by make ir-feed-points')
    parser.add_argument('config', help='sign-off configuration')
    args = parser.parse_args()
    try:
        generated = read_sources(args.generated)
        committed = read_sources(args.config)
    except (OSError, ValueError) as error:
        print(f'check_feed_points: FAIL {error}')
        return 1
    failures = 0
    if not generated:
        print(f'check_feed_points: FAIL no sources in {args.generated}')
        failures += 1
    for net in sorted(set(generated) | set(committed)):
        mine = generated.get(net, [])
        theirs = committed.get(net, [])
        if mine != theirs:
            print(f'check_feed_points: FAIL {net}: {len(theirs)} points in {args.config}, '
                  f'{len(mine)} from the layout, {len(set(mine) ^ set(theirs))} differ')
            failures += 1
        else:
            print(f'check_feed_points: {net} {len(mine)} points match the layout')
    if failures:
        print('check_feed_points: FAILED: run make ir-feed-points and copy its sources into the [power] table')
        return 1
    print('check_feed_points: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())

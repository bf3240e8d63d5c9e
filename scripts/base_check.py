#!/usr/bin/env python3
# ==============================================================
# base_check.py   rebuilt DEFs against the base's digests
# ==============================================================

import argparse
import hashlib
import pathlib
import sys


def digest(path):
    md5 = hashlib.md5()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            md5.update(block)
    return md5.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--digests', required=True)
    parser.add_argument('--build', required=True)
    parser.add_argument('--replace', action='append', default=[],
                        help='NAME=PATH reads PATH in place of the build folder\'s NAME')
    args = parser.parse_args()

    replaced = dict(item.split('=', 1) for item in args.replace)
    faults = []
    checked = []

    lines = pathlib.Path(args.digests).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 32:
            faults.append(f'line {number} of {args.digests} is not a digest line')
            continue
        expected, name = fields
        path = pathlib.Path(replaced.get(name, pathlib.Path(args.build) / name))
        if not path.is_file():
            faults.append(f'{name} is missing ({path})')
            continue
        found = digest(path)
        if found != expected:
            faults.append(f'{name} differs from the base: md5 {found}, base {expected}')
        checked.append(name)

    if not checked and not faults:
        faults.append(f'{args.digests} names no DEF')
    for name in replaced:
        if name not in checked:
            faults.append(f'{name} is not in {args.digests}')

    if faults:
        for fault in faults:
            print(f'fault: {fault}')
        print(f'FAIL base: {len(faults)} faults, {len(checked)} DEFs read')
        return 1
    print(f'PASS base: {" and ".join(checked)} equal the base digests')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================
# def_splice.py   routed ECO nets spliced into the patched DEF
# ==============================================================

import argparse
import os
import re
import sys

SECTIONS = ('VIAS', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS')
WIRING = ('+ ROUTED', '+ FIXED', '+ COVER', '+ NOSHIELD')
NOT_VIAS = {'RECT', 'MASK', 'VIRTUAL', 'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}


class Def:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.lines = stream.read().split('\n')
        self.bounds = {}
        self.declared = {}
        self.entries = {}
        for index, line in enumerate(self.lines):
            words = line.split()
            if len(words) == 3 and words[0] in SECTIONS and words[2] == ';':
                start = index
                self.declared[words[0]] = int(words[1])
            elif len(words) == 2 and words[0] == 'END' and words[1] in SECTIONS:
                self.bounds[words[1]] = (start, index)
        for section in SECTIONS:
            if section not in self.bounds:
                raise SystemExit(f'FAIL splice: {path} has no {section} section')
            self.entries[section] = self.read_entries(*self.bounds[section])
            if len(self.entries[section]) != self.declared[section]:
                raise SystemExit(f'FAIL splice: {path} declares {self.declared[section]} {section} '
                                 f'and holds {len(self.entries[section])}')

    def read_entries(self, start, end):
        entries = {}
        name = None
        for line in self.lines[start + 1:end]:
            match = re.match(r'\s*- (\S+)', line)
            if match:
                name = match.group(1)
                if name in entries:
                    raise SystemExit(f'FAIL splice: {self.path} holds {name} twice')
                entries[name] = [line]
            elif name is None:
                raise SystemExit(f'FAIL splice: {self.path} has a line outside any entry: {line}')
            else:
                entries[name].append(line)
        return entries

    def outside(self):
        kept = []
        position = 0
        for section in SECTIONS:
            start, end = self.bounds[section]
            kept += self.lines[position:start]
            position = end + 1
        return kept + self.lines[position:]


def split_net(lines):
    for index, line in enumerate(lines):
        if line.strip().startswith(WIRING):
            return lines[:index], lines[index:]
    return lines, []


def header_text(lines):
    text = ' '.join(' '.join(lines).split())
    return text[:-2] if text.endswith(' ;') else text


def pin_count(lines):
    return len(re.findall(r'\(\s*\S+\s+\S+\s*\)', ' '.join(lines)))


def via_names(lines):
    names = set()
    for line in lines:
        for name in re.findall(r'\)\s+([^\s()*;]+)', line):
            if name not in NOT_VIAS:
                names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--scratch', required=True)
    parser.add_argument('--nets', required=True, help='touched nets, one a line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.nets) as stream:
        touched = [line.strip() for line in stream if line.strip() and not line.startswith('#')]
    if not touched:
        print(f'FAIL splice: {args.nets} names no net')
        return 1

    base = Def(args.base)
    patched = Def(args.patched)
    scratch = Def(args.scratch)
    faults = []

    # ----------------------------------------------------------
    # Routed wiring of the touched nets
    # ----------------------------------------------------------

    nets = dict(patched.entries['NETS'])
    vias = dict(patched.entries['VIAS'])
    wired = 0
    for name in touched:
        if name not in nets:
            faults.append(f'{name} is not in the patched DEF')
            continue
        if name not in scratch.entries['NETS']:
            faults.append(f'{name} is not in the scratch DEF')
            continue
        header, old_wiring = split_net(nets[name])
        if old_wiring:
            faults.append(f'{name} keeps wiring in the patched DEF')
            continue
        scratch_header, wiring = split_net(scratch.entries['NETS'][name])
        if header_text(header) != header_text(scratch_header):
            faults.append(f'{name} has other pins in the scratch DEF than in the patched DEF')
            continue
        if not wiring:
            if pin_count(header) >= 2:
                faults.append(f'{name} has {pin_count(header)} pins and no wiring in the scratch DEF')
            continue
        last = header[-1].rstrip()
        if not last.endswith(' ;'):
            faults.append(f'{name} does not end its header in the patched DEF')
            continue
        nets[name] = header[:-1] + [last[:-2]] + wiring
        wired += 1

        # Vias that the router made for the new wiring are carried
        # over. A name that both files define differently is a fault.
        for via in via_names(wiring):
            if via in scratch.entries['VIAS']:
                if via not in vias:
                    vias[via] = scratch.entries['VIAS'][via]
                elif vias[via] != scratch.entries['VIAS'][via]:
                    faults.append(f'via {via} of {name} differs between the scratch and patched DEFs')

    # ----------------------------------------------------------
    # Final DEF
    # ----------------------------------------------------------

    sections = {'NETS': nets, 'VIAS': vias}
    lines = []
    position = 0
    for section in SECTIONS:
        start, end = patched.bounds[section]
        lines += patched.lines[position:start]
        entries = sections.get(section, patched.entries[section])
        lines.append(f'{section} {len(entries)} ;')
        for entry in entries.values():
            lines += entry
        lines.append(f'END {section}')
        position = end + 1
    lines += patched.lines[position:]
    with open(args.out, 'w') as stream:
        stream.write('\n'.join(lines))

    # ----------------------------------------------------------
    # Untouched entries against the base
    # ----------------------------------------------------------

    final = Def(args.out)
    touched_set = set(touched)
    counts = {}
    for section in SECTIONS:
        base_entries = base.entries[section]
        final_entries = final.entries[section]
        same = 0
        for name, entry in base_entries.items():
            if section == 'NETS' and name in touched_set:
                continue
            if name not in final_entries:
                faults.append(f'{section} entry {name} is missing from the final DEF')
            elif final_entries[name] != entry:
                faults.append(f'{section} entry {name} differs from the base')
            else:
                same += 1
        for name in final_entries:
            if name in base_entries or (section == 'NETS' and name in touched_set):
                continue
            if section == 'VIAS' and name in vias and name not in patched.entries['VIAS']:
                continue
            faults.append(f'{section} entry {name} is not in the base')
        counts[section] = same

    if final.outside() != base.outside():
        faults.append('lines outside the sections differ from the base')

    # The new wiring was routed against the scratch DEF's copy of the
    # held nets, so that copy must equal the base too.
    moved = [name for name, entry in base.entries['NETS'].items()
             if name not in touched_set and scratch.entries['NETS'].get(name) != entry]
    if moved:
        faults.append(f'{len(moved)} untouched nets differ between the scratch DEF and the base, '
                      f'first {" ".join(moved[:5])}')

    for fault in faults[:50]:
        print(f'fault: {fault}')
    summary = (f'{len(touched)} touched nets ({wired} with new wiring); base entries unchanged: '
               f'{counts["COMPONENTS"]} components, {counts["PINS"]} pins, '
               f'{counts["SPECIALNETS"]} special nets, {counts["VIAS"]} vias, {counts["NETS"]} untouched nets')
    if faults:
        os.remove(args.out)
        print(f'FAIL splice: {len(faults)} faults, {summary}')
        return 1
    print(f'PASS splice: {summary}')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except OSError as error:
        print(f'FAIL splice: {error}')
        sys.exit(1)

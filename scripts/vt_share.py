#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(')
FLAVOUR = re.compile(r'_ASAP7_75t_(L|R|SL|SRAM)$')
NAMES = {'L': 'LVT', 'R': 'RVT', 'SL': 'SLVT', 'SRAM': 'SRAM'}
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'supply0', 'supply1', 'endmodule'}


def count(path, macros, depth):
    flavours = Counter()
    others = Counter()
    modules_by_instance = Counter()
    modules = 0
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == 'module':
            modules += 1
        if word in KEYWORDS or word.startswith('endmodule'):
            continue
        match = CELL.match(statement)
        if not match or statement.count('(') != statement.count(')'):
            sys.exit(f'vt_share: cannot read this statement of {path}: {statement[:80]}')
        master = match.group(1)
        instance = match.group(2).lstrip('\\')
        flavour = FLAVOUR.search(master)
        if flavour and PHYSICAL.match(master):
            others['tap, fill and decap'] += 1
        elif flavour:
            flavours[NAMES[flavour.group(1)]] += 1
            parts = instance.split('.')
            owner = '.'.join(parts[:min(depth, len(parts) - 1)]) or 'top level'
            modules_by_instance[owner] += 1
        elif any(re.fullmatch(pattern.replace('*', '.*'), master) for pattern in macros):
            others[master] += 1
        else:
            sys.exit(f'vt_share: {master} is neither an ASAP7 cell nor a listed macro')
    if modules != 1:
        sys.exit(f'vt_share: {path} holds {modules} modules; a flat netlist is needed')
    return flavours, others, modules_by_instance


def main():
    parser = argparse.ArgumentParser(description='Cells of a flat netlist by threshold voltage, and the SLVT share.')
    parser.add_argument('netlist')
    parser.add_argument('--max-slvt', type=float, default=28.0, help='largest SLVT share, percent of cells')
    parser.add_argument('--macro', action='append', default=['fakeram7_*'])
    parser.add_argument('--depth', type=int, default=1, help='levels of instance names to group the cells by')
    args = parser.parse_args()

    flavours, others, owners = count(args.netlist, args.macro, args.depth)
    cells = sum(flavours.values())
    if cells == 0:
        sys.exit(f'vt_share: no standard cells in {args.netlist}')

    print(f'{"flavour":8} {"cells":>8} {"share":>7}')
    for name in ('LVT', 'RVT', 'SLVT', 'SRAM'):
        print(f'{name:8} {flavours[name]:8d} {100.0 * flavours[name] / cells:6.1f}%')
    print(f'{"total":8} {cells:8d}')
    for master, number in sorted(others.items()):
        print(f'{master:8} {number:8d} (not counted)')
    print()
    width = max(len(owner) for owner in owners)
    print(f'{"instance":{width}} {"cells":>8}')
    for owner, number in owners.most_common():
        print(f'{owner:{width}} {number:8d}')
    print()

    share = 100.0 * flavours['SLVT'] / cells
    if share > args.max_slvt:
        print(f'FAIL: SLVT is {share:.1f}% of cells, above {args.max_slvt:.0f}%')
        return 1
    print(f'PASS: SLVT is {share:.1f}% of cells, at most {args.max_slvt:.0f}%')
    return 0


if __name__ == '__main__':
    sys.exit(main())

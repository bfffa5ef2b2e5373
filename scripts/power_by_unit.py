#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
FIGURES = ['power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw',
           'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw']
KINDS = ['SRAM macros', 'clock tree', 'registers', 'clock gates', 'hold buffers', 'logic', 'tap, fill and decap']
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'supply0', 'supply1', 'endmodule'}
OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'CON', 'SN', 'H', 'L', 'rd_out'}
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
REGISTER = re.compile(r'^(DFF|SDF|ASYNC_DFF|DHL|DLL)')
REPEATER = re.compile(r'^(BUF|INV|HB|CKINV)')
HOLD_NAME = re.compile(r'^hold\d+$')
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+\'[bhdo][0-9a-fA-FxXzZ_]+|[().,{}]|\S')
TOLERANCE_MW = 0.005


def fail(message):
    sys.exit(f'power_by_unit: {message}')


def milliwatts(value):
    return value * 1e3


# SIGN-OFF OUTPUT

def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != COLUMNS:
            fail(f'{path}: header {header} is not {COLUMNS}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(COLUMNS):
                fail(f'{path}:{number}: {len(fields)} columns, {len(COLUMNS)} expected')
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f'{path}:{number}: a power column is not a number: {line.strip()}')
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f'{path}:{number}: the parts do not add up to total_w')
            if fields[0] in rows:
                fail(f'{path}:{number}: {fields[0]} appears twice')
            rows[fields[0]] = {'cell': fields[1], 'internal': internal, 'switching': switching,
                               'leakage': leakage, 'total': total}
    if not rows:
        fail(f'{path}: no instances')
    return rows


def read_figures(path):
    figures = json.loads(Path(path).read_text()).get('figures', {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f'{path}: no figure {", ".join(missing)}')
    return figures


def read_fixed_macro_power(path):
    with open(path, 'rb') as handle:
        limits = tomllib.load(handle)
    fixed = limits.get('power', {}).get('macro_mw')
    if not fixed:
        fail(f'{path}: no [power] macro_mw table')
    return fixed


def read_activity(path, wanted):
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = ACTIVITY.match(line.rstrip('\n'))
            if not match and line.startswith('foreach ') and found:
                break
            if not match:
                fail(f'{path}:{number}: cannot read {line.strip()[:80]}')
            name = re.sub(r'\\(.)', r'\1', match.group(1))
            if name in wanted:
                found[name] = (float(match.group(2)), float(match.group(3)))
    missing = sorted(wanted - found.keys())
    if missing:
        fail(f'{path}: no activity for {", ".join(missing[:4])}')
    return found


def clock_pin_energy(path):
    """The macro's name, clock pin and the pJ that each clock edge costs on it."""
    text = Path(path).read_text()
    library = re.search(r'^\s*library\s*\(\s*"?(\w+)', text, re.M)
    volts = re.search(r'voltage_unit\s*:\s*"1V"', text)
    farads = re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)', text, re.I)
    if not (library and volts and farads):
        fail(f'{path}: no library name, or units other than 1 V and 1 pF')
    for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = text[pin.end():]
        following = re.search(r'\n\s*(pin|bus)\s*\(', body)
        body = body[:following.start()] if following else body
        if not re.search(r'\bclock\s*:\s*true', body):
            continue
        energies = []
        for edge in ('rise_power', 'fall_power'):
            table = re.search(edge + r'\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*"([^"]+)"', body)
            if not table:
                fail(f'{path}: clock pin {pin.group(1)} has no {edge}')
            values = [float(value) for value in table.group(1).split(',')]
            if max(values) - min(values) > 1e-9:
                fail(f'{path}: {edge} of {pin.group(1)} depends on slew, so one energy per edge cannot be given')
            energies.append(values[0])
        if abs(energies[0] - energies[1]) > 1e-9:
            fail(f'{path}: rise and fall energy of {pin.group(1)} differ')
        return library.group(1), pin.group(1), energies[0]
    fail(f'{path}: no clock pin')


# NETLIST

def read_netlist(path):
    """Each instance's master and pins, and the loads of each net."""
    text = Path(path).read_text()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    masters = {}
    drives = defaultdict(list)
    loads = defaultdict(list)
    modules = 0
    for statement in text.split(';'):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == 'module':
            modules += 1
        if tokens[0] in KEYWORDS:
            continue
        if len(tokens) < 4 or tokens[2] != '(' or tokens[-1] != ')':
            fail(f'{path}: cannot read this statement: {statement.strip()[:80]}')
        master, name = tokens[0], tokens[1].lstrip('\\')
        masters[name] = master
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ',':
                position += 1
                continue
            if tokens[position] != '.' or tokens[position + 2] != '(':
                fail(f'{path}: cannot read the pins of {name}')
            pin = tokens[position + 1]
            depth = 0
            position += 3
            nets = []
            while depth > 0 or tokens[position] != ')':
                token = tokens[position]
                if token == '{':
                    depth += 1
                elif token == '}':
                    depth -= 1
                elif token not in {',', '(', ')'} and not re.match(r"\d+'", token):
                    nets.append(token.lstrip('\\'))
                position += 1
            position += 1
            target = drives if pin in OUTPUT_PINS else loads
            for net in nets:
                target[net].append((name, pin))
    if modules != 1:
        fail(f'{path} holds {modules} modules; a flat netlist is needed')
    outputs = defaultdict(list)
    for net, drivers in drives.items():
        for name, pin in drivers:
            outputs[name].append(net)
    return masters, outputs, loads


def trace_clock(masters, outputs, loads, port):
    """Cells of the clock tree, and for every clocked pin whether an ICG is ahead of it."""
    tree = set()
    sinks = {}
    queue = [(port, False)]
    seen = set()
    while queue:
        net, gated = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master = masters[name]
            if master.startswith('ICG') and pin == 'CLK':
                sinks[name] = gated
                queue += [(following, True) for following in outputs[name]]
            elif REGISTER.match(master) or master.startswith('fakeram'):
                sinks[name] = gated
            else:
                tree.add(name)
                queue += [(following, gated) for following in outputs[name]]
    if not sinks:
        fail(f'no register is clocked from the port {port}')
    return tree, sinks


def kind_of(name, master, tree):
    if master.startswith('fakeram'):
        return 'SRAM macros'
    if PHYSICAL.match(master):
        return 'tap, fill and decap'
    if name in tree:
        return 'clock tree'
    if master.startswith('ICG'):
        return 'clock gates'
    if REGISTER.match(master):
        return 'registers'
    if HOLD_NAME.match(name) and REPEATER.match(master):
        return 'hold buffers'
    return 'logic'


def unit_of(name, top, depth):
    parts = name.split('.')[:-1]
    skip = 1 if top and parts and parts[0] == top else 0
    return '.'.join(parts[:skip + depth]) if len(parts) > skip else None


def attribute(masters, outputs, loads, name, top, depth):
    """The unit that a cell of the top level drives, through other cells of the top level."""
    units = Counter()
    queue = [name]
    seen = {name}
    while queue and len(seen) < 200:
        current = queue.pop(0)
        for net in outputs[current]:
            for load, pin in loads.get(net, []):
                unit = unit_of(load, top, depth)
                if unit:
                    units[unit] += 1
                elif load not in seen:
                    seen.add(load)
                    queue.append(load)
    return units.most_common(1)[0][0] if units else 'ports'


# TABLES

def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title)
    print('  '.join(f'{text:<{widths[0]}}' if column == 0 else f'{text:>{widths[column]}}'
                    for column, text in enumerate(header)))
    for row in rows:
        print('  '.join(f'{text:<{widths[0]}}' if column == 0 else f'{text:>{widths[column]}}'
                        for column, text in enumerate(row)))
    print()


def main():
    parser = argparse.ArgumentParser(description="Sign-off's power by instance, summed by unit and by kind.")
    parser.add_argument('signoff', help="the level's sign-off output folder (report.json, power/, activity/)")
    parser.add_argument('--netlist', required=True, help='final flat netlist of the same layout')
    parser.add_argument('--limits', required=True, help="the level's limits file, for the fixed power of each macro")
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--depth', type=int, default=2, help='levels of instance names below the top that make a unit')
    parser.add_argument('--units', type=int, default=12, help='units to print, largest first')
    args = parser.parse_args()
    folder = Path(args.signoff)

    figures = read_figures(folder / 'report.json')
    rows = read_instances(folder / 'power' / 'instances.tsv')
    fixed = read_fixed_macro_power(args.limits)
    energies = {}
    for path in sorted((folder / 'power').glob('macro*.lib')):
        library, pin, energy = clock_pin_energy(path)
        energies[library] = (pin, energy)
    masters, outputs, loads = read_netlist(args.netlist)

    # Both sides name the same cells
    for name, row in rows.items():
        if name not in masters and not PHYSICAL.match(row['cell']):
            fail(f'{name} of the power table is not in {args.netlist}')
        if name in masters and masters[name] != row['cell']:
            fail(f'{name} is a {row["cell"]} in the power table and a {masters[name]} in the netlist')
    missing = [name for name in masters if name not in rows]
    if missing:
        fail(f'{len(missing)} cells of the netlist have no power, such as {missing[0]}')

    tops = {name.split('.')[0] for name in masters if '.' in name}
    top = tops.pop() if len(tops) == 1 else None
    tree, sinks = trace_clock(masters, outputs, loads, args.clock)

    # SRAM macros
    macros = sorted(name for name, row in rows.items() if row['cell'].startswith('fakeram'))
    for name in macros:
        if rows[name]['cell'] not in fixed or rows[name]['cell'] not in energies:
            fail(f'{name}: {rows[name]["cell"]} has no fixed power in the limits or no view in the power folder')
    wanted = {f'{name}.{energies[rows[name]["cell"]][0]}' for name in macros} | {f'{name}.ce_in' for name in macros}
    activity = read_activity(folder / 'activity' / 'activity.tcl', wanted)
    macro_rows = []
    sums = Counter()
    for name in macros:
        row = rows[name]
        pin, energy = energies[row['cell']]
        edges, _ = activity[f'{name}.{pin}']
        _, duty = activity[f'{name}.ce_in']
        clock_pin = energy * 1e-12 * edges
        if clock_pin > row['internal'] * (1 + 1e-6):
            fail(f'{name}: clock-pin power {clock_pin} W is above its internal power {row["internal"]} W')
        saving = clock_pin * (1 - duty)
        parts = {'clock pin': milliwatts(clock_pin), 'access': milliwatts(row['internal'] - clock_pin),
                 'switching': milliwatts(row['switching']), 'leakage': milliwatts(row['leakage']),
                 'fixed': fixed[row['cell']], 'gated saving': milliwatts(saving)}
        parts['total'] = milliwatts(row['total']) + parts['fixed']
        sums.update(parts)
        macro_rows.append([name, row['cell'], f'{16 * duty:.2f}'] + [f'{parts[key]:.3f}' for key in
                          ('clock pin', 'access', 'switching', 'leakage', 'fixed', 'total', 'gated saving')])
    macro_rows.append(['all macros', '', ''] + [f'{sums[key]:.3f}' for key in
                      ('clock pin', 'access', 'switching', 'leakage', 'fixed', 'total', 'gated saving')])
    clock_rate = activity[f'{macros[0]}.{energies[rows[macros[0]]["cell"]][0]}'][0] / 2
    print(f'clock {clock_rate / 1e9:.4f} GHz on the macro clock pins in the workload')
    print()
    table('SRAM macros (mW; accesses are enabled cycles in 16 from the ce_in duty; saving at that duty with a gated clock)',
          ['macro', 'cell', 'access/16', 'clock pin', 'access', 'switching', 'leakage', 'fixed', 'total', 'gated saving'],
          macro_rows)

    # By kind
    kinds = defaultdict(Counter)
    units = defaultdict(Counter)
    for name, row in rows.items():
        kind = kind_of(name, row['cell'], tree)
        power = {'internal': row['internal'], 'switching': row['switching'], 'leakage': row['leakage'],
                 'total': row['total'], 'cells': 1}
        if kind == 'SRAM macros':
            power['fixed'] = fixed[row['cell']] / 1e3
            power['total'] += power['fixed']
        kinds[kind].update(power)
        if kind == 'clock tree':
            unit = 'clock tree'
        elif kind == 'tap, fill and decap':
            continue
        else:
            unit = unit_of(name, top, args.depth) or attribute(masters, outputs, loads, name, top, args.depth)
        units[unit].update(power)
        units[unit].update({kind: power['total']})
    grand = sum(kinds[kind]['total'] for kind in KINDS)
    kind_rows = [[kind, kinds[kind]['cells'], f'{milliwatts(kinds[kind]["internal"]):.3f}',
                  f'{milliwatts(kinds[kind]["switching"]):.3f}', f'{milliwatts(kinds[kind]["leakage"]):.3f}',
                  f'{milliwatts(kinds[kind]["fixed"]):.3f}', f'{milliwatts(kinds[kind]["total"]):.3f}',
                  f'{100 * kinds[kind]["total"] / grand:.1f}'] for kind in KINDS]
    kind_rows.append(['all', sum(kinds[kind]['cells'] for kind in KINDS),
                      *(f'{milliwatts(sum(kinds[kind][part] for kind in KINDS)):.3f}'
                        for part in ('internal', 'switching', 'leakage', 'fixed', 'total')), '100.0'])
    table('By kind (mW)', ['kind', 'cells', 'internal', 'switching', 'leakage', 'fixed', 'total', 'share %'], kind_rows)

    # Register clocking
    flops = [name for name in rows if kind_of(name, rows[name]['cell'], tree) == 'registers']
    unclocked = [name for name in flops if name not in sinks]
    if unclocked:
        fail(f'{len(unclocked)} registers are not on the clock from {args.clock}, such as {unclocked[0]}')
    gated = [name for name in flops if sinks[name]]
    ungated = [name for name in flops if not sinks[name]]
    table('Registers by clock (mW)', ['clock', 'registers', 'total'],
          [['behind a clock gate', len(gated), f'{milliwatts(sum(rows[name]["total"] for name in gated)):.3f}'],
           ['ungated', len(ungated), f'{milliwatts(sum(rows[name]["total"] for name in ungated)):.3f}']])
    ungated_units = defaultdict(Counter)
    for name in ungated:
        ungated_units[unit_of(name, top, args.depth) or 'top level'].update({'cells': 1, 'total': rows[name]['total']})
    order = sorted(ungated_units, key=lambda unit: -ungated_units[unit]['total'])[:args.units]
    table('Ungated registers by unit (mW)', ['unit', 'registers', 'total'],
          [[unit, ungated_units[unit]['cells'], f'{milliwatts(ungated_units[unit]["total"]):.3f}'] for unit in order])

    # By unit
    order = sorted(units, key=lambda unit: -units[unit]['total'])
    shown = order[:args.units]
    columns = ['SRAM macros', 'registers', 'clock gates', 'hold buffers', 'logic', 'clock tree']
    unit_rows = [[unit, units[unit]['cells']] + [f'{milliwatts(units[unit][kind]):.3f}' for kind in columns]
                 + [f'{milliwatts(units[unit]["total"]):.3f}'] for unit in shown]
    rest = order[args.units:]
    if rest:
        unit_rows.append([f'{len(rest)} other units', sum(units[unit]['cells'] for unit in rest)]
                         + [f'{milliwatts(sum(units[unit][kind] for unit in rest)):.3f}' for kind in columns]
                         + [f'{milliwatts(sum(units[unit]["total"] for unit in rest)):.3f}'])
    table('By unit (mW; cells of the top level count with the unit that they drive)',
          ['unit', 'cells'] + columns + ['total'], unit_rows)

    # Against sign-off's figures
    checks = [('power_mw', grand),
              ('internal_power_mw', sum(row['internal'] for row in rows.values())),
              ('switching_power_mw', sum(row['switching'] for row in rows.values())),
              ('leakage_power_mw', sum(row['leakage'] for row in rows.values())),
              ('macro_power_mw', kinds['SRAM macros']['total'])]
    groups = [('clock_power_mw', ['clock tree', 'clock gates']), ('sequential_power_mw', ['registers']),
              ('combinational_power_mw', ['hold buffers', 'logic', 'tap, fill and decap'])]
    checks += [(figure, sum(kinds[kind]['total'] for kind in members)) for figure, members in groups]
    wrong = 0
    check_rows = []
    for figure, watts in checks:
        difference = milliwatts(watts) - figures[figure]
        wrong += abs(difference) > TOLERANCE_MW
        check_rows.append([figure, f'{figures[figure]:.4f}', f'{milliwatts(watts):.4f}', f'{difference:+.4f}',
                           'ok' if abs(difference) <= TOLERANCE_MW else 'MISMATCH'])
    table(f'Sums against sign-off (mW, within {TOLERANCE_MW})', ['figure', 'sign-off', 'summed', 'difference', ''],
          check_rows)
    if wrong:
        fail(f'{wrong} sums differ from sign-off by more than {TOLERANCE_MW} mW')
    print('power sums match sign-off')


if __name__ == '__main__':
    main()

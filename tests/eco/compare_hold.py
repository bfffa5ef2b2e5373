"""Pairs the ECO session's hold slack at each endpoint with sign-off's, from its sta.tsv facts."""
import re
import statistics
import sys

ROW = re.compile(r'^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)')


def session_slacks(path):
    slacks = {}
    for line in open(path):
        match = ROW.match(line)
        if match:
            slacks[match.group(1)] = float(match.group(2))
    if not slacks:
        sys.exit(f'compare_hold: no endpoint rows in {path}')
    return slacks


def signoff_slacks(path):
    slacks = {}
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'slack' and fields[1] == 'min':
            slacks[fields[5]] = min(slacks.get(fields[5], float('inf')), float(fields[4]) * 1000)
    if not slacks:
        sys.exit(f'compare_hold: no hold slack in {path}')
    return slacks


report, signoff_dir, table = sys.argv[1:4]
session = {corner: session_slacks(f'{report}_{corner}.rpt') for corner in ('slow', 'fast')}
signoff = {corner: [signoff_slacks(f'{signoff_dir}/timing/{mode}/{corner}/sta.tsv') for mode in ('func', 'shift')]
           for corner in ('SS', 'FF')}
rows = []
for name in sorted(session['fast']):
    signoff_ss = min(mode.get(name, float('inf')) for mode in signoff['SS'])
    signoff_ff = min(mode.get(name, float('inf')) for mode in signoff['FF'])
    if name not in session['slow'] or signoff_ss == float('inf') or signoff_ff == float('inf'):
        sys.exit(f'compare_hold: {name} is missing from a report')
    rows.append((name, session['slow'][name], session['fast'][name], signoff_ss, signoff_ff))
with open(table, 'w') as out:
    out.write('endpoint\tsession_SS\tsession_FF\tsignoff_SS\tsignoff_FF\n')
    for row in rows:
        out.write('%s\t%.2f\t%.2f\t%.2f\t%.2f\n' % row)
for label, index in (('SS', 1), ('FF', 2)):
    session_values = [row[index] for row in rows]
    difference = [row[index + 2] - row[index] for row in rows]
    print(f'{label}: session {min(session_values):.2f} to {max(session_values):.2f} ps, '
          f'sign-off minus session {min(difference):+.2f} to {max(difference):+.2f} ps '
          f'(median {statistics.median(difference):+.2f})')
print(f'compare_hold: {len(rows)} endpoints')

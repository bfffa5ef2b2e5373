#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

PRIMITIVE = re.compile(r'^primitive\s+(\w+).*?^endprimitive\s*', re.S | re.M)
FLAVOURS = ('R', 'L', 'SL')


def main():
    parser = argparse.ArgumentParser(description='Simulation models of the ASAP7 cells in every threshold flavour.')
    parser.add_argument('out_dir')
    args = parser.parse_args()

    # The kit ships behavioural models of the RVT cells only, and each file repeats the same UDPs.
    # The LVT and SLVT cells behave alike, so the RVT models are renamed for them, and every UDP
    # is written once.
    kit = os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/verilog/stdcell')
    sources = sorted(glob.glob(os.path.join(kit, 'asap7sc7p5t_*_RVT_TT_*.v'))) + [os.path.join(kit, 'empty.v')]
    if len(sources) != 6 or not all(os.path.isfile(source) for source in sources):
        sys.exit(f'cell_models: expected five RVT model files and empty.v in {kit}')

    os.makedirs(args.out_dir, exist_ok=True)
    primitives = {}
    written = []
    for source in sources:
        text = open(source).read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        text = PRIMITIVE.sub('', text)
        stem = os.path.splitext(os.path.basename(source))[0]
        for flavour in FLAVOURS:
            path = os.path.join(args.out_dir, f'{stem}_{flavour}.v')
            with open(path, 'w') as handle:
                handle.write(re.sub(r'_ASAP7_75t_R\b', f'_ASAP7_75t_{flavour}', text))
            written.append(path)
    if not primitives:
        sys.exit('cell_models: the kit models hold no UDP')
    path = os.path.join(args.out_dir, 'primitives.v')
    with open(path, 'w') as handle:
        handle.write('\n'.join(primitives.values()))
    written.append(path)

    with open(os.path.join(args.out_dir, 'cells.f'), 'w') as handle:
        handle.write('\n'.join(written) + '\n')


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Compares the wire parasitics of two SPEF files of one netlist, net by net.

The first file is the estimate (for example ``estimate_parasitics -global_routing -spef_file``), the second the
extraction of the detailed route. For each group of nets (the regressor bank, the lanes, the rest) and for each size
of estimated capacitance, it prints the number of nets and the 10th, 25th, 50th, 75th and 90th percentiles of the
ratio extracted / estimated of total capacitance and of total resistance.

Both files must name the same nets; a net that only one of them holds, a unit that is not read, a line of a
resistance section that does not parse or a file without nets stops the script with exit status 1.
"""

import argparse
import sys

CAP_UNITS = {'FF': 1e-15, 'PF': 1e-12, 'NF': 1e-9}
RES_UNITS = {'OHM': 1.0, 'KOHM': 1e3}
SIZES = ((0.0, 5e-15, 'up to 5 fF'), (5e-15, 10e-15, '5 to 10 fF'), (10e-15, float('inf'), 'over 10 fF'))


class SpefError(Exception):
    pass


def unit(words, table, path, number):
    if len(words) != 3 or words[2].upper() not in table:
        raise SpefError(f'{path}:{number}: unit not read: {" ".join(words)}')
    return float(words[1]) * table[words[2].upper()]


def read_spef(path):
    """Returns {net name without escapes: [capacitance in F, resistance in ohm]}."""
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == '*C_UNIT':
                cap_unit = unit(words, CAP_UNITS, path, number)
            elif key == '*R_UNIT':
                res_unit = unit(words, RES_UNITS, path, number)
            elif key == '*NAME_MAP':
                section = 'map'
            elif key == '*D_NET':
                if cap_unit is None or res_unit is None:
                    raise SpefError(f'{path}:{number}: a net before the capacitance and resistance units')
                if len(words) < 3:
                    raise SpefError(f'{path}:{number}: net line not read: {line.strip()}')
                name = names.get(words[1], words[1]).replace('\\', '')
                if name in nets:
                    raise SpefError(f'{path}:{number}: net {name} twice')
                current = nets[name] = [float(words[2]) * cap_unit, 0.0]
                section = None
            elif key == '*RES':
                if current is None:
                    raise SpefError(f'{path}:{number}: resistance section outside a net')
                section = 'res'
            elif key in ('*CONN', '*CAP'):
                section = None
            elif key == '*END':
                current = None
                section = None
            elif section == 'map':
                if key.startswith('*') and len(words) == 2:
                    names[key] = words[1]
                else:
                    section = None
            elif section == 'res':
                if len(words) != 4:
                    raise SpefError(f'{path}:{number}: resistance line not read: {line.strip()}')
                try:
                    current[1] += float(words[3]) * res_unit
                except ValueError:
                    raise SpefError(f'{path}:{number}: resistance line not read: {line.strip()}') from None
    if not nets:
        raise SpefError(f'{path}: no nets')
    return nets


def group(name):
    top = name.split('/')[0]
    if top == 'u_regressor_bank':
        return 'bank'
    if top.startswith('gen_lane['):
        return 'lanes'
    return 'rest'


def percentiles(values):
    values = sorted(values)
    last = len(values) - 1
    return [values[round(p * last)] for p in (0.10, 0.25, 0.50, 0.75, 0.90)]


def compare(estimate, extracted):
    only = sorted(set(estimate) ^ set(extracted))
    if only:
        raise SpefError(f'{len(only)} nets in one file only, first {only[0]}')
    rows = {}
    for name, (cap, res) in estimate.items():
        if cap <= 0.0:
            continue
        low = next(label for low, high, label in SIZES if low <= cap < high)
        row = rows.setdefault((group(name), low), ([], []))
        row[0].append(extracted[name][0] / cap)
        if res > 0.0:
            row[1].append(extracted[name][1] / res)
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('estimate')
    parser.add_argument('extracted')
    args = parser.parse_args(argv)
    try:
        rows = compare(read_spef(args.estimate), read_spef(args.extracted))
    except (SpefError, OSError, ValueError) as error:
        print(f'rc_correlation: {error}', file=sys.stderr)
        return 1
    print(f'{"group":6} {"estimate":11} {"nets":>7}  {"capacitance ratio p10 p25 p50 p75 p90":40}  resistance ratio')
    for group_name in ('bank', 'lanes', 'rest'):
        for _, _, label in SIZES:
            if (group_name, label) not in rows:
                continue
            caps, ress = rows[(group_name, label)]
            cap_text = ' '.join(f'{v:.2f}' for v in percentiles(caps))
            res_text = ' '.join(f'{v:.2f}' for v in percentiles(ress)) if ress else '-'
            print(f'{group_name:6} {label:11} {len(caps):7}  {cap_text:40}  {res_text}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

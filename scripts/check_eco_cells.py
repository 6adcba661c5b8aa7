#!/usr/bin/env python3

import argparse
import re
import sys

CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
OUTPUTS = {'Y', 'QN', 'Q', 'CON', 'SN', 'H', 'L'}
FILL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
FLOP = re.compile(r'^(SDF|DFF)')


def read_def(path):
    cells = {}
    pins = {}
    nets = {}
    section = None
    net = None
    collecting = False
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith('COMPONENTS '):
                section = 'cells'
                continue
            if text.startswith('NETS '):
                section = 'nets'
                continue
            if text.startswith('END '):
                section = None
                continue
            if section == 'cells' and text.startswith('- '):
                fields = text.split()
                place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', text)
                where = place.group(2, 3, 4) if place else None
                cells[fields[1]] = (fields[2], where)
            elif section == 'nets':
                if text.startswith('- '):
                    net = text.split()[1]
                    nets[net] = []
                    collecting = True
                    text = text[2 + len(net):]
                if collecting:
                    head = text
                    stop = re.search(r'(^|\s)(\+|;)', text)
                    if stop:
                        head = text[:stop.start()]
                        collecting = False
                    for inst, pin in CONNECTION.findall(head):
                        nets[net].append((inst, pin))
                        pins[(inst, pin)] = net
    return cells, pins, nets


def read_chains(path):
    member = {}
    index = None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields or fields[0] == '#':
                continue
            if fields[0] == 'chain':
                index = int(fields[1])
            elif index is not None:
                member[fields[0]] = index
    return member


def driver(nets, net):
    for inst, pin in nets.get(net, []):
        if inst == 'PIN' or pin in OUTPUTS:
            return inst, pin
    return None


def scan_successors(nets, net):
    return [(inst, pin) for inst, pin in nets.get(net, []) if pin in ('SI', 'D') or inst == 'PIN']


def main():
    parser = argparse.ArgumentParser(description='added and moved cells of an ECO, and its new flops')
    parser.add_argument('start', help='frozen DEF')
    parser.add_argument('eco', help="the ECO's DEF")
    parser.add_argument('--chains', required=True, help="the frozen layout's scan chain list")
    parser.add_argument('--limit-pct', type=float, default=1.0)
    args = parser.parse_args()

    start_cells, start_pins, start_nets = read_def(args.start)
    eco_cells, eco_pins, eco_nets = read_def(args.eco)
    chains = read_chains(args.chains)

    def counted(cells, name):
        master = cells[name][0]
        return not FILL.match(master) and not master.startswith('fakeram')

    base = sum(1 for name in start_cells if counted(start_cells, name))
    limit = int(base * args.limit_pct / 100)

    added = sorted(n for n in eco_cells if n not in start_cells and counted(eco_cells, n))
    removed = sorted(n for n in start_cells if n not in eco_cells and counted(start_cells, n))

    # A spare that took a register's name stands where it stood, as the same cell.
    spare_at = {start_cells[n]: n for n in removed if n.startswith('spare_')}
    renamed = {n: spare_at[eco_cells[n]] for n in added if eco_cells[n] in spare_at}
    added = [n for n in added if n not in renamed]
    removed = [n for n in removed if n not in renamed.values()]
    moved = sorted(n for n in eco_cells if n in start_cells and counted(eco_cells, n)
                   and eco_cells[n][1] != start_cells[n][1])
    resized = sorted(n for n in eco_cells if n in start_cells and counted(eco_cells, n)
                     and eco_cells[n][0] != start_cells[n][0])

    start_by_cell = {}
    for (inst, pin), net in start_pins.items():
        start_by_cell.setdefault(inst, {})[pin] = net
    eco_by_cell = {}
    for (inst, pin), net in eco_pins.items():
        eco_by_cell.setdefault(inst, {})[pin] = net
    rewired = sorted(n for n in eco_cells if n in start_cells and counted(eco_cells, n)
                     and eco_by_cell.get(n, {}) != start_by_cell.get(n, {}))

    failures = []
    changed = len(added) + len(moved)
    print(f'frozen cells {base}, limit {args.limit_pct:g}% = {limit}')
    print(f'added {len(added)}, moved {len(moved)}, removed {len(removed)}, resized {len(resized)}, '
          f'reconnected in place {len(rewired) + len(renamed)}')
    for name, spare in sorted(renamed.items()):
        print(f'  {"renamed":12s} {spare} as {name} ({eco_cells[name][0]})')
    for title, names in (('added', added), ('moved', moved), ('removed', removed), ('resized', resized),
                         ('reconnected', rewired)):
        for name in names[:40]:
            print(f'  {title:12s} {name} ({eco_cells.get(name, start_cells.get(name))[0]})')
        if len(names) > 40:
            print(f'  {title:12s} ... {len(names) - 40} more')
    if changed > limit:
        failures.append(f'{changed} cells added or moved, over the limit of {limit}')

    # NEW FLOPS
    # Spare flops are tied low, so nets driven by a tie cell are no leaves.
    def tied(net):
        source = driver(start_nets, net)
        return source is None or source[0] != 'PIN' and start_cells[source[0]][0].startswith('TIE')

    leaves = {net for (inst, pin), net in start_pins.items()
              if pin == 'CLK' and inst in start_cells and FLOP.match(start_cells[inst][0]) and not tied(net)}
    enables = {net for (inst, pin), net in start_pins.items() if pin == 'SE' and not tied(net)}
    # A flop is new when it was added or its clock, data or output changed, as a spare's do.
    flops = [n for n in eco_cells if FLOP.match(eco_cells[n][0])
             and any(eco_pins.get((n, pin)) != start_pins.get((n, pin)) for pin in ('CLK', 'D', 'QN', 'Q'))]
    print(f'new flops {len(flops)}')
    for flop in sorted(flops):
        clock = eco_pins.get((flop, 'CLK'))
        enable = eco_pins.get((flop, 'SE'))
        scan_in = eco_pins.get((flop, 'SI'))
        scan_out = eco_pins.get((flop, 'QN'))
        before = driver(eco_nets, scan_in) if scan_in else None
        after = scan_successors(eco_nets, scan_out) if scan_out else []
        problems = []
        if clock not in leaves:
            problems.append(f'clock net {clock} clocked no flop before')
        if enable not in enables:
            problems.append(f'scan enable net {enable} is not one of the scan enable nets')
        if before is None or before[0] not in chains and before[0] != 'PIN':
            problems.append(f'scan input {scan_in} does not come from a chain')
        elif len(after) != 1 or after[0][0] not in chains and after[0][0] != 'PIN':
            problems.append(f'scan output {scan_out} does not go on along a chain')
        else:
            # The two neighbours must have been next to each other before the ECO.
            if start_pins.get(after[0]) != start_pins.get(before):
                problems.append(f'{before[0]} and {after[0][0]} were not neighbours in a chain')
        where = f'chain {chains.get(before[0])}' if before and before[0] in chains else 'no chain'
        print(f'  {flop}: clock {clock}, {where}, after {before[0] if before else None}, '
              f'before {after[0][0] if len(after) == 1 else after}')
        for problem in problems:
            failures.append(f'{flop}: {problem}')

    for failure in failures:
        print(f'FAIL {failure}')
    if failures:
        print('ECO CELLS FAIL')
        return 1
    print(f'ECO CELLS PASS ({changed} of {limit} added or moved, new flops on clock leaves and chains: {len(flops)})')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------
# endpoint_classes.py  Setup endpoints by unit, start and depth
# ---------------------------------------------------------------
import argparse
import collections
import re
import sys

START = re.compile(r'^Startpoint: (\S+)')
END = re.compile(r'^Endpoint: (\S+)')
SLACK = re.compile(r'^\s*(-?\d+\.\d+)\s+slack \((VIOLATED|MET)\)')
NETWORK = re.compile(r'^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock network delay')
# A cell arc in the data path: an output pin after an input pin
ARC = re.compile(r'^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)/(\w+) \((\w+)\)$')
EDGE = re.compile(r'^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)')


def unit_of(name):
    """The top-level instance that a register or pin belongs to."""
    name = name.replace('\\', '')
    if '/' in name:
        name = name.split('/')[0]
    if '.' in name:
        return name.split('.')[0]
    if name.startswith(('dc_', 'dec_', 'ahb_', 'scan_', 'irq', 'fab_', 'core_', 'test_mode')):
        return 'ports'
    return name.split('$')[0]


def paths(text):
    """Yield one dictionary for each path of the report."""
    path = None
    for line in text.splitlines():
        match = START.match(line)
        if match:
            path = {'start': match.group(1), 'end': None, 'slack': None, 'pins': [],
                    'capture_pins': [], 'capture_edge': None, 'section': 'launch'}
            continue
        if path is None:
            continue
        match = END.match(line)
        if match:
            path['end'] = match.group(1)
            continue
        if 'data arrival time' in line and path['section'] == 'launch':
            path['section'] = 'capture'
            continue
        match = EDGE.match(line)
        if match and path['section'] == 'capture' and path['capture_edge'] is None:
            path['capture_edge'] = float(match.group(2))
        match = ARC.match(line)
        if match:
            pin = (match.group(3), match.group(4), match.group(5), float(match.group(2)))
            path['pins' if path['section'] == 'launch' else 'capture_pins'].append(pin)
        match = SLACK.match(line)
        if match:
            path['slack'] = float(match.group(1))
            yield path
            path = None


def clock_arrival(pins):
    """Clock arrival at a register or SRAM clock pin: the last clock pin
    of the section, since gates on the way have CLK pins too."""
    arrival = None
    for instance, pin, cell, time in pins:
        if pin in ('CLK', 'A_CLK', 'B_CLK') or pin.endswith('_CLK'):
            arrival = time
    return arrival


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('--below', type=float, default=0.0, help='count endpoints with less slack')
    parser.add_argument('--title', default='')
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        print('FAIL %s' % error)
        return 1

    rows = []
    for path in paths(text):
        if path['end'] is None or path['slack'] is None:
            print('FAIL a path of the report has no endpoint or slack')
            return 1
        # Levels: data-path cell outputs after the launch register's
        launch_index = None
        for index, (instance, pin, cell, arrival) in enumerate(path['pins']):
            if pin in ('CLK', 'A_CLK', 'B_CLK'):
                launch_index = index
        data = path['pins'][launch_index + 1:] if launch_index is not None else path['pins']
        outputs = [p for p in data if p[1] in ('X', 'Y', 'Q', 'Q_N', 'GCLK', 'Z', 'A_DOUT', 'B_DOUT')
                   or p[1].startswith(('A_DOUT', 'B_DOUT'))]
        levels = max(0, len(outputs) - 1)
        # Skew: capture clock arrival after its edge less the launch's
        launch = clock_arrival(path['pins'][:launch_index + 1] if launch_index is not None else [])
        capture = clock_arrival(path['capture_pins'])
        skew = None
        if launch is not None and capture is not None and path['capture_edge'] is not None:
            skew = (capture - path['capture_edge']) - launch
        rows.append({'start': path['start'], 'end': path['end'], 'slack': path['slack'],
                     'start_unit': unit_of(path['start']), 'end_unit': unit_of(path['end']),
                     'levels': levels, 'skew': skew})

    if not rows and 'No paths found' not in text and text.strip():
        print('FAIL no path of %s could be read' % args.report)
        return 1

    failing = [r for r in rows if r['slack'] < args.below]
    print('%s: %d endpoints under %.3f ns, worst %s ns' % (
        args.title or args.report, len(failing), args.below,
        '%.3f' % min(r['slack'] for r in failing) if failing else 'none'))

    # By the unit of the endpoint
    by_unit = collections.defaultdict(list)
    for row in failing:
        by_unit[row['end_unit']].append(row)
    print('%-16s %6s %8s %7s %15s  %s' % ('end unit', 'count', 'worst', 'levels', 'skew', 'worst path start'))
    for unit, group in sorted(by_unit.items(), key=lambda item: min(r['slack'] for r in item[1])):
        worst = min(group, key=lambda r: r['slack'])
        depth = sorted(r['levels'] for r in group)
        skews = sorted(r['skew'] for r in group if r['skew'] is not None)
        skew = '%+.3f..%+.3f' % (skews[0], skews[-1]) if skews else 'ideal'
        print('%-16s %6d %8.3f %3d-%-3d %15s  %s' % (unit, len(group), worst['slack'], depth[0], depth[-1],
                                                    skew, worst['start']))

    # By start and end unit
    pairs = collections.Counter((r['start_unit'], r['end_unit']) for r in failing)
    print()
    print('%-22s %-22s %6s' % ('start unit', 'end unit', 'count'))
    for (start, end), count in pairs.most_common(25):
        print('%-22s %-22s %6d' % (start, end, count))
    return 0


if __name__ == '__main__':
    sys.exit(main())

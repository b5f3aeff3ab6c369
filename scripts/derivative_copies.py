#!/usr/bin/env python3
# ---------------------------------------------------------------
# derivative_copies.py  Level copies of the top, benches and constraints
# ---------------------------------------------------------------
import argparse
import re
import sys

# ================================================================
# Levels
# ================================================================
# Each level's copies, with the top's new banner and module name, its
# tone count, and the units that it replaces for timing (block module
# name to the level's own).
LEVELS = {
    'ttr_monitor_t4': {
        'folder': 't4',
        'banner': '// ttr_monitor_t4.v  Four-tone top, written by make from ttr_monitor.v\n',
        'tones': 4,
        'replaced': {},
        'constraints': False,
    },
    'ttr_monitor_f160': {
        'folder': 'f160',
        'banner': '// ttr_monitor_f160.v  160 MHz top, written by make from ttr_monitor.v\n',
        'tones': 3,
        'replaced': {},
        'constraints': True,
    },
}

BLOCK_PERIOD = '7.14'
LEVEL_PERIOD = '6.25'

INSTANCE = re.compile(r'^(\s*)ttr_monitor dut \($')
MODULE = re.compile(r'^module ttr_monitor #\($')
TONES = re.compile(r'^  parameter TONE_COUNT = 3$')
BANNER = re.compile(r'^// ttr_monitor\.v  ')
PATCH_FILE = re.compile(r'^(---|\+\+\+) ([ab])/rtl/ttr_monitor\.v(\s.*)?$')
UNIT = re.compile(r'^(\s*)(\w+)( .*)$')
PERIOD = re.compile(r'(?<![\d.])7\.14(?![\d.])')


def copies(level):
    """Source, copy and kind of every file that the level copies."""
    name = level
    folder = LEVELS[level]['folder']
    pairs = [
        ('rtl/ttr_monitor.v', '%s/rtl/%s.v' % (folder, name), 'top'),
        ('tb/ttr_monitor_tb.sv', '%s/tb/ttr_monitor_tb.sv' % folder, 'bench'),
        ('tests/reset/ttr_reset_x_tb.sv', '%s/tests/ttr_reset_x_tb.sv' % folder, 'bench'),
        ('tests/scan/ttr_scan_shift_tb.sv', '%s/tests/ttr_scan_shift_tb.sv' % folder, 'bench'),
        ('tests/trace/ttr_replay_tb.sv', '%s/tests/ttr_replay_tb.sv' % folder, 'bench'),
        ('tests/faults/test_mode_reset.patch', '%s/tests/test_mode_reset.patch' % folder, 'patch'),
        ('tests/faults/hold_fabric_reset_clear.patch', '%s/tests/hold_fabric_reset_clear.patch' % folder, 'patch'),
    ]
    if LEVELS[level]['constraints']:
        for mode in ('func', 'shift', 'test', 'layout'):
            pairs.append(('constraints/ttr_monitor.%s.sdc' % mode,
                          '%s/constraints/ttr_monitor.%s.sdc' % (folder, mode), 'sdc'))
    return pairs


def expected(level, kind, source_lines):
    """The number of each change that a correct copy holds."""
    settings = LEVELS[level]
    if kind == 'bench':
        return {'instance': 1}
    if kind == 'patch':
        return {'file': 2}
    if kind == 'sdc':
        count = sum(len(PERIOD.findall(line)) for line in source_lines)
        return {'period': count} if count else {}
    counts = {'module': 1, 'banner': 1}
    if settings['tones'] != 3:
        counts['tones'] = 1
    if settings['replaced']:
        counts['unit'] = len(settings['replaced'])
    return counts


def derive(level, lines, kind):
    """Return the copy's lines and the number of each change made."""
    settings = LEVELS[level]
    out = []
    counts = {}

    def count(key, number=1):
        counts[key] = counts.get(key, 0) + number

    for line in lines:
        text = line.rstrip('\n')
        unit = UNIT.match(text)
        if kind == 'bench' and INSTANCE.match(text):
            line = INSTANCE.sub(r'\1%s dut (' % level, text) + '\n'
            count('instance')
        elif kind == 'top' and MODULE.match(text):
            line = 'module %s #(\n' % level
            count('module')
        elif kind == 'top' and TONES.match(text) and settings['tones'] != 3:
            line = '  parameter TONE_COUNT = %d\n' % settings['tones']
            count('tones')
        elif kind == 'top' and BANNER.match(text):
            line = settings['banner']
            count('banner')
        elif kind == 'top' and unit and unit.group(2) in settings['replaced']:
            line = unit.group(1) + settings['replaced'][unit.group(2)] + unit.group(3) + '\n'
            count('unit')
        elif kind == 'patch' and PATCH_FILE.match(text):
            line = PATCH_FILE.sub(r'\1 \2/%s/rtl/%s.v\3' % (settings['folder'], level), text) + '\n'
            count('file')
        elif kind == 'sdc' and PERIOD.search(text):
            number = len(PERIOD.findall(text))
            line = PERIOD.sub(LEVEL_PERIOD, text) + '\n'
            count('period', number)
        out.append(line)
    return out, counts


def allowed(level, source, copy, kind):
    """A changed line is allowed only where the copy's line, with the
    level's names, tone count and period put back, equals the source's."""
    settings = LEVELS[level]
    if kind == 'bench':
        return copy.replace('%s dut (' % level, 'ttr_monitor dut (') == source and \
            re.match(r'^\s*ttr_monitor dut \(\n$', source) is not None
    if kind == 'patch':
        return PATCH_FILE.match(source) is not None and \
            copy == source.replace('/rtl/ttr_monitor.v', '/%s/rtl/%s.v' % (settings['folder'], level), 1)
    if kind == 'sdc':
        return PERIOD.search(source) is not None and copy == PERIOD.sub(LEVEL_PERIOD, source)
    if BANNER.match(source):
        return copy == settings['banner']
    if source == 'module ttr_monitor #(\n':
        return copy == 'module %s #(\n' % level
    if source == '  parameter TONE_COUNT = 3\n':
        return copy == '  parameter TONE_COUNT = %d\n' % settings['tones']
    unit = UNIT.match(source.rstrip('\n'))
    if unit and unit.group(2) in settings['replaced']:
        return copy == unit.group(1) + settings['replaced'][unit.group(2)] + unit.group(3) + '\n'
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', default='ttr_monitor_t4', choices=sorted(LEVELS),
                        help='level whose copies are written or checked')
    parser.add_argument('--write', action='store_true', help='write the copies')
    parser.add_argument('--check', action='store_true', help='compare the copies with their sources')
    parser.add_argument('--copy', nargs=2, metavar=('SOURCE', 'COPY'),
                        help='check one source against a copy at another path')
    args = parser.parse_args()

    pairs = copies(args.level)
    if args.copy:
        kinds = {source: kind for source, _, kind in pairs}
        if args.copy[0] not in kinds:
            print('FAIL %s is not a source of %s' % (args.copy[0], args.level))
            return 1
        pairs = [(args.copy[0], args.copy[1], kinds[args.copy[0]])]

    failed = 0
    for source, copy, kind in pairs:
        with open(source) as handle:
            lines = handle.readlines()
        derived, counts = derive(args.level, lines, kind)
        wanted = expected(args.level, kind, lines)
        if counts != wanted:
            print('FAIL %s: changes %s, expected %s' % (source, counts, wanted))
            failed += 1
            continue

        if args.write and not args.copy:
            with open(copy, 'w') as handle:
                handle.writelines(derived)
            print('wrote %s from %s' % (copy, source))
            continue

        try:
            with open(copy) as handle:
                present = handle.readlines()
        except OSError as error:
            print('FAIL %s: %s' % (copy, error))
            failed += 1
            continue

        # Line by line against the source
        problems = []
        changed = []
        if len(present) != len(lines):
            problems.append('%d lines, source %d' % (len(present), len(lines)))
        else:
            for number, (old, new) in enumerate(zip(lines, present), 1):
                if old == new:
                    continue
                if allowed(args.level, old, new, kind):
                    changed.append(number)
                else:
                    problems.append('line %d differs: %s' % (number, new.rstrip('\n')))
        if present != derived:
            problems.append('differs from the copy that make writes')
        if problems:
            for problem in problems:
                print('FAIL %s: %s' % (copy, problem))
            failed += 1
        elif wanted:
            print('ok   %s equals %s but for %s (lines %s)' % (copy, source, ', '.join(sorted(wanted)),
                                                            ' '.join(str(n) for n in changed)))
        else:
            print('ok   %s equals %s' % (copy, source))

    if failed:
        print('%s copies: %d of %d differ' % (args.level, failed, len(pairs)))
        return 1
    if args.check or args.copy:
        print('%s copies: %d checked' % (args.level, len(pairs)))
    return 0


if __name__ == '__main__':
    sys.exit(main())

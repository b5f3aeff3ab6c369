#!/usr/bin/env python3
# ---------------------------------------------------------------
# derivative_copies.py  Four-tone copies of the top and benches
# ---------------------------------------------------------------
import argparse
import re
import sys

# Source, copy and the lines that change
TOP_BANNER = '// ttr_monitor_t4.v  Four-tone top, written by make from ttr_monitor.v\n'

COPIES = [
    ('rtl/ttr_monitor.v', 't4/rtl/ttr_monitor_t4.v', 'top'),
    ('tb/ttr_monitor_tb.sv', 't4/tb/ttr_monitor_tb.sv', 'bench'),
    ('tests/reset/ttr_reset_x_tb.sv', 't4/tests/ttr_reset_x_tb.sv', 'bench'),
    ('tests/scan/ttr_scan_shift_tb.sv', 't4/tests/ttr_scan_shift_tb.sv', 'bench'),
    ('tests/trace/ttr_replay_tb.sv', 't4/tests/ttr_replay_tb.sv', 'bench'),
    ('tests/faults/test_mode_reset.patch', 't4/tests/test_mode_reset.patch', 'patch'),
]

INSTANCE = re.compile(r'^(\s*)ttr_monitor dut \($')
MODULE = re.compile(r'^module ttr_monitor #\($')
TONES = re.compile(r'^  parameter TONE_COUNT = 3$')
BANNER = re.compile(r'^// ttr_monitor\.v  ')
PATCH_FILE = re.compile(r'^(---|\+\+\+) ([ab])/rtl/ttr_monitor\.v(\s.*)?$')


def derive(lines, kind):
    """Return the copy's lines and the number of each change made."""
    out = []
    counts = {}
    for line in lines:
        text = line.rstrip('\n')
        if kind == 'bench' and INSTANCE.match(text):
            line = INSTANCE.sub(r'\1ttr_monitor_t4 dut (', text) + '\n'
            counts['instance'] = counts.get('instance', 0) + 1
        elif kind == 'top' and MODULE.match(text):
            line = 'module ttr_monitor_t4 #(\n'
            counts['module'] = counts.get('module', 0) + 1
        elif kind == 'top' and TONES.match(text):
            line = '  parameter TONE_COUNT = 4\n'
            counts['tones'] = counts.get('tones', 0) + 1
        elif kind == 'patch' and PATCH_FILE.match(text):
            line = PATCH_FILE.sub(r'\1 \2/t4/rtl/ttr_monitor_t4.v\3', text) + '\n'
            counts['file'] = counts.get('file', 0) + 1
        elif kind == 'top' and BANNER.match(text):
            line = TOP_BANNER
            counts['banner'] = counts.get('banner', 0) + 1
        out.append(line)
    return out, counts


def allowed(source, copy, kind):
    """A changed line is allowed only where the copy's line, with the
    derivative's names and tone count put back, equals the source's."""
    if kind == 'bench':
        return copy.replace('ttr_monitor_t4 dut (', 'ttr_monitor dut (') == source and \
            re.match(r'^\s*ttr_monitor dut \(\n$', source) is not None
    if kind == 'patch':
        return PATCH_FILE.match(source) is not None and \
            copy == source.replace('/rtl/ttr_monitor.v', '/t4/rtl/ttr_monitor_t4.v', 1)
    if BANNER.match(source):
        return copy == TOP_BANNER
    if source == 'module ttr_monitor #(\n':
        return copy == 'module ttr_monitor_t4 #(\n'
    if source == '  parameter TONE_COUNT = 3\n':
        return copy == '  parameter TONE_COUNT = 4\n'
    return False


EXPECTED = {'bench': {'instance': 1}, 'top': {'module': 1, 'tones': 1, 'banner': 1}, 'patch': {'file': 2}}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--write', action='store_true', help='write the copies')
    parser.add_argument('--check', action='store_true', help='compare the copies with their sources')
    parser.add_argument('--copy', nargs=2, metavar=('SOURCE', 'COPY'),
                        help='check one source against a copy at another path')
    args = parser.parse_args()

    pairs = COPIES
    if args.copy:
        kinds = {source: kind for source, _, kind in COPIES}
        if args.copy[0] not in kinds:
            print('FAIL %s is not a source of the derivative' % args.copy[0])
            return 1
        pairs = [(args.copy[0], args.copy[1], kinds[args.copy[0]])]

    failed = 0
    for source, copy, kind in pairs:
        with open(source) as handle:
            lines = handle.readlines()
        derived, counts = derive(lines, kind)
        if counts != EXPECTED[kind]:
            print('FAIL %s: changes %s, expected %s' % (source, counts, EXPECTED[kind]))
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
        if len(present) != len(lines):
            problems.append('%d lines, source %d' % (len(present), len(lines)))
        else:
            for number, (old, new) in enumerate(zip(lines, present), 1):
                if old != new and not allowed(old, new, kind):
                    problems.append('line %d differs: %s' % (number, new.rstrip('\n')))
        if present != derived:
            problems.append('differs from the copy that make writes')
        if problems:
            for problem in problems:
                print('FAIL %s: %s' % (copy, problem))
            failed += 1
        else:
            print('ok   %s equals %s but for %s' % (copy, source, ', '.join(sorted(EXPECTED[kind]))))

    if failed:
        print('derivative copies: %d of %d differ' % (failed, len(pairs)))
        return 1
    if args.check or args.copy:
        print('derivative copies: %d checked' % len(pairs))
    return 0


if __name__ == '__main__':
    sys.exit(main())

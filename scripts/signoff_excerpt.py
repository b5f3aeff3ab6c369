#!/usr/bin/env python3
# ---------------------------------------------------------------
# signoff_excerpt.py  Excerpt of one level from a make signoff log
# ---------------------------------------------------------------
import argparse
import os
import re
import sys

# Result lines of the own checks, each at the start of a line
OWN = re.compile(
    r'^(core_clk |fab_clk |insertion delay: |.*Verdict: |reset structure: |SAT proof |check_placed: |'
    r'INFO (tone count|core period) |SCAN SHIFT |RESET X |scan_shift\.log: |reset_x\.log: |'
    r'\w+ at [45] tones: |SUMMARY |FROM |overflow_map: |overflow map: |scan chains: |clock gating: |'
    r'view timing: |worst paths: |released-def: |advance: |PIN |ttr_monitor\w* copies: |ok   \S+ equals |'
    r'eco-endpoints: |changed_paths: |worst (setup|hold) |masks changed |eco faults: |'
    r'FAIL |\S+-fault: |\S+: the )')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('log', help='log of make signoff')
    parser.add_argument('--level', required=True)
    parser.add_argument('--release-log', help='log of signoff run --release on the same build')
    parser.add_argument('--title', required=True, help='first line of the excerpt')
    parser.add_argument('--root', help='checkout folder, taken off every path')
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print('FAIL %s' % error)
        return 1

    # The level's sign-off runs from its banner to its verdict, and its
    # own checks from there to the next level's banner.
    start = next((i for i, line in enumerate(lines) if line.startswith('signoff ') and
                  re.search(r': %s \(' % re.escape(args.level), line)), None)
    if start is None:
        print('FAIL no sign-off of %s in %s' % (args.level, args.log))
        return 1
    verdict = next((i for i in range(start, len(lines)) if lines[i].startswith('SIGNOFF ')), None)
    if verdict is None:
        print('FAIL no verdict of %s in %s' % (args.level, args.log))
        return 1
    end = next((i for i in range(verdict + 1, len(lines)) if lines[i].startswith('signoff ') and
                re.search(r': ttr_monitor\w* \(', lines[i])), len(lines))

    out = [args.title, '', '== signoff run signoff/%s.toml' % args.level]
    out += lines[start:verdict + 1]
    out += ['', '== own checks']
    # The equivalence checker's own verdict stays in the tools' logs, so
    # only its outcome is given here.
    for line in lines[verdict + 1:end]:
        if not OWN.match(line):
            continue
        match = re.search(r'Verdict: (\w+) \(exit (\d+)\)', line)
        if match:
            line = 'equivalence of the routed netlist with the RTL: %s, exit %s' % (match.group(1).lower(),
                                                                               match.group(2))
        out.append(line)

    if args.release_log:
        try:
            release = open(args.release_log).read().splitlines()
        except OSError as error:
            print('FAIL %s' % error)
            return 1
        verdicts = [line for line in release if line.startswith('SIGNOFF ') or 'note: the kit' in line]
        if not verdicts:
            print('FAIL no verdict in %s' % args.release_log)
            return 1
        out += ['', '== signoff run signoff/%s.toml --release (same build)' % args.level] + verdicts

    text = '\n'.join(out)
    if args.root:
        root = args.root.rstrip('/')
        text = text.replace(os.path.realpath(root + '/build'), 'build').replace(root + '/', '')
    print(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())

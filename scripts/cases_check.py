#!/usr/bin/env python3
# ---------------------------------------------------------------
# cases_check.py  Committed test cases against the generator
# ---------------------------------------------------------------
import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

GENERATOR = os.path.join('model', 'gen_cases.py')
FOLDER = re.compile(r'^(?P<case>[a-z_]+?)(_t(?P<tones>[0-9]+))?$')
TONE_COUNTS = (3, 4, 5)


def case_names():
    """Case names that the generator knows, read from its own table."""
    sys.path.insert(0, os.path.dirname(GENERATOR))
    import gen_cases
    return set(gen_cases.CASES)


def plan(folders, known):
    """Tone count and case of each folder, or the reason it has none."""
    jobs = {}
    refused = {}
    for folder in folders:
        match = FOLDER.match(folder)
        if not match:
            refused[folder] = 'name is not CASE or CASE_tN'
            continue
        case = match.group('case')
        tones = int(match.group('tones') or 3)
        if case not in known:
            refused[folder] = 'the generator has no case %s' % case
        elif tones not in TONE_COUNTS or (match.group('tones') and tones == 3):
            refused[folder] = 'the generator writes no folder %s for %d tones' % (folder, tones)
        else:
            jobs.setdefault(tones, []).append((folder, case))
    return jobs, refused


def generate(tones, cases, out):
    """Run the generator once for a tone count into a folder of its own."""
    target = os.path.join(out, 't%d' % tones)
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    command = [sys.executable, GENERATOR, '--tones', str(tones), '--out', target] + cases
    with open(os.path.join(out, 'gen_t%d.log' % tones), 'w') as log:
        log.write(' '.join(command) + '\n')
        log.flush()
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    return target, status


def first_difference(old, new):
    old_lines = old.split(b'\n')
    new_lines = new.split(b'\n')
    for number, (a, b) in enumerate(zip(old_lines, new_lines), 1):
        if a != b:
            return 'line %d: committed %r, generated %r' % (number, a[:40], b[:40])
    return 'committed %d lines, generated %d' % (len(old_lines), len(new_lines))


def compare(committed, generated):
    """Differences between two folders, byte for byte, file by file."""
    problems = []
    old_files = set(os.listdir(committed))
    new_files = set(os.listdir(generated)) if os.path.isdir(generated) else set()
    if not new_files:
        return ['the generator wrote nothing']
    for name in sorted(old_files - new_files):
        problems.append('%s is committed but not generated' % name)
    for name in sorted(new_files - old_files):
        problems.append('%s is generated but not committed' % name)
    for name in sorted(old_files & new_files):
        with open(os.path.join(committed, name), 'rb') as handle:
            old = handle.read()
        with open(os.path.join(generated, name), 'rb') as handle:
            new = handle.read()
        if old != new:
            problems.append('%s differs, %s' % (name, first_difference(old, new)))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--committed', default=os.path.join('tests', 'cases'),
                        help='folder that holds the committed case folders')
    parser.add_argument('--out', default=os.path.join('build', 'cases'),
                        help='folder for the regenerated cases')
    args = parser.parse_args()

    folders = sorted(name for name in os.listdir(args.committed)
                     if os.path.isdir(os.path.join(args.committed, name)))
    if not folders:
        print('FAIL %s holds no case folder' % args.committed)
        return 1

    jobs, refused = plan(folders, case_names())
    failed = 0
    for folder, reason in sorted(refused.items()):
        print('FAIL %s: cannot be regenerated, %s' % (folder, reason))
        failed += 1

    # One generator run for each tone count, side by side
    with ThreadPoolExecutor(max_workers=len(TONE_COUNTS)) as pool:
        runs = {tones: pool.submit(generate, tones, [case for _, case in entries], args.out)
                for tones, entries in jobs.items()}

    checked = 0
    for tones in sorted(jobs):
        target, status = runs[tones].result()
        for folder, _ in jobs[tones]:
            checked += 1
            if status != 0:
                print('FAIL %s: cannot be regenerated, the generator exited %d (%s/gen_t%d.log)'
                      % (folder, status, args.out, tones))
                failed += 1
                continue
            problems = compare(os.path.join(args.committed, folder), os.path.join(target, folder))
            if problems:
                for problem in problems:
                    print('FAIL %s: %s' % (folder, problem))
                failed += 1
            else:
                print('ok   %s equals the generator\'s output at %d tones' % (folder, tones))

    total = checked + len(refused)
    if failed:
        print('cases: %d of %d folders differ or cannot be regenerated' % (failed, total))
        return 1
    print('cases: %d folders regenerated, each equal byte for byte' % total)
    return 0


if __name__ == '__main__':
    sys.exit(main())

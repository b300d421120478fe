#!/usr/bin/env python3
# Pages moved by the raw limit change

import argparse
import importlib.util
import os
import re
import sys

RUN_LINE = re.compile(r'^(\+\S.*?)\s+(pass|FAIL)\s+[\d.]+ s')
SUMMARY = re.compile(r'^(\d+) passed, (\d+) failed')
HEADER = re.compile(r'^(engine|top) bench: test (\S+), set (\S+),')
PAGE_LINE = re.compile(r'^page (\d+) \(set page (\d+)\)(?: out)?: .*, (ok|MISMATCH)$')
ERROR_LINE = re.compile(r'^ERROR cycle \d+: (.*)$')
ERROR_PAGE = re.compile(r'^page (\d+)\b')
ERROR_TOTAL = re.compile(r'^\d+ pages (?:left|out), \d+ cycles, (\d+) errors$')
CASE_LINE = re.compile(r'^case (\d+) (.*): (PASS|FAIL)\b')
CASE_SIZE = re.compile(r'size (\d+)( raw)?$')
CASE_WORDS = 1 + 512 + 512 + 64 + 1
SETS = ('engine', 'workload', 'top')


def load_model(path):
    spec = importlib.util.spec_from_file_location('xpress_model', path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_words(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith('//')]


def moved_pages(model, cases):
    # A page moves when it is not forced and its coded size lies above the new limit and up to the old one
    moved = set()
    for name in SETS:
        folder = os.path.join(cases, name)
        words = read_words(os.path.join(folder, 'pages.hex'))
        meta = [int(word, 16) for word in read_words(os.path.join(folder, 'meta.hex'))]
        for index, flags in enumerate(meta):
            page = b''.join(bytes.fromhex(word)[::-1] for word in words[256 * index:256 * (index + 1)])
            size = model.compress_page(page)[2]['coded_size']
            forced = flags >> 18 & 1
            if not forced and model.RAW_LIMIT < size <= model.PAGE_SIZE:
                if not flags >> 16 & 1:
                    sys.exit('error: %s page %d codes to %d bytes but meta.hex does not mark it raw' % (name, index, size))
                moved.add((name, index))
            print('  %-8s page %2d  coded size %4d%s%s' % (name, index, size, '  forced' if forced else '',
                                                           '  moved' if (name, index) in moved else ''))
    return moved


def read_runs(summary_path, folder, problems):
    with open(summary_path) as handle:
        lines = handle.read().splitlines()
    runs = [RUN_LINE.match(line) for line in lines]
    runs = [(match.group(1), match.group(2)) for match in runs if match]
    totals = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    if not totals:
        problems.append('%s has no summary line' % summary_path)
    elif int(totals[-1].group(1)) + int(totals[-1].group(2)) != len(runs) or not runs:
        problems.append('%s lists %d runs against its summary %s' % (summary_path, len(runs), totals[-1].group(0)))
    return [(index, plusargs, verdict, os.path.join(folder, 'run_%d.log' % index))
            for index, (plusargs, verdict) in enumerate(runs)]


def judge_run(bench, plusargs, verdict, path, moved, problems):
    if not os.path.exists(path):
        problems.append('%s run %s: no log %s' % (bench, plusargs, path))
        return set(), set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = [HEADER.match(line) for line in lines if HEADER.match(line)]
    if not header:
        problems.append('%s run %s: no header line in %s' % (bench, plusargs, path))
        return set(), set()
    set_name = header[0].group(3)

    # Map stream entries to set pages
    streams = {}
    sent = set()
    failing = set()
    for line in lines:
        match = PAGE_LINE.match(line)
        if match:
            streams[int(match.group(1))] = int(match.group(2))
            sent.add((set_name, int(match.group(2))))
            if match.group(3) == 'MISMATCH':
                failing.add((set_name, int(match.group(2))))

    # Put every error on a page, or on the raw-page counter of a run that lost a moved page
    printed = 0
    others = []
    for line in lines:
        match = ERROR_LINE.match(line)
        if not match:
            continue
        printed += 1
        message = match.group(1)
        page = ERROR_PAGE.match(message)
        if page and int(page.group(1)) in streams:
            failing.add((set_name, streams[int(page.group(1))]))
        elif message.startswith('RAW_PAGES'):
            others.append(message)
        else:
            problems.append('%s run %s: error on no page: %s' % (bench, plusargs, message))
    if others and not failing & moved:
        problems.extend('%s run %s: counter error without a moved page: %s' % (bench, plusargs, message)
                        for message in others)
    # The bench stops printing errors after its first few, so later ones are judged by the page lines alone
    totals = [ERROR_TOTAL.match(line) for line in lines if ERROR_TOTAL.match(line)]
    if not totals:
        problems.append('%s run %s: no error count at the end of %s' % (bench, plusargs, path))
    elif int(totals[-1].group(1)) > printed:
        print('  note: %s run %s printed %d of %d errors' % (bench, plusargs, printed, int(totals[-1].group(1))))

    # Check the run's verdict against what it lost
    last = [line for line in lines if line.strip() and not line.startswith('- ')]
    passed = bool(last) and last[-1] == 'BENCH PASS'
    if passed != (verdict == 'pass'):
        problems.append('%s run %s: runner says %s, log ends with %r' % (bench, plusargs, verdict,
                                                                        last[-1] if last else ''))
    if passed and failing:
        problems.append('%s run %s: passed with failing pages %s' % (bench, plusargs, sorted(failing)))
    if not passed and not failing:
        problems.append('%s run %s: failed without a failing page' % (bench, plusargs))
    print('  %s run %-36s %-4s %2d pages sent, failing: %s' % (bench, plusargs, verdict, len(sent),
                                                              ', '.join('%s %d' % case for case in sorted(failing))
                                                              or 'none'))
    return failing, sent


def judge_bench(bench, summary, folder, moved, problems):
    failing = set()
    sent = set()
    for index, plusargs, verdict, path in read_runs(summary, folder, problems):
        run_failing, run_sent = judge_run(bench, plusargs, verdict, path, moved, problems)
        failing |= run_failing
        sent |= run_sent
    return failing, moved & sent


def judge_builder(model, log_path, folder, problems):
    with open(os.path.join(folder, 'builder_names.txt')) as handle:
        names = handle.read().splitlines()
    words = read_words(os.path.join(folder, 'builder_cases.hex'))
    if len(words) != CASE_WORDS * len(names):
        problems.append('builder vectors hold %d words for %d cases' % (len(words), len(names)))

    # Expect the cases that code above the new limit and up to the old one, unless forced
    expected = set()
    for index, name in enumerate(names):
        size = CASE_SIZE.search(name)
        if not size:
            problems.append('builder case %d has no size: %s' % (index, name))
            continue
        forced = int(words[CASE_WORDS * index], 16) >> 31 & 1 if index * CASE_WORDS < len(words) else 0
        if not forced and model.RAW_LIMIT < int(size.group(1)) <= model.PAGE_SIZE:
            expected.add(('builder', index))

    with open(log_path) as handle:
        lines = handle.read().splitlines()
    seen = {}
    for line in lines:
        match = CASE_LINE.match(line)
        if match:
            seen[int(match.group(1))] = match.group(3)
    if sorted(seen) != list(range(len(names))):
        problems.append('builder log reports %d of %d cases' % (len(seen), len(names)))
    failing = {('builder', index) for index, verdict in seen.items() if verdict == 'FAIL'}
    print('  builder %d cases, failing: %s' % (len(seen), ', '.join(str(index) for _, index in sorted(failing))
                                                or 'none'))
    return failing, expected


def show(cases):
    return ', '.join('%s %d' % case for case in sorted(cases)) or 'none'


def main():
    parser = argparse.ArgumentParser(description='Check that the patched benches fail on the 1.3 RTL exactly on the '
                                                 'pages that the raw limit moves.')
    parser.add_argument('--model', required=True, help='patched reference model')
    parser.add_argument('--cases', required=True, help='patched case sets')
    parser.add_argument('--engine', nargs=2, required=True, metavar=('SUMMARY', 'FOLDER'))
    parser.add_argument('--top', nargs=2, required=True, metavar=('SUMMARY', 'FOLDER'))
    parser.add_argument('--builder', nargs=2, required=True, metavar=('LOG', 'FOLDER'))
    args = parser.parse_args()

    for path in (args.model, args.cases, *args.engine, *args.top, *args.builder):
        if not os.path.exists(path):
            sys.exit('error: %s not found' % path)
    model = load_model(args.model)
    print('raw limit %d, old limit %d' % (model.RAW_LIMIT, model.PAGE_SIZE))

    # Find the moved pages of the case sets
    print('case sets in %s' % args.cases)
    moved = moved_pages(model, args.cases)
    problems = []

    # Compare what failed in each bench with what should have
    verdicts = []
    for bench, (summary, folder) in (('engine', args.engine), ('top', args.top)):
        print('%s bench' % bench)
        failing, expected = judge_bench(bench, summary, folder, moved, problems)
        verdicts.append((bench, failing, expected))
    print('builder bench')
    verdicts.append(('builder',) + judge_builder(model, *args.builder, problems))

    unsent = moved - set.union(*(expected for _, _, expected in verdicts))
    if unsent:
        problems.append('no bench sent the moved pages %s' % show(unsent))

    matched = True
    for bench, failing, expected in verdicts:
        print('%s expected: %s' % (bench, show(expected)))
        print('%s failing:  %s' % (bench, show(failing)))
        if not expected:
            problems.append('%s: no moved case to expect' % bench)
        if failing != expected:
            matched = False
            print('%s: unexpected failures %s, missing failures %s' % (bench, show(failing - expected),
                                                                      show(expected - failing)))
    for problem in problems:
        print('problem: %s' % problem)
    if matched and not problems:
        print('MOVED CASES MATCH')
        return 0
    print('MOVED CASES DIFFER')
    return 1


if __name__ == '__main__':
    sys.exit(main())

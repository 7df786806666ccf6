# ===========================================================================
# model_compare.py  port slack of the lkc models against the flat block
# ===========================================================================

import argparse
import sys

RUNS = [('func', 'slow', 'setup'), ('func', 'fast', 'hold'),
        ('shift', 'slow', 'setup'), ('shift', 'fast', 'hold')]

# Model slack minus flat slack, in ns
OPTIMISTIC_LIMIT = 0.010
PESSIMISTIC_LIMIT = -0.050


def parse_tcl_list(line):
    words = []
    index = 0
    while index < len(line):
        if line[index] == ' ':
            index += 1
        elif line[index] == '{':
            end = line.index('}', index)
            words.append(line[index + 1:end])
            index = end + 1
        else:
            end = line.find(' ', index)
            end = len(line) if end < 0 else end
            words.append(line[index:end])
            index = end
    return words


def read_slacks(path):
    rows = {}
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f'error: {error}')
    with stream:
        for number, line in enumerate(stream, 1):
            words = parse_tcl_list(line.rstrip('\n'))
            if len(words) != 4 or words[1] not in ('input', 'output'):
                print(f'error: {path} line {number} is not a port row: {line.rstrip()}')
                sys.exit(2)
            port, direction, slack, far_end = words
            rows[port] = (direction, None if slack == 'none' else float(slack), far_end)
    if not rows:
        print(f'error: {path} holds no port')
        sys.exit(2)
    return rows


def port_key(name):
    base, _, rest = name.partition('[')
    return (base, int(rest.rstrip(']')) if rest else -1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--flat', required=True, help='folder of flat_MODE_CORNER.txt')
    parser.add_argument('--model', required=True, help='folder of model_MODE_CORNER.txt')
    parser.add_argument('--title', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    lines = []
    failures = []
    summary = []
    for mode, corner, check in RUNS:
        flat = read_slacks(f'{arguments.flat}/flat_{mode}_{corner}.txt')
        model = read_slacks(f'{arguments.model}/model_{mode}_{corner}.txt')
        if set(flat) != set(model):
            missing = sorted(set(flat) ^ set(model))
            print(f'error: {mode} {corner}: the flat block and the model differ in the ports {" ".join(missing)}')
            sys.exit(2)
        rows = []
        worst = None
        outside = 0
        for port in sorted(flat, key=port_key):
            direction, flat_slack, flat_end = flat[port]
            _, model_slack, _ = model[port]
            if flat_slack is None and model_slack is None:
                rows.append((port, direction, '-', '-', '-', 'untimed in both'))
                continue
            if flat_slack is None or model_slack is None:
                verdict = 'FAIL, timed in one only'
                difference = '-'
            else:
                delta = model_slack - flat_slack
                difference = f'{delta:+.4f}'
                if worst is None or abs(delta) > abs(worst[1]):
                    worst = (port, delta)
                if delta > OPTIMISTIC_LIMIT:
                    verdict = 'FAIL, optimistic'
                elif delta < PESSIMISTIC_LIMIT:
                    verdict = 'FAIL, pessimistic'
                else:
                    verdict = 'ok'
            if verdict != 'ok':
                outside += 1
                failures.append(f'{port} ({mode} {corner} {check}, {verdict[6:]})')
            rows.append((port, direction,
                         '-' if flat_slack is None else f'{flat_slack:.4f}',
                         '-' if model_slack is None else f'{model_slack:.4f}',
                         difference, verdict))
        summary.append((mode, corner, check, len(rows), worst, outside))

        lines.append(f'{mode} mode, {corner} corner, {check}')
        lines.append('-' * len(lines[-1]))
        lines.append('')
        lines.append(f'Every signal port of the {mode} mode at the {corner} corner is listed below with the')
        lines.append(f'{check} slack of its worst boundary path in ns.')
        lines.append('')
        widths = [max(len(row[column]) for row in rows + [('Port', 'Dir', 'Flat', 'Model', 'Model - flat', 'Verdict')])
                  for column in range(6)]
        rule = ' '.join('=' * width for width in widths)
        lines.append(rule)
        lines.append(' '.join(text.ljust(width) for text, width in
                              zip(('Port', 'Dir', 'Flat', 'Model', 'Model - flat', 'Verdict'), widths)).rstrip())
        lines.append(rule)
        for row in rows:
            lines.append(' '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        lines.append(rule)
        lines.append('')

    head = [arguments.title, '=' * len(arguments.title), '',
            'The timing models are timed in a top level that holds one lkc instance, with the',
            'hand-off constraints and derates of 0.95 early and 1.05 late on the cell delays and',
            '1.0 on the checks of the instance, and the flat block with the same hand-off',
            'constraints and the OCV derates of its own. A model may be at most',
            f'{OPTIMISTIC_LIMIT * 1000:.0f} ps optimistic and at most {-PESSIMISTIC_LIMIT * 1000:.0f} ps pessimistic at every port.',
            '', 'The summary gives the largest difference of each run.', '']
    table = [('Mode', 'Corner', 'Check', 'Ports', 'Largest difference (ns)', 'Port', 'Outside')]
    for mode, corner, check, count, worst, outside in summary:
        table.append((mode, corner, check, str(count),
                      '-' if worst is None else f'{worst[1]:+.4f}',
                      '-' if worst is None else worst[0], str(outside)))
    widths = [max(len(row[column]) for row in table) for column in range(7)]
    rule = ' '.join('=' * width for width in widths)
    head.append(rule)
    head.append(' '.join(text.ljust(width) for text, width in zip(table[0], widths)).rstrip())
    head.append(rule)
    for row in table[1:]:
        head.append(' '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    head.append(rule)
    head.append('')

    with open(arguments.report, 'w') as stream:
        stream.write('\n'.join(head + lines))
    for mode, corner, check, count, worst, outside in summary:
        print(f'{mode:5} {corner:4} {check:5} {count:3} ports, largest difference '
              f'{"-" if worst is None else f"{worst[1]:+.4f} ns at {worst[0]}"}, {outside} outside the band')
    print(f'report written to {arguments.report}')
    if failures:
        print(f'FAIL {len(failures)} ports outside the band: {", ".join(failures)}')
        sys.exit(1)
    print('PASS every port within the band')


if __name__ == '__main__':
    main()

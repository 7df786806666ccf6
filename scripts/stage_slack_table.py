# ===========================================================================
# stage_slack_table.py  setup slack of the worst endpoints by flow stage
# ===========================================================================

import argparse
import csv
import statistics
import sys


def read_stage(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter='\t'))
    if not rows:
        sys.exit(f'{path} holds no endpoint')
    return {row['endpoint']: row for row in rows}


def setup_slacks(stage):
    return [float(row['slack']) for row in stage.values() if row['role'] in ('setup', 'output setup')]


def data_delay(row):
    return float(row['arrival']) - float(row['launch_latency'])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--stage', action='append', required=True,
                        help='LABEL=FILE written by stage_timing.tcl; the last one is the reference')
    parser.add_argument('--count', type=int, default=100)
    parser.add_argument('--run', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--worst-list', help='file to list the worst reference endpoints in, one a line')
    parser.add_argument('--worst-count', type=int, default=50)
    args = parser.parse_args()

    labels = []
    stages = {}
    for item in args.stage:
        label, path = item.split('=', 1)
        labels.append(label)
        stages[label] = read_stage(path)
    reference = stages[labels[-1]]

    worst = sorted((row for row in reference.values() if row['role'] in ('setup', 'output setup')),
                   key=lambda row: float(row['slack']))[:args.count]
    for label in labels:
        missing = [row['endpoint'] for row in worst if row['endpoint'] not in stages[label]]
        if missing:
            sys.exit(f'stage {label} lacks {len(missing)} endpoints, first {missing[0]}')

    lines = []
    width = max(len(label) for label in labels) + 2

    # Summary by stage
    lines.append(f'Setup at slow in mode func, run {args.run}. Error is the stage\'s slack less '
                 f'the {labels[-1]} slack over the {args.count} worst {labels[-1]} endpoints, '
                 f'split into capture latency, launch latency and data delay.')
    lines.append('')
    header = ['Stage', 'WNS', 'TNS', 'Within 0.25', 'Mean error', 'Worst under', 'Worst over',
              'Within 0.15', 'Capture', 'Launch', 'Data']
    table = []
    for label in labels:
        stage = stages[label]
        slacks = setup_slacks(stage)
        errors = [float(stage[row['endpoint']]['slack']) - float(row['slack']) for row in worst]
        capture = [float(stage[row['endpoint']]['capture_latency']) - float(row['capture_latency']) for row in worst]
        launch = [float(stage[row['endpoint']]['launch_latency']) - float(row['launch_latency']) for row in worst]
        data = [data_delay(stage[row['endpoint']]) - data_delay(row) for row in worst]
        table.append([label, f'{min(slacks):.3f}', f'{sum(min(0.0, value) for value in slacks):.3f}',
                      str(sum(1 for value in slacks if value < 0.25)),
                      f'{statistics.mean(errors):+.3f}', f'{min(errors):+.3f}', f'{max(errors):+.3f}',
                      str(sum(1 for value in errors if abs(value) <= 0.15)),
                      f'{statistics.mean(capture):+.3f}', f'{statistics.mean(launch):+.3f}',
                      f'{statistics.mean(data):+.3f}'])
    lines.extend(rst_table(header, table))
    lines.append('')

    # Endpoint by endpoint
    lines.append(f'Slack in ns of the {args.count} worst {labels[-1]} endpoints at each stage.')
    lines.append('')
    header = ['Endpoint'] + labels
    table = []
    for row in worst:
        table.append([row['endpoint']] + [f'{float(stages[label][row["endpoint"]]["slack"]):.3f}' for label in labels])
    lines.extend(rst_table(header, table))

    with open(args.out, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    if args.worst_list:
        with open(args.worst_list, 'w') as stream:
            stream.write(''.join(row['endpoint'] + '\n' for row in worst[:args.worst_count]))
    print('\n'.join(lines[:len(labels) + 8]))


def rst_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    text = [rule, '  '.join(item.ljust(width) for item, width in zip(header, widths)), rule]
    for row in rows:
        text.append('  '.join(item.ljust(width) for item, width in zip(row, widths)))
    text.append(rule)
    return text


if __name__ == '__main__':
    main()

# ===========================================================================
# clock_path_ocv.py  clock latencies and OCV of the worst setup paths
# ===========================================================================

import argparse
import re
import sys

LATE = 1.05
EARLY = 0.95

POINT = re.compile(r'^\s+(?:\d+\s+)?(?:[-\d.]+\s+){0,2}(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)')
LINE = re.compile(r'^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(.+)$')


def parse(path):
    """Paths of a report_checks -format full_clock_expanded report."""
    paths = []
    current = None
    for line in open(path):
        if line.startswith('Startpoint:'):
            current = {'start': line.split()[1], 'launch': [], 'capture': [], 'section': 'launch'}
            paths.append(current)
            continue
        if current is None:
            continue
        if line.startswith('Endpoint:'):
            current['end'] = line.split()[1]
            continue
        point = POINT.match(line)
        if point:
            delay, time, pin, cell = point.groups()
            section = current['section']
            if section in ('launch', 'capture'):
                current[section].append((pin, cell, float(delay), float(time)))
                if section == 'launch' and pin.startswith(current['start'] + '/'):
                    current['section'] = 'data'
                if section == 'capture' and pin.startswith(current['end'] + '/'):
                    current['section'] = 'checks'
            continue
        if 'data arrival time' in line and current['section'] == 'data':
            current['section'] = 'capture_edge'
            continue
        other = LINE.match(line)
        if other:
            value, time, text = other.groups()
            if text.startswith('clock clk_core (rise edge)') and current['section'] == 'capture_edge':
                current['period'] = float(time)
                current['section'] = 'capture'
            elif text.startswith('clock reconvergence pessimism'):
                current['crpr'] = float(value)
        if 'slack (' in line:
            current['slack'] = float(line.split()[0])
            current['section'] = 'done'
    return paths


def summarize(path):
    launch = path['launch']
    capture = path['capture']
    if not launch or not capture or 'period' not in path or 'slack' not in path:
        sys.exit(f'path to {path.get("end")} could not be read')
    launch_latency = launch[-1][3]
    capture_latency = capture[-1][3] - path['period']

    # Last tree cell that both clock paths pass
    launch_pins = [point[0] for point in launch]
    common = None
    for index, point in enumerate(capture):
        if index < len(launch_pins) and launch_pins[index] == point[0]:
            common = index
        else:
            break
    if common is None:
        sys.exit(f'clock paths to {path["end"]} share no pin')
    launch_unshared = launch_latency - launch[common][3]
    capture_unshared = capture_latency - (capture[common][3] - path['period'])
    ocv = launch_unshared * (1 - 1 / LATE) + capture_unshared * (1 / EARLY - 1)
    skew = launch_unshared / LATE - capture_unshared / EARLY
    return {
        'start': path['start'], 'end': path['end'], 'slack': path['slack'],
        'launch': launch_latency, 'capture': capture_latency, 'crpr': path.get('crpr', 0.0),
        'branch': capture[common][0].split('/')[0], 'depth': len(capture) - 1 - common,
        'launch_unshared': launch_unshared, 'capture_unshared': capture_unshared,
        'ocv': ocv, 'skew': skew, 'tree_cost': skew + ocv,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--paths', required=True, help='report written by stage_timing.tcl with STAGE_PATHS')
    parser.add_argument('--run', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    rows = [summarize(path) for path in parse(args.paths)]
    if not rows:
        sys.exit(f'{args.paths} holds no path')
    header = ['Endpoint', 'Slack', 'Launch', 'Capture', 'CRPR', 'Divergence', 'Cells after',
              'Launch unshared', 'Capture unshared', 'Skew unshared', 'OCV unshared', 'Tree cost']
    table = [[row['end'], f'{row["slack"]:.3f}', f'{row["launch"]:.3f}', f'{row["capture"]:.3f}',
              f'{row["crpr"]:.3f}', row['branch'], str(row['depth']),
              f'{row["launch_unshared"]:.3f}', f'{row["capture_unshared"]:.3f}',
              f'{row["skew"]:+.3f}', f'{row["ocv"]:.3f}', f'{row["tree_cost"]:+.3f}'] for row in rows]
    widths = [max(len(item) for item in column) for column in zip(header, *table)]
    rule = '  '.join('=' * width for width in widths)
    lines = [f'Worst setup paths of run {args.run} at slow, extracted, times in ns. The tree cost is '
             f'the nominal skew of the unshared clock branches plus their OCV (launch at {LATE}, '
             f'capture at {EARLY}); a positive cost is slack that the tree takes from the path.', '',
             rule, '  '.join(item.ljust(width) for item, width in zip(header, widths)), rule]
    lines += ['  '.join(item.ljust(width) for item, width in zip(row, widths)) for row in table]
    lines.append(rule)
    costs = [row['tree_cost'] for row in rows]
    lines += ['', f'{len(rows)} paths: tree cost {min(costs):+.3f} to {max(costs):+.3f} ns, '
              f'{sum(1 for cost in costs if cost > 0)} positive; '
              f'OCV on unshared branches {min(row["ocv"] for row in rows):.3f} to {max(row["ocv"] for row in rows):.3f} ns.']
    with open(args.out, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[-1:]))


if __name__ == '__main__':
    main()

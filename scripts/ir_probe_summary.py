#!/usr/bin/env python3
"""Summarise the drop probe's voltage files: the worst drop of each rail and where it lies.

Usage: ir_probe_summary.py OUT_DIR [BIN_UM]

Reads OUT_DIR/VDD.voltage.csv and OUT_DIR/VSS.voltage.csv (instance, pin, layer, x, y, volts)
and prints each rail's worst drop in mV and %, its instance and place, and the worst drop in
each BIN_UM square (40 um by default), north row first. A missing file, an empty one or a line
that does not read is an error.
"""
import csv
import sys

SUPPLY = 0.7


def read(path, rail):
    rows = []
    with open(path, newline='') as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) < 6:
            sys.exit(f'ir_probe_summary: no header in {path}')
        for line in reader:
            try:
                x, y, volts = float(line[3]), float(line[4]), float(line[5])
            except (IndexError, ValueError):
                sys.exit(f'ir_probe_summary: unreadable line in {path}: {line}')
            drop = volts if rail == 'VSS' else SUPPLY - volts
            rows.append((drop, line[0], x, y))
    if not rows:
        sys.exit(f'ir_probe_summary: no points in {path}')
    return rows


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    size = float(sys.argv[2]) if len(sys.argv) == 3 else 40.0
    for rail in ('VDD', 'VSS'):
        rows = read(f'{sys.argv[1]}/{rail}.voltage.csv', rail)
        worst = max(rows)
        print(f'{rail}: worst {worst[0] * 1000:.1f} mV ({100 * worst[0] / SUPPLY:.2f}%) '
              f'at {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f})')
        bins = {}
        for drop, _, x, y in rows:
            key = (int(x // size), int(y // size))
            bins[key] = max(bins.get(key, 0.0), drop)
        columns = max(k[0] for k in bins) + 1
        for row in range(max(k[1] for k in bins), -1, -1):
            cells = ''.join(f'{bins[(c, row)] * 1000:4.0f}' if (c, row) in bins else '   .'
                            for c in range(columns))
            print(f'{rail} {row * size:6.0f}{cells}')


if __name__ == '__main__':
    main()

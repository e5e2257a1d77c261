#!/usr/bin/env python3
"""Write the drop probe's source files (VDD.vsrc, VSS.vsrc) from the top's bump list.

Usage: ir_probe_sources.py BUMPS_TOML OUT_DIR

Each bump point of the [power] table becomes one line "x, y, 1.6, volts": 0.7 V on VDD, 0 on
VSS. A table without both rails, or with a point that is not [layer, x, y], is an error.
"""
import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1], 'rb') as handle:
        table = tomllib.load(handle)
    sources = table.get('power', {}).get('sources', {})
    for rail, volts in (('VDD', 0.7), ('VSS', 0.0)):
        points = sources.get(rail)
        if not points:
            sys.exit(f'ir_probe_sources: no {rail} points in {sys.argv[1]}')
        with open(f'{sys.argv[2]}/{rail}.vsrc', 'w') as out:
            for point in points:
                if len(point) != 3 or not all(isinstance(v, (int, float)) for v in point[1:]):
                    sys.exit(f'ir_probe_sources: unreadable {rail} point {point}')
                out.write(f'{point[1]:.3f}, {point[2]:.3f}, 1.6, {volts}\n')
        print(f'ir_probe_sources: {rail} {len(points)} points')


if __name__ == '__main__':
    main()

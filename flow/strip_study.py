#!/usr/bin/env python3
"""Measures what a tld layout holds in each strip and channel.

Reads a placed or routed DEF and the cell and technology LEFs, finds the
three macro rows, and reports for each region between them:
  - the standard-cell area placed there (taps, fill and decaps apart) and
    its share of the region's area, with the largest units by area;
  - for a routed DEF, the signal wires that run through the region along
    its length: at each cut across it (every 0.5 um), the number of
    segments on each layer of the region's direction, the most over all
    cuts, and the tracks that the region's width offers on those layers.

  python3 flow/strip_study.py --def build/flow/final/tld_final.def \
    --lef build/flow/platform/lef/*.lef > study.txt

The regions, by the macro rows (shadow row S at the south, lower and upper
buffer rows L and U above it):
  north        above U, across the core
  west         west of the buffer rows, from L's bottom to U's top
  row_channel  between L and U, east of the west strip
  shadow_gap   between S and L, from S's west edge to the east
  south_west   west of S, below L
  pair_*       the pin channels between the two macros of each pair
"""

import argparse
import re
import sys
from collections import defaultdict

FILL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def read_lefs(paths):
    sizes, pitches, directions, blocks = {}, {}, {}, set()
    for path in paths:
        macro = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'LAYER' and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] in (layer, macro):
                if words[1] == macro:
                    macro = None
                else:
                    layer = None
            elif macro and words[0] == 'SIZE':
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == 'CLASS' and words[1] == 'BLOCK':
                blocks.add(macro)
            elif layer and words[0] == 'PITCH':
                pitches[layer] = float(words[1])
            elif layer and words[0] == 'DIRECTION':
                directions[layer] = words[1]
    return sizes, pitches, directions, blocks


def read_def(path):
    dbu = 1000.0
    die = None
    comps = []
    wires = []
    section = None
    pending = ''
    net_layer = None
    last = None
    for line in open(path):
        if section is None:
            if line.startswith('UNITS DISTANCE MICRONS'):
                dbu = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [float(n) for n in re.findall(r'-?\d+', line)]
                die = [n / dbu for n in numbers[:4]]
            elif line.startswith('COMPONENTS'):
                section = 'comps'
            elif line.startswith('NETS'):
                section = 'nets'
            continue
        if line.startswith('END COMPONENTS') or line.startswith('END NETS'):
            section = None
            continue
        if section == 'comps':
            pending += line
            if not line.rstrip().endswith(';'):
                continue
            words = pending.split()
            pending = ''
            match = re.search(r'\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', ' '.join(words))
            if not match:
                continue
            comps.append((words[1], words[2], int(match.group(2)) / dbu, int(match.group(3)) / dbu,
                          match.group(4)))
        elif section == 'nets':
            match = re.match(r'\s*(\+ ROUTED|NEW) (M\d+) (.*)', line)
            if not match:
                continue
            layer = match.group(2)
            points = re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', match.group(3))
            if len(points) < 2:
                continue
            coords = []
            previous = None
            for x, y in points:
                px = previous[0] if x == '*' else int(x) / dbu
                py = previous[1] if y == '*' else int(y) / dbu
                previous = (px, py)
                coords.append(previous)
            for a, b in zip(coords, coords[1:]):
                wires.append((layer, a, b))
    return dbu, die, comps, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--margin', type=float, default=2.16, help='die edge to core, um')
    args = parser.parse_args()

    sizes, pitches, directions, blocks = read_lefs(args.lef)
    dbu, die, comps, wires = read_def(args.def_file)
    if die is None:
        sys.exit('strip_study: no DIEAREA in the DEF')
    core = (die[0] + args.margin, die[1] + args.margin, die[2] - args.margin, die[3] - args.margin)

    macros = []
    for name, master, x, y, orient in comps:
        if master in blocks:
            w, h = sizes[master]
            macros.append((master, x, y, x + w, y + h, name))
    if len(macros) != 24:
        sys.exit(f'strip_study: {len(macros)} macros, not 24')
    rows = defaultdict(list)
    for macro in macros:
        rows[round(macro[2], 3)].append(macro)
    if len(rows) != 3:
        sys.exit(f'strip_study: macros in {len(rows)} rows, not 3')
    bottoms = sorted(rows)

    def row_box(bottom):
        members = rows[bottom]
        return (min(m[1] for m in members), bottom, max(m[3] for m in members), max(m[4] for m in members))

    shadow, lower, upper = (row_box(b) for b in bottoms)
    regions = {
        'north': (core[0], upper[3], core[2], core[3], 'H'),
        'west': (core[0], lower[1], lower[0], upper[3], 'V'),
        'row_channel': (lower[0], lower[3], core[2], upper[1], 'H'),
        'shadow_gap': (shadow[0], shadow[3], core[2], lower[1], 'H'),
        'south_west': (core[0], core[1], shadow[0], lower[1], 'V'),
    }
    for label, bottom in (('shadow', bottoms[0]), ('lower', bottoms[1]), ('upper', bottoms[2])):
        members = sorted(rows[bottom], key=lambda m: m[1])
        for index in range(0, len(members), 2):
            west, east = members[index], members[index + 1]
            regions[f'pair_{label}_{index // 2}'] = (west[3], bottom, east[1], west[4], 'V')

    print(f'strip_study: {args.def_file}')
    print(f'die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core[2] - core[0]:.3f} x '
          f'{core[3] - core[1]:.3f} um')
    for label, box in (('shadow row', shadow), ('lower buffer row', lower), ('upper buffer row', upper)):
        print(f'{label}: x {box[0]:.3f} to {box[2]:.3f}, y {box[1]:.3f} to {box[3]:.3f} um')

    area = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    unplaced = 0.0
    for name, master, x, y, orient in comps:
        if master in blocks or FILL.match(master):
            continue
        w, h = sizes[master]
        cx, cy = x + w / 2, y + h / 2
        unit = name.split('.')[0] if '.' in name else '(top)'
        for region, (x0, y0, x1, y1, _) in regions.items():
            if x0 <= cx < x1 and y0 <= cy < y1:
                area[region] += w * h
                units[region][unit] += w * h
                break
        else:
            unplaced += w * h

    # Wires along each region: cuts across it every 0.5 um
    along = {'H': 'HORIZONTAL', 'V': 'VERTICAL'}
    crossings = {}
    if wires:
        for region, (x0, y0, x1, y1, direction) in regions.items():
            layers = sorted(l for l, d in directions.items() if d == along[direction]
                            and re.fullmatch(r'M[2-7]', l))
            if direction == 'H':
                cuts = [x0 + 0.25 + 0.5 * i for i in range(int((x1 - x0) / 0.5))]
            else:
                cuts = [y0 + 0.25 + 0.5 * i for i in range(int((y1 - y0) / 0.5))]
            counts = {l: [0] * len(cuts) for l in layers}
            for layer, a, b in wires:
                if layer not in counts:
                    continue
                if direction == 'H':
                    if a[1] != b[1] or not (y0 <= a[1] < y1):
                        continue
                    lo, hi = sorted((a[0], b[0]))
                    base = x0
                else:
                    if a[0] != b[0] or not (x0 <= a[0] < x1):
                        continue
                    lo, hi = sorted((a[1], b[1]))
                    base = y0
                first = max(0, int((lo - base - 0.25) / 0.5) + (0 if lo <= base + 0.25 else 1))
                for i in range(first, len(cuts)):
                    if cuts[i] > hi:
                        break
                    if cuts[i] >= lo:
                        counts[layer][i] += 1
            width = (y1 - y0) if direction == 'H' else (x1 - x0)
            crossings[region] = {l: (max(c) if c else 0, sum(c) / max(1, len(c)), width / pitches[l])
                                 for l, c in counts.items()}

    print()
    print(f'{"region":<16} {"x0":>8} {"y0":>8} {"x1":>8} {"y1":>8} {"width":>7} {"cells um2":>10} '
          f'{"share":>6}  largest units (um2)')
    for region, (x0, y0, x1, y1, direction) in regions.items():
        size = (x1 - x0) * (y1 - y0)
        width = (y1 - y0) if direction == 'H' else (x1 - x0)
        top = sorted(units[region].items(), key=lambda item: -item[1])[:4]
        share = 100 * area[region] / size if size else 0
        print(f'{region:<16} {x0:8.2f} {y0:8.2f} {x1:8.2f} {y1:8.2f} {width:7.2f} {area[region]:10.1f} '
              f'{share:5.1f}%  ' + ', '.join(f'{u} {a:.0f}' for u, a in top))
    print(f'cells outside the regions (under or beside macros): {unplaced:.1f} um2')
    if crossings:
        print()
        print('wires along each region: most and mean segments over its cuts, and the tracks '
              'its width offers, by layer')
        for region, by_layer in crossings.items():
            text = ', '.join(f'{l} {most}/{mean:.0f} of {tracks:.0f}' for l, (most, mean, tracks)
                             in by_layer.items())
            print(f'{region:<16} {text}')


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Hand-off Liberty models: the forwarded clock's arc, and a check of their arcs."""

import argparse
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)'
                   r'|([A-Za-z_][\w.]*)\s*:\s*([^;]*);|(\}))', re.S)


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args.strip().strip('"')
        self.start = start
        self.end = None
        self.attrs = {}
        self.complex = []
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse(text, path):
    root = Group('file', '', 0)
    stack = [root]
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        match = TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise SystemExit(f'{path}:{line}: cannot parse "{text[position:position + 40]}"')
        comment, kind, args, opener, name, value, closer = match.groups()
        if comment:
            pass
        elif kind and opener == '{':
            group = Group(kind, args, match.start(2))
            stack[-1].children.append(group)
            stack.append(group)
        elif kind:
            stack[-1].complex.append((kind, args))
        elif name:
            stack[-1].attrs[name] = value.strip().strip('"')
        elif closer:
            if len(stack) == 1:
                line = text.count('\n', 0, position) + 1
                raise SystemExit(f'{path}:{line}: unmatched closing brace')
            stack[-1].end = match.end()
            stack.pop()
        position = match.end()
    if len(stack) != 1:
        raise SystemExit(f'{path}: {len(stack) - 1} groups not closed')
    return root


def cells(root):
    return [cell for library in root.find('library') for cell in library.find('cell')]


def pins(cell):
    found = []
    for child in cell.children:
        if child.kind == 'pin':
            found.append(child)
        elif child.kind == 'bus':
            found.extend(child.find('pin'))
    return found


# write_timing_model gives a forwarded clock a rising_edge and a falling_edge
# arc, each with both output transitions. Two of the four tables are no path,
# and the rise after the falling edge comes out negative, which a timer would
# take as the earliest edge of the forwarded clock. So we keep the rise of the
# first and the fall of the second, as one combinational arc.
def forward(path, pin_name):
    with open(path) as handle:
        text = handle.read()
    root = parse(text, path)
    targets = [pin for cell in cells(root) for pin in pins(cell) if pin.args == pin_name]
    if len(targets) != 1:
        raise SystemExit(f'{path}: {len(targets)} pins named {pin_name}, not one')
    pin = targets[0]
    arcs = pin.find('timing')
    kinds = sorted(arc.attrs.get('timing_type', '') for arc in arcs)
    if kinds != ['falling_edge', 'rising_edge']:
        raise SystemExit(f'{path}: {pin_name} has arcs {kinds}, not one rising_edge and one falling_edge')
    sources = {arc.attrs.get('related_pin') for arc in arcs}
    if len(sources) != 1:
        raise SystemExit(f'{path}: {pin_name} has arcs from {sorted(sources)}, not from one clock')
    source = sources.pop()
    if source == pin_name:
        raise SystemExit(f'{path}: {pin_name} has arcs from itself; write the model with its generated clock removed')
    by_kind = {arc.attrs['timing_type']: arc for arc in arcs}
    pieces = []
    for kind, tables in (('rising_edge', ('cell_rise', 'rise_transition')),
                         ('falling_edge', ('cell_fall', 'fall_transition'))):
        for table in tables:
            found = by_kind[kind].find(table)
            if len(found) != 1:
                raise SystemExit(f'{path}: {pin_name} {kind} arc has {len(found)} {table} tables')
            pieces.append(text[found[0].start:found[0].end])
    indent = ' ' * (arcs[0].start - text.rfind('\n', 0, arcs[0].start) - 1)
    body = [f'timing() {{',
            f'  related_pin : "{source}";',
            '  timing_sense : positive_unate;',
            '  timing_type : combinational;']
    for piece in pieces:
        body.append('  ' + piece)
    body.append('}')
    replacement = ('\n' + indent).join(body)
    first = min(arc.start for arc in arcs)
    last = max(arc.end for arc in arcs)
    between = text[first:last]
    for arc in sorted(arcs, key=lambda arc: arc.start):
        between = between.replace(text[arc.start:arc.end], '', 1)
    if between.strip():
        raise SystemExit(f'{path}: {pin_name} holds other statements between its arcs')
    text = text[:first] + replacement + text[last:]
    parse(text, path)
    with open(path, 'w') as handle:
        handle.write(text)
    print(f'{path}: {pin_name} timed from {source} by one combinational arc')


def numbers(group):
    values = []
    for kind, args in group.complex:
        if kind == 'values':
            for value in re.findall(r'[-+0-9.eE]+', args):
                values.append(float(value))
    return values


def check(paths, forwarded):
    failures = []
    for path in paths:
        with open(path) as handle:
            root = parse(handle.read(), path)
        for cell in cells(root):
            for pin in pins(cell):
                for arc in pin.find('timing'):
                    related = arc.attrs.get('related_pin')
                    kind = arc.attrs.get('timing_type', 'combinational')
                    if related == pin.args:
                        failures.append(f'{path}: {cell.args}/{pin.args} has a {kind} arc from itself')
                    if kind.startswith(('setup', 'hold', 'recovery', 'removal', 'min_', 'max_',
                                        'skew', 'non_seq', 'nochange')):
                        continue
                    for table in arc.children:
                        if table.kind in ('cell_rise', 'cell_fall'):
                            low = min(numbers(table), default=0.0)
                            if low < 0:
                                failures.append(f'{path}: {cell.args}/{pin.args} {kind} arc from {related}: '
                                                f'{table.kind} down to {low:g} ns')
            for entry in forwarded:
                name, source = entry.split('=')
                found = [pin for pin in pins(cell) if pin.args == name]
                if not found:
                    continue
                arcs = found[0].find('timing')
                good = (len(arcs) == 1 and arcs[0].attrs.get('related_pin') == source
                        and arcs[0].attrs.get('timing_type') == 'combinational'
                        and arcs[0].attrs.get('timing_sense') == 'positive_unate')
                if not good:
                    described = [(arc.attrs.get('related_pin'), arc.attrs.get('timing_type')) for arc in arcs]
                    failures.append(f'{path}: {cell.args}/{name} is not one combinational positive-unate '
                                    f'arc from {source}: {described}')
        print(f'{path}: read')
    for failure in failures:
        print('FAIL ' + failure)
    if failures:
        sys.exit(1)
    print(f'{len(paths)} Liberty views: no arc from its own pin, no negative delay'
          + (', forwarded clocks timed from their sources' if forwarded else ''))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    rewrite = commands.add_parser('forward')
    rewrite.add_argument('lib')
    rewrite.add_argument('pin')
    audit = commands.add_parser('check')
    audit.add_argument('libs', nargs='+')
    audit.add_argument('--forward', action='append', default=[], metavar='PIN=SOURCE')
    options = parser.parse_args()
    if options.command == 'forward':
        forward(options.lib, options.pin)
    else:
        check(options.libs, options.forward)


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Worst port arcs of the block's Liberty models against the port budgets.

Budgets count from the mean clock arrival at the registers, while the model's
arcs count from the clock port, so the mean arrival of the corner moves each
budget onto the port. Arcs are taken at their worst over the slews that the
constraints allow (clock and data) and at the constraints' output load.
"""
import argparse
import re
import sys


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){};:,])|([^\s(){};:,"]+))')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if rest:
                raise ValueError(f"cannot read Liberty text near: {rest[:60]!r}")
            return
        position = match.end()
        yield match.group(1) or match.group(2) or match.group(3)


def parse(text):
    stream = list(tokens(text))
    index = 0

    def body(group, closing):
        nonlocal index
        while index < len(stream):
            word = stream[index]
            if word == closing:
                index += 1
                return
            index += 1
            following = stream[index]
            if following == ':':
                index += 1
                value = []
                while stream[index] != ';':
                    value.append(stream[index])
                    index += 1
                index += 1
                group.attributes[word] = ' '.join(value).strip('"')
            elif following == '(':
                index += 1
                args = []
                while stream[index] != ')':
                    if stream[index] != ',':
                        args.append(stream[index].strip('"'))
                    index += 1
                index += 1
                if index < len(stream) and stream[index] == '{':
                    index += 1
                    child = Group(word, args)
                    body(child, '}')
                    group.groups.append(child)
                else:
                    if index < len(stream) and stream[index] == ';':
                        index += 1
                    group.attributes.setdefault(word, args)
            else:
                raise ValueError(f"unexpected Liberty word {following!r} after {word!r}")
        if closing is not None:
            raise ValueError("Liberty text ends inside a group")

    top = Group('file', [])
    body(top, None)
    return top


def numbers(values):
    return [[float(word) for word in row.split(',')] for row in values]


def interpolate(axis, value):
    """Segment and weight for a value on an axis, extrapolating at the ends."""
    if len(axis) == 1:
        return 0, 0, 0.0
    segment = len(axis) - 2
    for number in range(len(axis) - 1):
        if value <= axis[number + 1]:
            segment = number
            break
    low, high = axis[segment], axis[segment + 1]
    return segment, segment + 1, (value - low) / (high - low)


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0], {}) if group.args else {}
        self.variables = [template.get('variable_1'), template.get('variable_2')]
        indices = [template.get('index_1'), template.get('index_2')]
        for number in (0, 1):
            own = group.attributes.get(f'index_{number + 1}')
            if own:
                indices[number] = own
        self.axes = [numbers(index)[0] if index else None for index in indices]
        self.values = numbers(group.attributes['values'])
        if self.axes[1] is None and len(self.values) == 1 and self.axes[0] is not None:
            # A one-variable table is one row
            self.values = [[value] for value in self.values[0]]

    def at(self, **point):
        coordinates = []
        for variable, axis in zip(self.variables, self.axes):
            if variable is None or axis is None:
                coordinates.append((0, 0, 0.0))
                continue
            if variable not in point:
                raise ValueError(f"no value given for table variable {variable}")
            coordinates.append(interpolate(axis, point[variable]))
        (row_low, row_high, row_weight), (column_low, column_high, column_weight) = coordinates

        def value(row, column):
            return self.values[row][column] if column < len(self.values[row]) else self.values[row][0]

        low = value(row_low, column_low) * (1 - column_weight) + value(row_low, column_high) * column_weight
        high = value(row_high, column_low) * (1 - column_weight) + value(row_high, column_high) * column_weight
        return low * (1 - row_weight) + high * row_weight


def read_budgets(path):
    limits, clocks, ports = {}, {}, {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'limit' and len(words) == 3:
                limits[words[1]] = float(words[2])
            elif words[0] == 'clock' and len(words) == 6:
                clocks[words[1]] = {'port': words[2], 'period': float(words[3]),
                                    'setup_uncertainty': float(words[4]), 'hold_uncertainty': float(words[5])}
            elif words[0] == 'port' and len(words) == 6:
                ports.setdefault(words[1], []).append(
                    {'direction': words[2], 'clock': words[3], 'max': float(words[4]), 'min': float(words[5])})
            else:
                raise ValueError(f"{path}:{number}: unread line: {line.rstrip()}")
    for key in ('data_transition', 'clock_transition', 'load'):
        if key not in limits:
            raise ValueError(f"{path}: no {key}")
    return limits, clocks, ports


def read_arrivals(path):
    arrivals = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) != 3:
                raise ValueError(f"{path}:{number}: unread line: {line.rstrip()}")
            arrivals[words[0]] = float(words[1])
    return arrivals


def port_arcs(library, limits):
    """{port: {check: (value, clock port)}} at the worst of the allowed slews."""
    templates = {}
    for template in library.find('lu_table_template'):
        templates[template.args[0]] = {
            key: template.attributes[key] for key in ('variable_1', 'variable_2', 'index_1', 'index_2')
            if key in template.attributes}
    cells = library.find('cell')
    if len(cells) != 1:
        raise ValueError(f"the model holds {len(cells)} cells, not one")
    clock_slews = (0.0, limits['clock_transition'])
    data_slews = (0.0, limits['data_transition'])
    pins = list(cells[0].find('pin'))
    for bus in cells[0].find('bus'):
        pins.extend(bus.find('pin'))
    found = {}

    def keep(port, check, value, clock, worst):
        old = found.setdefault(port, {}).get(check)
        if old is None or worst(value, old[0]) == value:
            found[port][check] = (value, clock)

    for pin in pins:
        port = pin.args[0]
        for timing in pin.find('timing'):
            kind = timing.attributes.get('timing_type', 'combinational')
            clock = timing.attributes.get('related_pin')
            early = 'sdf_cond' in timing.attributes
            for table_group in timing.groups:
                if table_group.kind not in ('rise_constraint', 'fall_constraint', 'cell_rise', 'cell_fall'):
                    continue
                table = Table(table_group, templates)
                if kind in ('setup_rising', 'hold_rising'):
                    values = [table.at(related_pin_transition=clock_slew, constrained_pin_transition=data_slew)
                              for clock_slew in clock_slews for data_slew in data_slews]
                    keep(port, kind.split('_')[0], max(values), clock, max)
                elif kind == 'rising_edge':
                    values = [table.at(input_net_transition=clock_slew,
                                       total_output_net_capacitance=limits['load'])
                              for clock_slew in clock_slews]
                    if early:
                        keep(port, 'output_min', min(values), clock, min)
                    else:
                        keep(port, 'output_max', max(values), clock, max)
    return found


# Each check names the port direction, the budget on the port from the clock,
# the port's delays and the mean arrival, and whether the arc must stay under
# the budget (else over it)
CHECKS = {
    'setup': ('input', lambda c, b, mean: c['period'] - c['setup_uncertainty'] - b['max'] - mean, True),
    'hold': ('input', lambda c, b, mean: mean + b['min'] - c['hold_uncertainty'], True),
    'output_max': ('output', lambda c, b, mean: c['period'] + mean - b['max'] - c['setup_uncertainty'], True),
    'output_min': ('output', lambda c, b, mean: mean - b['min'] + c['hold_uncertainty'], False),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--budgets', required=True)
    parser.add_argument('--model', action='append', required=True, metavar='CORNER=LIB')
    parser.add_argument('--arrivals', action='append', required=True, metavar='CORNER=FILE')
    options = parser.parse_args()

    limits, clocks, budgets = read_budgets(options.budgets)
    arrivals = dict(item.split('=', 1) for item in options.arrivals)
    failed = False
    print(f"{'corner':6} {'ports':16} {'check':10} {'worst port':18} {'arc ns':>7} {'budget ns':>9} "
          f"{'margin ns':>9}  status")
    for item in options.model:
        corner, path = item.split('=', 1)
        if corner not in arrivals:
            print(f"FAIL: no clock arrivals for corner {corner}")
            failed = True
            continue
        mean = read_arrivals(arrivals[corner])
        with open(path) as file:
            arcs = port_arcs(parse(file.read()).groups[0], limits)
        rows = {}
        without = []
        for port, sides in budgets.items():
            group = re.sub(r'\[\d+\]$', '', port)
            for budget in sides:
                clock = clocks[budget['clock']]
                if budget['clock'] not in mean:
                    raise ValueError(f"no mean arrival of {budget['clock']} at {corner}")
                checked = False
                for check, (direction, limit, upper) in CHECKS.items():
                    if direction != budget['direction'] or check not in arcs.get(port, {}):
                        continue
                    value, related = arcs[port][check]
                    if related != clock['port']:
                        continue
                    allowed = limit(clock, budget, mean[budget['clock']])
                    margin = allowed - value if upper else value - allowed
                    key = (group, check)
                    if key not in rows or margin < rows[key][3]:
                        rows[key] = (port, value, allowed, margin)
                    checked = True
                if not checked:
                    without.append(port)
        if not rows:
            print(f"FAIL: {corner}: no port arc of {path} meets a budget")
            failed = True
            continue
        for (group, check), (port, value, allowed, margin) in sorted(rows.items()):
            status = 'ok' if margin >= 0 else 'OVER'
            failed |= margin < 0
            print(f"{corner:6} {group:16} {check:10} {port:18} {value:7.3f} {allowed:9.3f} {margin:9.3f}  {status}")
        if without:
            print(f"{corner}: {len(without)} ports with a budget and no clocked arc: {' '.join(sorted(set(without)))}")
    if failed:
        print("FAIL: a port arc is over its budget, or a model could not be checked")
        return 1
    print("PASS: every port arc within its budget")
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)

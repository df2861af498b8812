#!/usr/bin/env python3
"""Port arcs of a chip timing model against flat timing of the routed design."""

import argparse
import bisect
import re
import sys

NS = 1e9
PF = 1e12

# liberty

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}
        self.children = []

    def attr(self, name, default=None):
        return self.attrs.get(name, default)

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
CLOSE = re.compile(r'^\s*\}\s*$')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*(.+?)\s*;\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')
COMMENT = re.compile(r'^\s*/\*.*\*/\s*$')
OPEN_LIST = re.compile(r'^\s*(\w+)\s*\((.*)\\\s*$')
MORE_LIST = re.compile(r'^\s*(".*")\s*,?\s*\\\s*$')
END_LIST = re.compile(r'^\s*(".*")\s*\)\s*;\s*$')


def numbers(text):
    return [float(value) for value in re.findall(r'[-+0-9.eE]+', text)]


def parse_liberty(path, problems):
    root = Group('file', '', 0)
    stack = [root]
    pending = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if pending is not None:
                name, parts = pending
                more = MORE_LIST.match(line)
                end = END_LIST.match(line)
                if more:
                    parts.append(more.group(1))
                elif end:
                    parts.append(end.group(1))
                    stack[-1].attrs[name] = ','.join(parts)
                    pending = None
                else:
                    problems.append(f'{path}:{number}: unparsed line: {line.rstrip()}')
                continue
            if not line.strip() or COMMENT.match(line):
                continue
            match = GROUP.match(line)
            if match:
                group = Group(match.group(1), match.group(2), number)
                stack[-1].children.append(group)
                stack.append(group)
                continue
            if CLOSE.match(line):
                if len(stack) == 1:
                    problems.append(f'{path}:{number}: unbalanced brace')
                else:
                    stack.pop()
                continue
            match = SIMPLE.match(line)
            if match:
                stack[-1].attrs[match.group(1)] = match.group(2).strip('"')
                continue
            match = COMPLEX.match(line)
            if match:
                stack[-1].attrs[match.group(1)] = match.group(2)
                continue
            match = OPEN_LIST.match(line)
            if match:
                first = match.group(2).strip().rstrip(',')
                pending = (match.group(1), [first] if first else [])
                continue
            problems.append(f'{path}:{number}: unparsed line: {line.rstrip()}')
    if len(stack) != 1 or pending is not None:
        problems.append(f'{path}: file ends inside a group')
    return root


class Table:
    """A lookup table with its axes named by the Liberty variables."""

    def __init__(self, group, templates):
        template = templates.get(group.args)
        self.variables = []
        self.axes = []
        for index in (1, 2):
            variable = template.attr(f'variable_{index}') if template else None
            if variable is None:
                break
            axis = group.attr(f'index_{index}') or template.attr(f'index_{index}')
            self.variables.append(variable)
            self.axes.append(numbers(axis))
        rows = re.findall(r'"([^"]*)"', group.attr('values', ''))
        self.values = [numbers(row) for row in rows]
        shape = [len(axis) for axis in self.axes]
        if not shape:
            ok = len(self.values) == 1 and len(self.values[0]) == 1
        elif len(shape) == 1:
            ok = len(self.values) == 1 and len(self.values[0]) == shape[0]
        else:
            ok = len(self.values) == shape[0] and all(len(row) == shape[1] for row in self.values)
        if not ok:
            raise ValueError(f'table at line {group.line} does not match its template {group.args}')

    def lookup(self, point):
        """Value and an estimate of the interpolation error at a point given
        by variable name."""
        if not self.axes:
            return self.values[0][0], 0.0
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values[0], point[self.variables[0]])
        x = point[self.variables[0]]
        y = point[self.variables[1]]
        column = [interpolate(self.axes[1], row, y) for row in self.values]
        value, error_x = interpolate(self.axes[0], [entry[0] for entry in column], x)
        error_y = max(entry[1] for entry in column)
        return value, error_x + error_y


def interpolate(axis, values, x):
    """Linear interpolation as a timer does it, and the distance to the
    parabola through the nearest three points, as its error estimate."""
    if len(axis) == 1:
        return values[0], 0.0
    index = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[index], axis[index + 1]
    y0, y1 = values[index], values[index + 1]
    linear = y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    if len(axis) < 3:
        return linear, 0.0
    third = index + 2 if index + 2 < len(axis) else index - 1
    x2, y2 = axis[third], values[third]
    quadratic = (y0 * (x - x1) * (x - x2) / ((x0 - x1) * (x0 - x2))
                 + y1 * (x - x0) * (x - x2) / ((x1 - x0) * (x1 - x2))
                 + y2 * (x - x0) * (x - x1) / ((x2 - x0) * (x2 - x1)))
    return linear, abs(quadratic - linear)


def model_arcs(library, problems):
    templates = {group.args: group for group in library.find('lu_table_template')}
    cells = library.find('cell')
    if len(cells) != 1:
        problems.append(f'expected one cell in the model, found {len(cells)}')
        return {}, {}
    cell = cells[0]
    pins = list(cell.find('pin'))
    for bus in cell.find('bus'):
        pins.extend(bus.find('pin'))
    arcs = {}
    others = {}
    for pin in pins:
        name = pin.args
        for timing in pin.find('timing'):
            kind = timing.attr('timing_type')
            related = timing.attr('related_pin')
            early = 'sdf_cond' in timing.attrs
            tables = {}
            for group in timing.children:
                try:
                    tables[group.kind] = Table(group, templates)
                except ValueError as error:
                    problems.append(str(error))
            check = re.match(r'(setup|hold|recovery|removal)_(rising|falling)$', kind or '')
            edge = re.match(r'(rising|falling)_edge$', kind or '')
            if kind == 'combinational' and 'timing_sense' in timing.attrs:
                # a forwarded clock: rise follows rise for a positive sense
                sense = timing.attr('timing_sense')
                role = 'min' if early else 'max'
                for data_edge in ('rise', 'fall'):
                    table = tables.get(f'cell_{data_edge}')
                    if table and sense == 'positive_unate':
                        key = (name, role, data_edge, related, data_edge)
                        arcs.setdefault(key, []).append(table)
                    elif table:
                        problems.append(f'{name}: combinational arc with sense {sense} is not read')
                continue
            if check:
                role = 'setup' if check.group(1) in ('setup', 'recovery') else 'hold'
                clock_edge = 'rise' if check.group(2) == 'rising' else 'fall'
                for data_edge in ('rise', 'fall'):
                    table = tables.get(f'{data_edge}_constraint')
                    if table:
                        key = (name, role, data_edge, related, clock_edge)
                        arcs.setdefault(key, []).append(table)
            elif edge:
                role = 'min' if early else 'max'
                clock_edge = 'rise' if edge.group(1) == 'rising' else 'fall'
                for data_edge in ('rise', 'fall'):
                    table = tables.get(f'cell_{data_edge}')
                    if table:
                        key = (name, role, data_edge, related, clock_edge)
                        arcs.setdefault(key, []).append(table)
            else:
                label = f'{kind} ({related})' if related else kind
                others.setdefault(label, []).append(name)
    return arcs, others


# flat timing

def read_flat(paths, problems):
    """Flat arcs per pass, {(port, role, data_edge, clock port, clock_edge):
    [value, data_slew, clock_slew, load, delay]} in ns and pF, keyed by the
    clock port that the clock path starts from."""
    passes = []
    for path in paths:
        lines = []
        slews = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = tcl_list(line)
                if fields[:1] == ['pass'] and len(fields) == 3:
                    slews = [float(fields[1]), float(fields[2])]
                else:
                    lines.append((number, fields, line.rstrip()))
        if slews is None:
            problems.append(f'{path}: no pass line')
            continue
        data_slew, clock_slew = slews
        arcs = {}
        bounded = {}
        for number, fields, text in lines:
            try:
                if fields[:1] == ['input'] and fields[4:5] == ['path_delay'] and len(fields) == 5:
                    bounded.setdefault(fields[1], number)
                elif fields[:1] == ['input'] and fields[4:5] == ['check'] and len(fields) == 11:
                    _, port, data_edge, kind, _, _, clock_edge, source = fields[:8]
                    data, latency, margin = (float(value) * NS for value in fields[8:])
                    if kind == 'max':
                        value = data - latency + margin
                    else:
                        value = latency - data + margin
                    role = 'setup' if kind == 'max' else 'hold'
                    key = (port, role, data_edge, source, clock_edge)
                    keep_worst(arcs, key, [value, data_slew, clock_slew, None, data + latency])
                elif fields[:1] == ['output'] and len(fields) == 9:
                    _, port, _, source, clock_edge, data_edge, kind = fields[:7]
                    key = (port, kind, data_edge, source, clock_edge)
                    delay = float(fields[7]) * NS
                    keep_worst(arcs, key, [delay, None, clock_slew, float(fields[8]) * PF, delay])
                elif fields[:1] == ['forward'] and len(fields) == 8:
                    _, port, _, source, edge, kind = fields[:6]
                    key = (port, kind, edge, source, edge)
                    delay = float(fields[6]) * NS
                    keep_worst(arcs, key, [delay, None, clock_slew, float(fields[7]) * PF, delay])
                else:
                    problems.append(f'{path}:{number}: unparsed line: {text}')
            except ValueError:
                problems.append(f'{path}:{number}: unparsed line: {text}')
        for port, number in bounded.items():
            problems.append(f'{path}:{number}: a path delay bounds {port}, which leaves its arcs '
                            f'without a clock check to compare')
        passes.append(arcs)
    return passes


def tcl_list(line):
    """Words of a Tcl list as the dump writes it: plain words and words in
    braces, which carry the brackets of bus bits."""
    words = []
    for braced, plain in re.findall(r'\{([^{}]*)\}|(\S+)', line):
        words.append(braced if braced or not plain else plain)
    return words


def keep_worst(arcs, key, entry):
    # a setup or hold requirement binds at its largest value, an output
    # delay late at its largest and early at its smallest
    old = arcs.get(key)
    if old is None or (entry[0] < old[0] if key[1] == 'min' else entry[0] > old[0]):
        arcs[key] = entry


def read_derates(path, problems):
    """Cell delay derates of the mode, early and late."""
    derates = {'early': 1.0, 'late': 1.0}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set_timing_derate'):
                continue
            fields = line.split()
            options = set(fields[1:-1])
            side = options & {'-early', '-late'}
            rest = options - side - {'-cell_delay', '-net_delay'}
            if len(side) != 1 or rest:
                problems.append(f'{path}:{number}: unparsed derate: {line.rstrip()}')
                continue
            if '-net_delay' in options and '-cell_delay' not in options:
                continue
            derates[side.pop()[1:]] = float(fields[-1])
    return derates


# comparison

def compare(number, key, tables, entry, derates, args, failures):
    """One report row: the model's arc at the point of a flat arc against its
    value."""
    port, role, data_edge, clock, clock_edge = key
    value, data_slew, clock_slew, load, delay = entry
    label = f'{port} {role} {data_edge} / {clock} {clock_edge}'
    if role in ('setup', 'hold'):
        point = {'related_pin_transition': clock_slew,
                 'constrained_pin_transition': data_slew}
    else:
        point = {'input_net_transition': clock_slew,
                 'total_output_net_capacitance': load}
    results = []
    for table in tables:
        missing = [variable for variable in table.variables if point.get(variable) is None]
        if missing:
            failures.append(f'{label}: table on {", ".join(missing)} has no flat point')
            continue
        results.append(table.lookup(point))
    if not results:
        return (number, label, port, role, value, None, None, None, 'NO POINT')
    model, error = max(results) if role != 'min' else min(results)
    # delays in the model are nominal, and its user derates them as
    # cell delays; checks in it already hold the mode's derates
    if role == 'max':
        model, error = model * derates['late'], error * derates['late']
    elif role == 'min':
        model, error = model * derates['early'], error * derates['early']
    tolerance = args.absolute + args.relative * abs(delay) + error
    status = 'ok' if abs(model - value) <= tolerance else 'FAIL'
    if status == 'FAIL':
        failures.append(f'{label}: model {model:.3f} ns, flat {value:.3f} ns, '
                        f'tolerance {tolerance:.3f} ns (pass {number})')
    return (number, label, port, role, value, model, model - value, tolerance, status)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--model', required=True, help='Liberty timing model')
    parser.add_argument('--flat', nargs='+', required=True, help='dumps of port_timing.tcl')
    parser.add_argument('--sdc', required=True, help='constraints of the flat timing, for their derates')
    parser.add_argument('--absolute', type=float, default=0.01,
                        help='tolerance in ns, besides the share and the interpolation')
    parser.add_argument('--relative', type=float, default=0.005,
                        help='tolerance as a share of the delays that an arc sums')
    parser.add_argument('--require', nargs='+', default=[], metavar='PORT',
                        help='ports that must have both a setup and a hold arc, or a late and '
                             'an early output arc, compared in every pass')
    args = parser.parse_args()

    problems = []
    library = parse_liberty(args.model, problems)
    libraries = library.find('library')
    if len(libraries) != 1:
        problems.append(f'expected one library in {args.model}')
        arcs, others = {}, {}
    else:
        arcs, others = model_arcs(libraries[0], problems)
    passes = read_flat(args.flat, problems)
    derates = read_derates(args.sdc, problems)

    rows = []
    failures = []
    compared = set()
    for number, flat in enumerate(passes):
        for key, entry in sorted(flat.items()):
            port, role, data_edge, clock, clock_edge = key
            if key not in arcs:
                label = f'{port} {role} {data_edge} / {clock} {clock_edge}'
                failures.append(f'missing arc in the model: {label}')
                rows.append((number, label, port, role, entry[0], None, None, None, 'MISSING'))
                continue
            compared.add(key)
            rows.append(compare(number, key, arcs[key], entry, derates, args, failures))

    for key in sorted(arcs):
        if key not in compared:
            failures.append(f'model arc without a flat path: {key[0]} {key[1]} {key[2]} / {key[3]} {key[4]}')

    for port in args.require:
        for number in range(len(passes)):
            roles = {row[3] for row in rows if row[0] == number and row[2] == port and row[5] is not None}
            if not ({'setup', 'hold'} <= roles or {'max', 'min'} <= roles):
                failures.append(f'{port}: no setup and hold, or late and early, arcs compared in pass {number}')

    print(f'model {args.model}')
    print(f'{"pass":>4}  {"arc":<46} {"flat":>8} {"model":>8} {"diff":>7} {"tol":>6}  status')
    for number, label, _, _, value, model, difference, tolerance, status in rows:
        if model is None:
            print(f'{number:>4}  {label:<46} {value:8.3f} {"":>8} {"":>7} {"":>6}  {status}')
        else:
            print(f'{number:>4}  {label:<46} {value:8.3f} {model:8.3f} {difference:7.3f} '
                  f'{tolerance:6.3f}  {status}')
    for label, names in sorted(others.items()):
        print(f'not compared: {label} arcs on {" ".join(sorted(set(names)))}')
    required = [abs(row[6]) for row in rows if row[2] in args.require and row[6] is not None]
    if required:
        print(f'compared {len(required)} arcs of the {len(args.require)} required ports, '
              f'worst difference {max(required):.3f} ns')
    worst = max((abs(row[6]) for row in rows if row[6] is not None), default=None)
    print(f'compared {sum(1 for row in rows if row[5] is not None)} arcs over {len(passes)} passes, '
          f'worst difference {worst:.3f} ns' if worst is not None else 'compared no arc')
    for line in problems + failures:
        print(f'error: {line}')
    if problems or failures or not rows:
        print('timing model check FAILED')
        return 1
    print('timing model check passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""Compare a level's hand-off LEF and Liberty views with its final netlist, database and routed timing."""

import argparse
import csv
import re
import sys
from pathlib import Path

EDGE_TOLERANCE_UM = 0.001


# views

def lef_pins(path):
    pins = {}
    size = None
    pin = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == 'SIZE':
            size = (float(words[1]), float(words[3]))
        elif words[0] == 'PIN' and len(words) == 2:
            pin = {'name': words[1], 'direction': None, 'use': 'SIGNAL', 'shapes': []}
        elif pin is None:
            continue
        elif words[0] == 'END' and len(words) == 2 and words[1] == pin['name']:
            pins[pin['name']] = pin
            pin = None
        elif words[0] == 'DIRECTION':
            pin['direction'] = words[1]
        elif words[0] == 'USE':
            pin['use'] = words[1]
        elif words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'RECT':
            pin['shapes'].append((layer, *map(float, words[1:5])))
    if size is None:
        raise ValueError(f'{path}: no SIZE')
    return size, pins


def netlist_ports(path, module):
    ports = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith(f'module {module} '):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r'\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction.upper()
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f'{name}[{bit}]'] = direction.upper()
            elif re.match(r'\s*(wire|endmodule)\b', line) or re.match(r'\s*\w+\s+\\?\S+\s*\(', line):
                break
    if not ports:
        raise ValueError(f'{path}: no ports of module {module}')
    return ports


def database_pins(path):
    die = None
    pins = {}
    with open(path) as stream:
        for row in csv.reader(stream, delimiter='\t'):
            if row[0] == 'die':
                die = tuple(map(float, row[1:5]))
            elif row[0] == 'pin':
                name, direction, use, layer = row[1:5]
                pin = pins.setdefault(name, {'direction': direction, 'use': use, 'shapes': []})
                pin['shapes'].append((layer, *map(float, row[5:9])))
            else:
                raise ValueError(f'{path}: unparsed line {row}')
    if die is None:
        raise ValueError(f'{path}: no die area')
    return die, pins


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    edges = []
    if abs(x1) <= EDGE_TOLERANCE_UM:
        edges.append('W')
    if abs(x2 - width) <= EDGE_TOLERANCE_UM:
        edges.append('E')
    if abs(y1) <= EDGE_TOLERANCE_UM:
        edges.append('S')
    if abs(y2 - height) <= EDGE_TOLERANCE_UM:
        edges.append('N')
    return ''.join(edges) or '-'


# Liberty

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(path):
    text = Path(path).read_text()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {'kind': kind, 'args': arguments, 'attrs': {}, 'groups': []}
        while tokens[position] != '}':
            name = tokens[position]
            position += 1
            if tokens[position] == ':':
                node['attrs'][name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ';':
                    position += 1
            elif tokens[position] == '(':
                position += 1
                values = []
                while tokens[position] != ')':
                    if tokens[position] != ',':
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == '{':
                    position += 1
                    node['groups'].append(group(name, values))
                    position += 1
                else:
                    node['attrs'][name] = values
                    if tokens[position] == ';':
                        position += 1
            else:
                raise ValueError(f'{path}: unexpected {tokens[position]!r} after {name}')
        return node

    if tokens[:2] != ['library', '(']:
        raise ValueError(f'{path}: no library group')
    end = tokens.index(')')
    position = end + 2
    library = group('library', tokens[2:end])
    return library


def liberty_arcs(path, cell_name):
    library = liberty_groups(path)
    templates = {node['args'][0]: node for node in library['groups'] if node['kind'] == 'lu_table_template'}
    cells = [node for node in library['groups'] if node['kind'] == 'cell' and node['args'] == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f'{path}: no cell {cell_name}')
    pins = {}
    for node in cells[0]['groups']:
        members = [node] if node['kind'] == 'pin' else [g for g in node['groups'] if g['kind'] == 'pin'] \
            if node['kind'] == 'bus' else []
        for pin in members:
            pins[pin['args'][0]] = pin
    arcs = {}
    for name, pin in pins.items():
        for timing in (g for g in pin['groups'] if g['kind'] == 'timing'):
            related = timing['attrs'].get('related_pin')
            kind = timing['attrs'].get('timing_type', 'combinational')
            corner = 'early' if 'sdf_cond' in timing['attrs'] else 'late'
            for table in timing['groups']:
                if table['kind'] not in ('rise_constraint', 'fall_constraint', 'cell_rise', 'cell_fall'):
                    continue
                transition = 'rise' if table['kind'] in ('rise_constraint', 'cell_rise') else 'fall'
                if table['kind'].endswith('constraint'):
                    corner_key = '-'
                else:
                    corner_key = corner
                arcs[(name, related, kind, transition, corner_key)] = lookup_table(table, templates)
    return pins, arcs


def lookup_table(table, templates):
    template = templates.get(table['args'][0], {'attrs': {}}) if table['args'] else {'attrs': {}}
    variables = [template['attrs'].get(f'variable_{axis}') for axis in (1, 2)]
    indices = [table['attrs'].get(f'index_{axis}', template['attrs'].get(f'index_{axis}')) for axis in (1, 2)]
    rows = [[float(value) for value in row.split(',')] for row in table['attrs']['values']]
    axes = [(variable, [float(value) for value in index[0].split(',')])
            for variable, index in zip(variables, indices) if variable and index]
    return {'axes': axes, 'values': rows}


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    upper = next((i for i in range(1, len(points)) if points[i] >= x), len(points) - 1)
    lower = upper - 1
    span = points[upper] - points[lower]
    return values[lower] + (values[upper] - values[lower]) * (x - points[lower]) / span


def table_value(table, conditions):
    axes = table['axes']
    values = table['values']
    if not axes:
        return values[0][0]
    first = [conditions[axes[0][0]]]
    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        return interpolate(axes[0][1], row, first[0])
    column = [interpolate(axes[1][1], row, conditions[axes[1][0]]) for row in values]
    return interpolate(axes[0][1], column, first[0])


# sampled arcs

TOLERANCE_PS = 2.0
CONSTRAINTS = re.compile(r'(setup|hold)_(rising|falling)$')
EDGES = ('rising_edge', 'falling_edge', 'combinational')

INTERFACES = {
    'scad_srf': [
        ('stream in', ['s_axis_tdata[0]', 's_axis_tdata[63]', 's_axis_tvalid', 's_axis_tlast',
                       's_axis_tuser[0]', 's_axis_tready']),
        ('stream out', ['m_axis_tdata[0]', 'm_axis_tdata[127]', 'm_axis_tvalid', 'm_axis_tlast',
                        'm_axis_tuser[2]', 'm_axis_tready']),
        ('AHB-Lite', ['ahb_hsel', 'ahb_haddr[2]', 'ahb_htrans[1]', 'ahb_hwrite', 'ahb_hsize[1]', 'ahb_hwdata[0]',
                      'ahb_hready', 'ahb_hrdata[0]', 'ahb_hrdata[31]']),
        ('TAP and test', ['tms', 'tdi', 'tdo', 'tdo_en']),
        ('clocks and resets', ['core_rst_n', 'hresetn', 'trst_n']),
    ],
    'srf_part': [
        ('dispatch link', ['in_data[0]', 'in_data[63]', 'in_header', 'in_last', 'in_valid', 'in_ready']),
        ('readout link', ['out_data[0]', 'out_data[255]', 'out_last', 'out_valid', 'out_ready']),
        ('status and BIST', ['status_phase[0]', 'status_sample', 'status_error', 'bist_start', 'bist_done',
                             'bist_fail']),
        ('test', ['scan_en', 'scan_in[0]', 'scan_out[0]']),
        ('clocks and resets', ['rst_n']),
    ],
}


def sampled_arcs(level, arcs):
    interface_of = {pin: name for name, pins in INTERFACES[level] for pin in pins}
    sample = {}
    for pin, related, kind, transition, timing in arcs:
        if pin in interface_of and (CONSTRAINTS.match(kind) or kind in EDGES):
            sample.setdefault((pin, related, kind), interface_of[pin])
    return sample, interface_of


def write_sample(arguments):
    _, arcs = liberty_arcs(arguments.liberty, arguments.level)
    sample, interface_of = sampled_arcs(arguments.level, arcs)
    missing = sorted(set(interface_of) - {pin for pin, _, _ in sample})
    if missing:
        sys.exit(f'views FAIL: no arc in {arguments.liberty} for {", ".join(missing)}')
    with open(arguments.out, 'w') as stream:
        for pin, related, kind in sorted(sample):
            stream.write(f'{pin}\t{related}\t{kind}\n')
    print(f'views: {len(sample)} arcs of {len(interface_of)} pins sampled from {arguments.liberty}')


def routed_timing(path):
    figures = {}
    with open(path) as stream:
        for row in csv.reader(stream, delimiter='\t'):
            if len(row) != 7:
                raise ValueError(f'{path}: unparsed line {row}')
            pin, related, kind, transition, timing, value, load = row
            figures[(pin, related, kind, transition, timing)] = (
                float(value) if value else None, float(load) if load not in ('', '-') else None)
    return figures


# checks

def check_pins(level, lef, netlist, database, failures, lines):
    (width, height), lef_all = lef_pins(lef)
    ports = netlist_ports(netlist, level)
    die, database_all = database_pins(database)
    lef_signals = {name: pin for name, pin in lef_all.items() if pin['use'] not in ('POWER', 'GROUND')}
    database_signals = {name: pin for name, pin in database_all.items() if pin['use'] not in ('POWER', 'GROUND')}

    if (abs(die[2] - width) > EDGE_TOLERANCE_UM or abs(die[3] - height) > EDGE_TOLERANCE_UM):
        failures.append(f'size: LEF {width} x {height} um, database {die[2]} x {die[3]} um')

    for name in sorted(set(lef_signals) | set(ports)):
        if name not in ports:
            failures.append(f'pin {name}: in the LEF, not a port of the netlist')
        elif name not in lef_signals:
            failures.append(f'pin {name}: a port of the netlist, not in the LEF')
        elif lef_signals[name]['direction'] != ports[name]:
            failures.append(f'pin {name}: {lef_signals[name]["direction"]} in the LEF, {ports[name]} in the netlist')

    for name in sorted(set(lef_signals) | set(database_signals)):
        if name not in database_signals:
            failures.append(f'pin {name}: in the LEF, not in the database')
            continue
        if name not in lef_signals:
            failures.append(f'pin {name}: in the database, not in the LEF')
            continue
        lef_shapes = sorted(lef_signals[name]['shapes'])
        database_shapes = sorted(database_signals[name]['shapes'])
        lef_layers = sorted({shape[0] for shape in lef_shapes})
        database_layers = sorted({shape[0] for shape in database_shapes})
        lef_edges = sorted({edge_of(shape, width, height) for shape in lef_shapes})
        database_edges = sorted({edge_of(shape, die[2], die[3]) for shape in database_shapes})
        if lef_layers != database_layers:
            failures.append(f'pin {name}: layer {"/".join(lef_layers)} in the LEF, {"/".join(database_layers)} in the database')
        elif lef_edges != database_edges:
            failures.append(f'pin {name}: edge {"/".join(lef_edges)} in the LEF, {"/".join(database_edges)} in the database')
        elif len(lef_shapes) != len(database_shapes) or any(
                abs(a - b) > EDGE_TOLERANCE_UM for one, two in zip(lef_shapes, database_shapes)
                for a, b in zip(one[1:], two[1:])):
            failures.append(f'pin {name}: shapes {lef_shapes} in the LEF, {database_shapes} in the database')
    lines.append(f'pins: {len(lef_signals)} signal pins in the LEF, {len(ports)} ports in the netlist, '
                 f'{len(database_signals)} in the database')
    return (width, height), lef_signals


def check_arcs(level, liberty, timing, failures, lines):
    header = f'{"interface":18} {"pin":18} {"related":9} {"arc":14} {"edge":4} {"kind":5} {"corner":6} ' \
             f'{"view ps":>9} {"routed ps":>9} {"diff":>6}  verdict'
    lines.append(header)
    count = 0
    for corner in sorted(liberty):
        _, arcs = liberty_arcs(liberty[corner], level)
        sample, interface_of = sampled_arcs(level, arcs)
        routed = routed_timing(timing[corner])
        order = list(interface_of)
        for key in sorted(arcs, key=lambda key: (order.index(key[0]) if key[0] in order else -1,
                                                 tuple(part or '' for part in key))):
            pin, related, kind, transition, corner_key = key
            if (pin, related, kind) not in sample:
                continue
            load = None
            measured = routed.get(key)
            if measured is not None:
                load = measured[1]
            conditions = {'related_pin_transition': 0.0, 'constrained_pin_transition': 0.0,
                          'input_net_transition': 0.0, 'total_output_net_capacitance': load}
            verdict = 'PASS'
            if measured is None or measured[0] is None:
                view = table_value(arcs[key], dict(conditions, total_output_net_capacitance=0.0))
                verdict = 'FAIL'
                routed_text = 'none'
                difference_text = '-'
                failures.append(f'arc {pin} {related} {kind} {transition} {corner_key} at {corner}: no routed figure')
            else:
                if any(axis == 'total_output_net_capacitance' for axis, _ in arcs[key]['axes']) and load is None:
                    raise ValueError(f'{timing[corner]}: no load for {key}')
                view = table_value(arcs[key], conditions)
                difference = measured[0] - view
                routed_text = f'{measured[0]:.2f}'
                difference_text = f'{difference:+.2f}'
                if abs(difference) > TOLERANCE_PS:
                    verdict = 'FAIL'
                    failures.append(f'arc {pin} {related} {kind} {transition} {corner_key} at {corner}: '
                                    f'view {view:.2f} ps, routed {measured[0]:.2f} ps')
            count += 1
            lines.append(f'{interface_of[pin]:18} {pin:18} {related or "-":9} {kind:14} {transition:4} '
                         f'{corner_key:5} {corner:6} {view:9.2f} {routed_text:>9} {difference_text:>6}  {verdict}')
    lines.append(f'arcs: {count} compared, tolerance {TOLERANCE_PS} ps')
    if count == 0:
        failures.append('arcs: none compared')


def bit_ranges(bits):
    runs = []
    for bit in sorted(bits, reverse=True):
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ','.join(f'{high}:{low}' if high != low else f'{high}' for high, low in runs)


# One row for each run of a bus's pins on one edge and layer with no gap wider than GROUP_GAP_UM.
GROUP_GAP_UM = 20.0


def pin_table(path, level, size, pins):
    width, height = size
    places = {}
    for name, pin in pins.items():
        base, bit = re.match(r'(\w+)(?:\[(\d+)\])?$', name).groups()
        layer, x1, y1, x2, y2 = pin['shapes'][0]
        edge = edge_of(pin['shapes'][0], width, height)
        along = (x1 + x2) / 2 if edge in ('N', 'S') else (y1 + y2) / 2
        places.setdefault((base, pin['direction'], edge, layer), []).append((along, bit))
    rows = []
    for (base, direction, edge, layer), items in places.items():
        items.sort()
        group = [items[0]]
        for item in items[1:] + [None]:
            if item is not None and item[0] - group[-1][0] <= GROUP_GAP_UM:
                group.append(item)
                continue
            bits = [int(bit) for _, bit in group if bit is not None]
            name = f'{base}[{bit_ranges(bits)}]' if bits else base
            axis = 'x' if edge in ('N', 'S') else 'y'
            low, high = group[0][0], group[-1][0]
            position = f'{axis} = {low:.3f}' if len(group) == 1 else f'{axis} = {low:.3f} to {high:.3f}'
            rows.append(('NSWE'.find(edge[0]), low, name, direction, edge, layer, position))
            group = [item]
    with open(path, 'w') as stream:
        stream.write(f'.. generated by scripts/compare_views.py from the LEF view of {level}, checked against its final database\n\n')
        stream.write('.. list-table::\n   :header-rows: 1\n\n')
        stream.write('   * - pin\n     - direction\n     - edge\n     - layer\n     - position (um)\n')
        for _, _, name, direction, edge, layer, position in sorted(rows):
            stream.write(f'   * - ``{name}``\n     - {direction.lower()}\n     - {edge}\n     - {layer}\n     - {position}\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    sample = commands.add_parser('sample', help='write the sampled arcs for the timing sessions')
    sample.add_argument('--level', required=True, choices=sorted(INTERFACES))
    sample.add_argument('--liberty', required=True)
    sample.add_argument('--out', required=True)
    compare = commands.add_parser('compare', help='compare the views with the netlist, database and routed timing')
    compare.add_argument('--level', required=True, choices=sorted(INTERFACES))
    compare.add_argument('--lef', required=True)
    compare.add_argument('--netlist', required=True)
    compare.add_argument('--pins', required=True, help='pins of the final database')
    compare.add_argument('--liberty', nargs=2, action='append', metavar=('CORNER', 'FILE'), required=True)
    compare.add_argument('--timing', nargs=2, action='append', metavar=('CORNER', 'FILE'), required=True)
    compare.add_argument('--report', required=True)
    compare.add_argument('--pin-table', help='reStructuredText table of the pins')
    arguments = parser.parse_args()

    if arguments.command == 'sample':
        write_sample(arguments)
        return

    liberty = dict(arguments.liberty)
    timing = dict(arguments.timing)
    if set(liberty) != set(timing):
        sys.exit('views FAIL: the corners of --liberty and --timing differ')
    failures = []
    lines = [f'views of {arguments.level}: {arguments.lef}, ' + ', '.join(liberty[corner] for corner in sorted(liberty)),
             f'against {arguments.netlist}, {arguments.pins} and ' + ', '.join(timing[corner] for corner in sorted(timing)),
             '']
    try:
        size, pins = check_pins(arguments.level, arguments.lef, arguments.netlist, arguments.pins, failures, lines)
        lines.append('')
        check_arcs(arguments.level, liberty, timing, failures, lines)
    except (OSError, ValueError, KeyError, IndexError) as error:
        failures.append(f'unreadable input: {error}')
        size = pins = None
    if arguments.pin_table and pins:
        pin_table(arguments.pin_table, arguments.level, size, pins)
    lines.append('')
    lines.extend(f'FAIL {failure}' for failure in failures)
    lines.append(f'views check {arguments.level}: {"FAIL" if failures else "PASS"}, {len(failures)} failed')
    Path(arguments.report).write_text('\n'.join(lines) + '\n')
    for line in lines[-min(len(lines), 12):]:
        print(line)
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()

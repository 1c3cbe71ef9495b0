#!/usr/bin/env python3
"""Census of the hold buffers and other named buffers in a flat final netlist."""

import argparse
import collections
import csv
import fnmatch
import glob
import gzip
import math
import os
import re
import statistics
import sys


class Failure(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus|type|ff|latch)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{'
    r'|\b(area|direction|bit_from|bit_to|bus_type)\s*:\s*"?([^;"\s]+)"?[ \t]*;?'
    r'|([{}])'
    r'|/\*.*?\*/', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.pins = {}
        self.buses = {}
        self.sequential = False


def read_liberty(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    try:
        with opener(path, 'rt', errors='replace') as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f'{path}: {error}')
    types = {}
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        group, name, attribute, value, brace = match.groups()
        if group:
            stack.append([group, name, {}])
            if group == 'cell':
                cells[name] = Cell(name)
            elif group in ('ff', 'latch') and len(stack) >= 2 and stack[-2][0] == 'cell':
                cells[stack[-2][1]].sequential = True
        elif attribute:
            if stack:
                stack[-1][2][attribute] = value
            if attribute == 'area' and stack and stack[-1][0] == 'cell':
                cells[stack[-1][1]].area = float(value)
        elif brace == '{':
            stack.append([None, None, {}])
        elif brace == '}':
            if not stack:
                raise Failure(f'{path}: unbalanced braces')
            group, name, attributes = stack.pop()
            owner = next((entry for entry in reversed(stack) if entry[0] == 'cell'), None)
            if group == 'type':
                types[name] = attributes
            elif group == 'pin' and owner and stack[-1][0] == 'cell':
                cells[owner[1]].pins[name] = attributes.get('direction')
            elif group == 'bus' and owner:
                kind = types.get(attributes.get('bus_type'))
                if kind is None:
                    raise Failure(f'{path}: bus {name} of {owner[1]} has no known bus_type')
                first, last = int(kind['bit_from']), int(kind['bit_to'])
                step = 1 if last >= first else -1
                bits = [f'{name}[{index}]' for index in range(first, last + step, step)]
                cells[owner[1]].buses[name] = bits
                for bit in bits:
                    cells[owner[1]].pins[bit] = attributes.get('direction')


def liberty_files(directory, corner, extra):
    if not os.path.isdir(directory):
        raise Failure(f'{directory}: no such Liberty folder')
    files = sorted(glob.glob(os.path.join(directory, '*.lib.gz')) + glob.glob(os.path.join(directory, '*.lib')))
    corners = ('_FF_', '_SS_', '_TT_')
    # Areas and pins are alike in every corner, so one corner is read to save time.
    chosen = [path for path in files if corner is None or f'_{corner}_' in os.path.basename(path)
              or not any(tag in os.path.basename(path) for tag in corners)]
    for path in extra:
        if not os.path.isfile(path):
            raise Failure(f'{path}: no such Liberty file')
    if not chosen:
        raise Failure(f'{directory}: no Liberty files')
    return chosen + list(extra)


# Verilog

VERILOG_TOKEN = re.compile(
    r'(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)'
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(?P<number>\d+)"
    r'|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<symbol>[()\[\]{}.,;:=#])|(?P<bad>.)', re.S)

CONSTANT = '<constant>'


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


class Parser:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise Failure(f'{path}: {error}')
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ('space', 'comment'):
                continue
            if kind == 'bad':
                self.fail(match.start(), f'unexpected character {match.group()!r}')
            value = match.group()
            if kind == 'escaped':
                value = value[1:]
                kind = 'name'
            self.tokens.append((kind, value, match.start()))
        self.tokens.append(('end', '', len(self.text)))
        self.at = 0

    def fail(self, position, message):
        line = self.text.count('\n', 0, position) + 1
        text = self.text.splitlines()[line - 1] if self.text else ''
        raise Failure(f'{self.path}:{line}: {message}: {text.strip()[:120]}')

    def peek(self):
        return self.tokens[self.at]

    def take(self, value=None, kind=None):
        token = self.tokens[self.at]
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            wanted = value if value is not None else kind
            self.fail(token[2], f'expected {wanted}, found {token[1]!r}')
        self.at += 1
        return token

    def number(self):
        return int(self.take(kind='number')[1])

    def parse(self, top):
        modules = []
        while self.peek()[0] != 'end':
            token = self.take(kind='name')
            if token[1] != 'module':
                self.fail(token[2], 'expected module')
            modules.append(self.module())
        if not modules:
            raise Failure(f'{self.path}: no module')
        if top is None:
            if len(modules) > 1:
                raise Failure(f'{self.path}: several modules, name the top with --top')
            return modules[0]
        for netlist in modules:
            if netlist.module == top:
                return netlist
        raise Failure(f'{self.path}: no module {top}')

    def module(self):
        netlist = Netlist()
        netlist.module = self.take(kind='name')[1]
        if self.peek()[1] == '(':
            self.take('(')
            while self.peek()[1] != ')':
                self.take(kind='name')
                if self.peek()[1] == ',':
                    self.take(',')
            self.take(')')
        self.take(';')
        while True:
            kind, value, position = self.peek()
            if kind == 'end':
                self.fail(position, 'missing endmodule')
            if value == 'endmodule':
                self.take()
                return netlist
            if value in ('input', 'output', 'inout', 'wire'):
                self.declaration(netlist)
            elif value == 'assign':
                self.assign(netlist)
            elif kind == 'name':
                self.instance(netlist)
            else:
                self.fail(position, 'cannot parse statement')

    def declaration(self, netlist):
        keyword = self.take()[1]
        bits = None
        if self.peek()[1] == '[':
            self.take('[')
            first = self.number()
            self.take(':')
            last = self.number()
            self.take(']')
            bits = (first, last)
        while True:
            name = self.take(kind='name')[1]
            if bits:
                netlist.ranges[name] = bits
            if keyword != 'wire':
                netlist.ports[name] = keyword
            if self.peek()[1] == ',':
                self.take(',')
                continue
            self.take(';')
            return

    def reference(self, netlist):
        kind, value, position = self.peek()
        if value == '{':
            self.take('{')
            bits = []
            while True:
                bits += self.reference(netlist)
                if self.peek()[1] == ',':
                    self.take(',')
                    continue
                self.take('}')
                return bits
        if kind == 'constant':
            self.take()
            width = value.split("'")[0]
            return [CONSTANT] * (int(width) if width else 1)
        if kind != 'name':
            self.fail(position, 'cannot parse net')
        self.take()
        if self.peek()[1] == '[':
            self.take('[')
            first = self.number()
            if self.peek()[1] == ':':
                self.take(':')
                last = self.number()
                self.take(']')
                step = 1 if last >= first else -1
                return [f'{value}[{index}]' for index in range(first, last + step, step)]
            self.take(']')
            return [f'{value}[{first}]']
        if value in netlist.ranges:
            first, last = netlist.ranges[value]
            step = 1 if last >= first else -1
            return [f'{value}[{index}]' for index in range(first, last + step, step)]
        return [value]

    def assign(self, netlist):
        position = self.take('assign')[2]
        left = self.reference(netlist)
        self.take('=')
        right = self.reference(netlist)
        self.take(';')
        if len(left) != len(right):
            self.fail(position, 'assign of unequal widths')
        netlist.aliases += list(zip(left, right))

    def instance(self, netlist):
        cell, position = self.take(kind='name')[1:]
        if self.peek()[1] == '#':
            self.fail(position, 'parameters are not supported')
        name = self.take(kind='name')[1]
        connections = {}
        self.take('(')
        while self.peek()[1] != ')':
            self.take('.')
            pin = self.take(kind='name')[1]
            self.take('(')
            connections[pin] = [] if self.peek()[1] == ')' else self.reference(netlist)
            self.take(')')
            if self.peek()[1] == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        if name in netlist.instances:
            self.fail(position, f'instance {name} appears twice')
        netlist.instances[name] = (cell, connections, position)


# Design graph

def base_type(cell):
    match = re.match(r'^(.*?)x(p?\d)', cell)
    return match.group(1) if match else cell


def drive_name(cell):
    return cell.split('_ASAP7')[0]


CLOCK_CELLS = ('BUF', 'INV', 'CKINV', 'HB')


class Design:
    def __init__(self, netlist, cells, parser):
        self.netlist = netlist
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        alias = {}

        def root(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in netlist.aliases:
            if left != CONSTANT and right != CONSTANT:
                alias[root(left)] = root(right)

        for port, direction in netlist.ports.items():
            for bit in self.bits(port):
                net = root(bit)
                if direction == 'input':
                    self.driver[net] = ('port', bit, None)
                else:
                    self.sinks[net].append(('port', bit, None))

        for name, (cell, connections, position) in netlist.instances.items():
            view = cells.get(cell)
            if view is None:
                parser.fail(position, f'cell {cell} is not in the Liberty files')
            if view.area is None:
                raise Failure(f'cell {cell} has no area in the Liberty files')
            pins = {}
            for pin, nets in connections.items():
                if pin in view.buses:
                    bits = view.buses[pin]
                elif pin in view.pins:
                    bits = [pin]
                else:
                    parser.fail(position, f'{cell} has no pin {pin}')
                if nets and len(nets) != len(bits):
                    parser.fail(position, f'{name}/{pin} connects {len(nets)} nets to {len(bits)} bits')
                for bit, net in zip(bits, nets):
                    if net == CONSTANT:
                        continue
                    net = root(net)
                    pins[bit] = net
                    direction = view.pins[bit]
                    if direction == 'output':
                        if net in self.driver:
                            print(f'warning: net {net} has a second driver {name}/{bit}', file=sys.stderr)
                        else:
                            self.driver[net] = ('cell', name, bit)
                    elif direction in ('input', 'inout'):
                        self.sinks[net].append(('cell', name, bit))
                    else:
                        raise Failure(f'{cell} pin {bit} has no direction in the Liberty files')
            self.instances[name] = (cell, pins)
        self.branch_memo = {}
        self.cone_memo = {}

    def bits(self, port):
        if port in self.netlist.ranges:
            first, last = self.netlist.ranges[port]
            step = 1 if last >= first else -1
            return [f'{port}[{index}]' for index in range(first, last + step, step)]
        return [port]

    def cell(self, name):
        return self.instances[name][0]

    def view(self, name):
        return self.cells[self.cell(name)]

    def is_macro(self, name):
        return '_ASAP7_' not in self.cell(name)

    def macro_kind(self, name):
        return 'SRAM' if self.cell(name).startswith('fakeram') else 'partition'

    def is_flop(self, name):
        view = self.view(name)
        return view.sequential and not base_type(view.name).startswith('ICG')

    def inputs(self, name):
        cell, pins = self.instances[name]
        view = self.cells[cell]
        return [net for pin, net in pins.items() if view.pins.get(pin) == 'input']

    def output(self, name):
        cell, pins = self.instances[name]
        view = self.cells[cell]
        nets = [net for pin, net in pins.items() if view.pins.get(pin) == 'output']
        return nets[0] if len(nets) == 1 else None

    def branch(self, flop):
        """Nearest clock gate upstream of a flop's clock pin, through buffers and inverters."""
        net = self.instances[flop][1].get('CLK')
        seen = []
        while True:
            if net is None:
                return 'unclocked'
            if net in self.branch_memo:
                found = self.branch_memo[net]
                break
            seen.append(net)
            driver = self.driver.get(net)
            if driver is None:
                found = 'undriven'
                break
            if driver[0] == 'port':
                found = f'port {driver[1]}'
                break
            name = driver[1]
            kind = base_type(self.cell(name))
            if kind.startswith('ICG'):
                found = name
                break
            if kind.startswith(CLOCK_CELLS) and len(self.inputs(name)) == 1:
                net = self.inputs(name)[0]
                continue
            found = f'{kind} {name}'
            break
        for net in seen:
            self.branch_memo[net] = found
        return found

    FLOP, PORT, MACRO = 1, 2, 4

    def cone(self, start):
        """Kinds of start points (flop, port, macro output) in the fanin cone of a net."""
        if start in self.cone_memo:
            return self.cone_memo[start]
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in self.cone_memo and not expanded:
                continue
            driver = self.driver.get(net)
            if driver is None:
                self.cone_memo[net] = 0
                continue
            if driver[0] == 'port':
                self.cone_memo[net] = self.PORT
                continue
            name = driver[1]
            if self.is_macro(name):
                self.cone_memo[net] = self.MACRO
                continue
            if self.is_flop(name):
                self.cone_memo[net] = self.FLOP
                continue
            inputs = self.inputs(name)
            if expanded:
                found = 0
                for other in inputs:
                    found |= self.cone_memo.get(other, 0)
                self.cone_memo[net] = found
                continue
            # Marked before its inputs so that a combinational loop ends here.
            self.cone_memo[net] = 0
            stack.append((net, True))
            stack += [(other, False) for other in inputs if other not in self.cone_memo]
        return self.cone_memo[start]


# Hold buffer chains

def is_hold(name):
    return name.startswith('hold')


class Apart:
    def __init__(self, patterns):
        self.patterns = patterns

    def group(self, name):
        for pattern in self.patterns:
            if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name, pattern + '.*') \
                    or fnmatch.fnmatchcase(name, pattern + '[[]*'):
                return pattern
        return None


def sink_kind(design, sink):
    """Class of a sink pin without regard to its launch."""
    kind, name, pin = sink
    if kind == 'port':
        return 'output port'
    if design.is_macro(name):
        bus = pin.split('[')[0]
        return f'{design.macro_kind(name)} input {bus}' if design.macro_kind(name) == 'partition' else 'SRAM input'
    cell = design.cell(name)
    if design.is_flop(name) and pin in ('D', 'SI'):
        return pin
    if design.is_flop(name):
        return f'{base_type(cell)} {pin}'
    if prefix_of(name):
        return f'{base_type(cell)} input ({prefix_of(name)})'
    return f'{base_type(cell)} input'


def chain_class(design, apart, launch, sink):
    kind = sink_kind(design, sink)
    if kind == 'SI':
        capture = sink[1]
        if launch[0] != 'flop':
            return f'SI, launched by {launch[1]}'
        if apart.patterns and apart.group(launch[2]) != apart.group(capture):
            return 'SI, into or out of a clocked-apart group'
        if design.branch(launch[2]) == design.branch(capture):
            return 'SI, same clock-gate branch'
        return 'SI, across clock-gate branches'
    if kind == 'D':
        cone = launch[3]
        starts = [word for bit, word in ((Design.FLOP, 'flops'), (Design.PORT, 'ports'), (Design.MACRO, 'macro outputs'))
                  if cone & bit]
        return 'D, launched by ' + (' and '.join(starts) if starts else 'constants')
    return kind


def launch_of(design, root):
    """What drives the start of a chain, and the kinds of start points in its fanin cone."""
    net = design.inputs(root)[0]
    driver = design.driver.get(net)
    cone = design.cone(net)
    if driver is None:
        return ('none', 'an undriven net', None, cone)
    if driver[0] == 'port':
        return ('port', 'a port', driver[1], cone)
    name = driver[1]
    if design.is_macro(name):
        return ('macro', f'a {design.macro_kind(name)} output', name, cone)
    if design.is_flop(name):
        return ('flop', name, name, cone)
    named = f' ({prefix_of(name)})' if prefix_of(name) else ''
    return ('cell', f'a {base_type(design.cell(name))} output{named}', name, cone)


class Chain:
    def __init__(self, root):
        self.root = root
        self.buffers = []
        self.leaves = []
        self.depth = {}
        self.launch = None


def hold_chains(design):
    holds = [name for name in design.instances if is_hold(name)]
    for name in holds:
        if len(design.inputs(name)) != 1 or design.output(name) is None:
            raise Failure(f'hold cell {name} ({design.cell(name)}) is not a one-input buffer')
    chains = []
    ends = {}
    for name in holds:
        driver = design.driver.get(design.inputs(name)[0])
        if driver and driver[0] == 'cell' and is_hold(driver[1]):
            continue
        chain = Chain(name)
        chain.launch = launch_of(design, name)
        order = []
        stack = [(name, 1)]
        while stack:
            buffer, depth = stack.pop()
            chain.buffers.append(buffer)
            chain.depth[buffer] = depth
            order.append(buffer)
            nested = []
            final = False
            for sink in design.sinks.get(design.output(buffer), []):
                if sink[0] == 'cell' and is_hold(sink[1]):
                    nested.append((sink[1], depth + 1))
                else:
                    final = True
            if final:
                chain.leaves.append(buffer)
            stack += reversed(nested)
        # Sinks of each buffer in netlist order, gathered from the far end back.
        for buffer in reversed(order):
            found = []
            for sink in design.sinks.get(design.output(buffer), []):
                if sink[0] == 'cell' and is_hold(sink[1]):
                    found += ends[sink[1]]
                else:
                    found.append(sink)
            ends[buffer] = found
        chains.append(chain)
    counted = sum(len(chain.buffers) for chain in chains)
    if counted != len(holds):
        raise Failure(f'{len(holds) - counted} hold buffers sit on loops or are unreachable from a chain start')
    return chains, ends


# Inputs beside the netlist

def read_power(path):
    power = {}
    try:
        with open(path) as handle:
            rows = csv.DictReader(handle, delimiter='\t')
            if rows.fieldnames is None or not {'instance', 'total_w'} <= set(rows.fieldnames):
                raise Failure(f'{path}: expected columns instance and total_w')
            for row in rows:
                power[row['instance'].replace('\\', '')] = float(row['total_w']) * 1e3
    except OSError as error:
        raise Failure(f'{path}: {error}')
    return power


def read_def(path):
    places = {}
    scale = 1000.0
    section = None
    entry = ''
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f'{path}: {error}')
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS' and 'MICRONS' in words:
                scale = float(words[words.index('MICRONS') + 1])
            elif words[0] in ('COMPONENTS', 'PINS'):
                section = words[0]
            elif words[0] == 'END' and len(words) > 1 and words[1] in ('COMPONENTS', 'PINS'):
                section = None
            elif section:
                entry += ' ' + line.strip()
                if not entry.rstrip().endswith(';'):
                    continue
                match = re.match(r'\s*-\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry)
                if match:
                    places[match.group(1).replace('\\', '')] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
                entry = ''
    if not places:
        raise Failure(f'{path}: no placed components')
    return places


def read_timing(label, path):
    rows = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip('\n').split('\t')
                if len(fields) != 4:
                    raise Failure(f'{path}:{number}: expected name, input arrival, output arrival, slack')
                values = []
                for text in fields[1:]:
                    value = float(text) if text not in ('', 'NULL') else math.nan
                    values.append(value)
                input_arrival, output_arrival, slack = values
                # Arrivals come in seconds, slack in ns.
                rows[fields[0]] = (input_arrival * 1e12, output_arrival * 1e12, slack * 1e3)
    except OSError as error:
        raise Failure(f'{path}: {error}')
    return label, rows


STA_SCRIPT = r'''# Hold buffer timing for hold_buffers.py, run by sta with HB_LIBS (a file with the Liberty list),
# HB_NETLIST, HB_TOP, HB_SDC, HB_SPEF and HB_OUT set, and HB_AFTER optionally.
set handle [open $::env(HB_LIBS)]
set libraries [read $handle]
close $handle
foreach library $libraries { read_liberty $library }
read_verilog $::env(HB_NETLIST)
link_design $::env(HB_TOP)

# The written-back constraints are in ns and fF.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(HB_SDC)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(HB_SPEF)
puts "worst hold slack [sta::worst_slack_cmd min]"

proc earliest {pin} {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
    if {$path eq "NULL"} { return NULL }
    return [$path arrival]
}

set out [open $::env(HB_OUT) w]
foreach instance [get_cells -quiet {hold*}] {
    set input [get_pins -of_objects $instance -filter "direction == input"]
    set output [get_pins -of_objects $instance -filter "direction == output"]
    puts $out [join [list [get_full_name $instance] [earliest $input] [earliest $output] [get_property $output slack_min]] \t]
}
close $out

# Extra reports, such as report_checks on chosen paths.
if {[info exists ::env(HB_AFTER)]} { source $::env(HB_AFTER) }
'''


# Tables

class Table:
    def __init__(self, name, title, headers):
        self.name = name
        self.title = title
        self.headers = headers
        self.rows = []

    def add(self, *values):
        self.rows.append([format_value(value) for value in values])


def format_value(value):
    if isinstance(value, float):
        if math.isnan(value):
            return '-'
        return f'{value:.3f}' if abs(value) < 100 else f'{value:.1f}'
    return str(value)


def text_table(table):
    widths = [max(len(str(cell)) for cell in column) for column in zip(table.headers, *table.rows)]
    lines = [table.title, '']
    lines.append('  '.join(header.ljust(width) for header, width in zip(table.headers, widths)))
    lines.append('  '.join('-' * width for width in widths))
    for row in table.rows:
        lines.append('  '.join(cell.rjust(width) if index else cell.ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    return '\n'.join(lines) + '\n'


def rst_table(table):
    widths = [max(len(str(cell)) for cell in column) for column in zip(table.headers, *table.rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [f'.. table:: {table.title}', '']
    body = [rule, '  '.join(header.ljust(width) for header, width in zip(table.headers, widths)), rule]
    for row in table.rows:
        body.append('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    body.append(rule)
    lines += ['   ' + line for line in body]
    return '\n'.join(lines) + '\n'


# Census

def summary(values):
    if not values:
        return '-', '-', '-'
    return f'{statistics.mean(values):.1f}', f'{statistics.median(values):.1f}', f'{max(values):.1f}'


def group_of(design, name):
    if design.is_macro(name):
        return name
    parts = name.split('.')[:-1][:2]
    if not parts:
        return prefix_of(name) or '(unnamed cells)'
    return re.sub(r'\[\d+\]', '[*]', '.'.join(parts))


def driver_kind(design, name):
    if prefix_of(name):
        return prefix_of(name)
    if design.is_macro(name):
        return f'{design.macro_kind(name)} output'
    if design.is_flop(name):
        return 'flop'
    return f'{base_type(design.cell(name))} output'


def prefix_of(name):
    if '.' in name or name.startswith('_'):
        return None
    match = re.match(r'^([A-Za-z]+(?:_[A-Za-z]+)*)', name)
    return match.group(1) if match else None


def span(places, design, buffer):
    points = []
    names = [buffer] + [sink[1] for sink in design.sinks.get(design.output(buffer), [])]
    for name in names:
        # A macro's origin says nothing of where its pin is, so macro pins are left out.
        if name in design.instances and design.is_macro(name):
            continue
        if name not in places:
            return None
        points.append(places[name])
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def census(design, args, power, places, timing):
    tables = []

    def area(name):
        return design.view(name).area

    def watts(names):
        if power is None:
            return math.nan
        total = 0.0
        for name in names:
            if name not in power:
                raise Failure(f'{name} is not in the power table')
            total += power[name]
        return total

    chains, ends = hold_chains(design)
    holds = [buffer for chain in chains for buffer in chain.buffers]
    apart = Apart(args.apart)

    by_cell = collections.defaultdict(list)
    for name in holds:
        by_cell[drive_name(design.cell(name))].append(name)
    table = Table('hold_cells', 'Hold buffers by cell', ['cell', 'buffers', 'area um2', 'power mW'])
    for cell in sorted(by_cell, key=lambda cell: -len(by_cell[cell])):
        names = by_cell[cell]
        table.add(cell, len(names), sum(map(area, names)), watts(names))
    table.add('total', len(holds), sum(map(area, holds)), watts(holds))
    standard = [name for name in design.instances if not design.is_macro(name)]
    table.add('all standard cells', len(standard), sum(map(area, standard)), watts(standard))
    tables.append(table)

    classes = collections.defaultdict(list)
    chain_classes = collections.defaultdict(list)
    mixed = []
    # A chain and all its buffers go under the class of the chain's first sink.
    for chain in chains:
        first = ends[chain.root]
        kind = chain_class(design, apart, chain.launch, first[0]) if first else 'no sink'
        chain_classes[kind].append(chain)
        classes[kind] += chain.buffers
        for buffer in chain.buffers:
            if len({chain_class(design, apart, chain.launch, sink) for sink in ends[buffer]}) > 1:
                mixed.append(buffer)

    table = Table('hold_classes', 'Hold buffers by the class of the first sink of their chain',
                  ['class', 'chains', 'buffers', 'area um2', 'power mW'])
    for kind in sorted(classes, key=lambda kind: -len(classes[kind])):
        names = classes[kind]
        table.add(kind, len(chain_classes.get(kind, [])), len(names), sum(map(area, names)), watts(names))
    table.add('total', len(chains), len(holds), sum(map(area, holds)), watts(holds))
    tables.append(table)

    lengths = collections.Counter(max(chain.depth.values()) for chain in chains)
    table = Table('hold_lengths', 'Hold chains by length', ['buffers in series', 'chains'])
    for length in sorted(lengths):
        table.add(length, lengths[length])
    tables.append(table)

    table = Table('hold_mixed', 'Hold buffers whose chain ends at sinks of several classes', ['buffers', 'chains'])
    mixed_set = set(mixed)
    table.add(len(mixed), len({chain.root for chain in chains for buffer in chain.buffers if buffer in mixed_set}))
    tables.append(table)

    if timing:
        tables += need(design, apart, chains, ends, timing, args.margin)

    prefixes = collections.defaultdict(list)
    for name in design.instances:
        if is_hold(name) or not base_type(design.cell(name)).startswith(('BUF', 'HB')):
            continue
        prefix = prefix_of(name)
        if prefix:
            prefixes[prefix].append(name)
    chosen = sorted(prefix for prefix, names in prefixes.items() if len(names) > 500 or prefix in args.prefix)
    table = Table('prefixes', 'Other named buffers',
                  ['prefix', 'buffers', 'area um2', 'power mW', 'mean fanout', 'max fanout', 'median span um', 'max span um'])
    details = []
    for prefix in chosen:
        names = prefixes[prefix]
        fanouts = [len(design.sinks.get(design.output(name), [])) for name in names]
        spans = []
        if places is not None:
            spans = [value for value in (span(places, design, name) for name in names) if value is not None]
        mean_span, median_span, max_span = summary(spans)
        table.add(prefix, len(names), sum(map(area, names)), watts(names), f'{statistics.mean(fanouts):.1f}',
                  max(fanouts), median_span if places is not None else '-', max_span if places is not None else '-')

        kinds = collections.Counter()
        groups = collections.Counter()
        drivers = collections.Counter()
        cells = collections.Counter(drive_name(design.cell(name)) for name in names)
        for name in names:
            for sink in design.sinks.get(design.output(name), []):
                kinds[sink_kind(design, sink)] += 1
                groups[group_of(design, sink[1]) if sink[0] == 'cell' else 'ports'] += 1
            driver = design.driver.get(design.inputs(name)[0])
            if driver is None:
                drivers['undriven'] += 1
            elif driver[0] == 'port':
                drivers['port'] += 1
            else:
                drivers[driver_kind(design, driver[1])] += 1
        detail = Table(f'{prefix}_sinks', f'{prefix} buffers: what they drive', ['what', 'name', 'count'])
        for cell, count in cells.most_common():
            detail.add('cell', cell, count)
        detail.add('sink pins', 'all', sum(kinds.values()))
        for kind, count in kinds.most_common(12):
            detail.add('sink pin', kind, count)
        for group, count in groups.most_common(12):
            detail.add('sink group', group, count)
        for driver, count in drivers.most_common(8):
            detail.add('driven by', driver, count)
        for fanout, count in sorted(collections.Counter(fanouts).items())[:12]:
            detail.add('fanout', fanout, count)
        details.append(detail)
    tables.append(table)
    tables += details
    return tables


def need(design, apart, chains, ends, timing, margins):
    """Chains whose removal would break hold, from the arrivals and slacks of each timing run."""
    tables = []
    labels = [label for label, _ in timing]
    results = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0, 0]))
    untimed = collections.Counter()
    delays = collections.defaultdict(list)
    for chain in chains:
        first = ends[chain.root]
        kind = chain_class(design, apart, chain.launch, first[0]) if first else 'no sink'
        worst = {margin: math.inf for margin in margins}
        timed = False
        for label, rows in timing:
            for name in chain.buffers:
                if name not in rows:
                    raise Failure(f'{name} is missing from the timing of {label}')
            start = rows[chain.root][0]
            left = math.inf
            delay = 0.0
            for leaf in chain.leaves:
                arrival, slack = rows[leaf][1], rows[leaf][2]
                if math.isnan(start) or math.isnan(arrival) or math.isnan(slack) or abs(slack) > 1e6:
                    continue
                left = min(left, slack - (arrival - start))
                delay = max(delay, arrival - start)
            if math.isinf(left):
                continue
            timed = True
            delays[(kind, label)].append(delay)
            step = delay / max(chain.depth.values())
            for margin in margins:
                if left < margin:
                    entry = results[(kind, label)][margin]
                    entry[0] += 1
                    entry[1] += len(chain.buffers)
                    entry[2] += min(len(chain.buffers), math.ceil((margin - left) / step)) if step > 0 else len(chain.buffers)
                worst[margin] = min(worst[margin], left)
        if not timed:
            untimed[kind] += 1
            continue
        for margin in margins:
            if worst[margin] < margin:
                entry = results[(kind, 'any')][margin]
                entry[0] += 1
                entry[1] += len(chain.buffers)

    kinds = sorted({key[0] for key in delays} | set(untimed))
    table = Table('chain_delay', 'Mean hold chain delay (ps)', ['class'] + labels)
    for kind in kinds:
        table.add(kind, *[statistics.mean(delays[(kind, label)]) if delays[(kind, label)] else math.nan for label in labels])
    tables.append(table)

    for margin in margins:
        table = Table(f'need_{margin:g}', f'Chains that hold would need with {margin:g} ps of margin '
                      '(chains / buffers in them / estimated buffers to cover the shortfall)',
                      ['class'] + labels + ['any run', 'untimed'])
        for kind in kinds:
            cells = []
            for label in labels:
                chains_needed, buffers, estimate = results[(kind, label)][margin]
                cells.append(f'{chains_needed} / {buffers} / {estimate}')
            chains_needed, buffers, _ = results[(kind, 'any')][margin]
            table.add(kind, *cells, f'{chains_needed} / {buffers}', untimed[kind])
        tables.append(table)
    return tables


def main():
    parser = argparse.ArgumentParser(description='Count hold buffers and other named buffers by what they drive.')
    parser.add_argument('netlist', nargs='?', help='final flat Verilog netlist')
    parser.add_argument('--top', help='module to read when the file holds several')
    parser.add_argument('--liberty-dir', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                               'platforms/asap7/lib/NLDM'))
    parser.add_argument('--corner', default='FF', help='corner of the standard cell Liberty files to read for areas')
    parser.add_argument('--lib', action='append', default=[], help='extra Liberty file, such as a partition view')
    parser.add_argument('--power', help="sign-off's per-instance power table (instances.tsv)")
    parser.add_argument('--apart', action='append', default=[], help='name pattern of a clocked-apart register group')
    parser.add_argument('--def', dest='def_file', help='placed DEF for wire spans')
    parser.add_argument('--prefix', action='append', default=['load_slew'], help='buffer name prefix to report')
    parser.add_argument('--timing', action='append', default=[], metavar='LABEL=TSV',
                        help='hold buffer arrivals and slacks written by the --tcl script')
    parser.add_argument('--margin', action='append', type=float, help='hold margin in ps (default 0 and 5)')
    parser.add_argument('--tcl', help='write the timing script for sta and stop')
    parser.add_argument('--csv', help='write the tables as CSV')
    parser.add_argument('--rst', help='write the tables as reStructuredText')
    args = parser.parse_args()
    args.margin = args.margin or [0.0, 5.0]

    try:
        if args.tcl:
            with open(args.tcl, 'w') as handle:
                handle.write(STA_SCRIPT)
            return 0
        if not args.netlist:
            raise Failure('no netlist given')
        if not os.path.isfile(args.netlist):
            raise Failure(f'{args.netlist}: no such netlist')

        cells = {}
        for path in liberty_files(args.liberty_dir, args.corner, args.lib):
            read_liberty(path, cells)
        reader = Parser(args.netlist)
        netlist = reader.parse(args.top)
        design = Design(netlist, cells, reader)
        power = read_power(args.power) if args.power else None
        places = read_def(args.def_file) if args.def_file else None
        timing = []
        for entry in args.timing:
            if '=' not in entry:
                raise Failure(f'--timing {entry}: expected LABEL=TSV')
            timing.append(read_timing(*entry.split('=', 1)))
        tables = census(design, args, power, places, timing)
    except Failure as error:
        print(f'hold_buffers: error: {error}', file=sys.stderr)
        return 1

    print(f'{netlist.module}: {len(design.instances)} instances\n')
    for table in tables:
        print(text_table(table))
    if args.csv:
        with open(args.csv, 'w', newline='') as handle:
            writer = csv.writer(handle)
            for table in tables:
                writer.writerow(['table'] + table.headers)
                for row in table.rows:
                    writer.writerow([table.name] + row)
    if args.rst:
        with open(args.rst, 'w') as handle:
            handle.write('\n'.join(rst_table(table) for table in tables))
    return 0


if __name__ == '__main__':
    sys.exit(main())

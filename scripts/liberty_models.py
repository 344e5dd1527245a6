#!/usr/bin/env python3
"""Zero-delay Verilog models of standard cells, from the function attributes of Liberty files."""

import argparse
import gzip
import re
import sys


class LibertyError(Exception):
    pass


# parsing

# the timing and power tables are most of a library, and the models need none of them
TABLES = re.compile(r'\b(?:values|index_\d)\s*\((?:[^()"]|"[^"]*")*\)\s*;')
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+')


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return TABLES.sub(' ', text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    if word.startswith('"') and word.endswith('"'):
        return word[1:-1]
    return word


def parse_groups(text, path):
    tokens = TOKEN.findall(text)
    stack = [Group('file', [])]
    position = 0
    count = len(tokens)
    while position < count:
        word = tokens[position]
        if word == '}':
            if len(stack) == 1:
                raise LibertyError(f'{path}: unbalanced brace')
            stack.pop()
            position += 1
            continue
        if word == ';':
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ''
        if following == ':':
            # a simple attribute holds one value, and its semicolon may be missing
            if position + 2 >= count:
                raise LibertyError(f'{path}: attribute {word} without a value')
            stack[-1].attributes[word] = unquote(tokens[position + 2])
            position += 3
            continue
        if following == '(':
            end = position + 2
            args = []
            while end < count and tokens[end] != ')':
                if tokens[end] != ',':
                    args.append(unquote(tokens[end]))
                end += 1
            end += 1
            if end < count and tokens[end] == '{':
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                position = end
            continue
        raise LibertyError(f'{path}: cannot parse near "{word} {following}"')
    if len(stack) != 1:
        raise LibertyError(f'{path}: unclosed group {stack[-1].kind}')
    return stack[0]


# Boolean functions, with Liberty's precedence: ! and ' above ^, above AND, above OR

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'()^*&+|])")


def tokenize_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise LibertyError(f'function "{text}": bad character at {position}')
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    return tokens


class FunctionParser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize_function(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise LibertyError(f'function "{self.text}": trailing "{self.peek()}"')
        return tree

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ('|', terms)

    def starts_operand(self, token):
        return token is not None and (token in ('!', '(', '0', '1') or token[0].isalpha() or token[0] == '_')

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ('*', '&'):
                self.take()
                terms.append(self.parse_xor())
            elif self.starts_operand(token):
                terms.append(self.parse_xor())
            else:
                break
        return terms[0] if len(terms) == 1 else ('&', terms)

    def parse_xor(self):
        terms = [self.parse_not()]
        while self.peek() == '^':
            self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else ('^', terms)

    def parse_not(self):
        if self.peek() == '!':
            self.take()
            return ('!', self.parse_not())
        tree = self.parse_atom()
        while self.peek() == "'":
            self.take()
            tree = ('!', tree)
        return tree

    def parse_atom(self):
        token = self.take()
        if token == '(':
            tree = self.parse_or()
            if self.take() != ')':
                raise LibertyError(f'function "{self.text}": missing )')
            return tree
        if token in ('0', '1'):
            return ('const', token)
        if token is None or not (token[0].isalpha() or token[0] == '_'):
            raise LibertyError(f'function "{self.text}": unexpected "{token}"')
        return ('var', token)


def parse_function(text):
    return FunctionParser(text).parse()


def verilog(tree, names):
    kind = tree[0]
    if kind == 'const':
        return "1'b" + tree[1]
    if kind == 'var':
        if tree[1] not in names:
            raise LibertyError(f'unknown name {tree[1]}')
        return names[tree[1]]
    if kind == '!':
        return '~' + verilog(tree[1], names)
    joiner = {'&': ' & ', '|': ' | ', '^': ' ^ '}[kind]
    return '(' + joiner.join(verilog(term, names) for term in tree[1]) + ')'


def edge_of(text, names):
    tree = parse_function(text)
    if tree[0] == 'var':
        return 'posedge ' + verilog(tree, names), verilog(tree, names)
    if tree[0] == '!' and tree[1][0] == 'var':
        return 'negedge ' + verilog(tree[1], names), verilog(tree, names)
    raise LibertyError(f'"{text}" is not an edge of one pin')


# cells

class Cell:
    def __init__(self, name, group):
        self.name = name
        self.group = group
        self.inputs = []
        self.outputs = []
        self.functions = {}
        for pin in group.find('pin'):
            direction = pin.attributes.get('direction')
            for pin_name in pin.args:
                if direction == 'input':
                    self.inputs.append(pin_name)
                elif direction == 'output':
                    self.outputs.append(pin_name)
                    function = pin.attributes.get('function') or pin.attributes.get('state_function')
                    if function is not None:
                        self.functions[pin_name] = function
                elif direction == 'inout':
                    raise LibertyError(f'{name}: inout pin {pin_name}')
        if group.find('bus') or group.find('bundle'):
            raise LibertyError(f'{name}: buses are not handled')


def state_names(cell, state, inverse):
    if state in cell.inputs or state in cell.outputs or inverse in cell.inputs or inverse in cell.outputs:
        raise LibertyError(f'{cell.name}: state {state} has the name of a pin')
    return state, inverse


PRESET_VALUES = {'L': "1'b0", 'H': "1'b1", 'X': "1'bx"}


def flop_body(cell, ff, names):
    state, inverse = state_names(cell, *ff.args)
    lines = [f'  reg {state};', f'  wire {inverse} = ~{state};']
    clock_edge, _ = edge_of(ff.attributes['clocked_on'], names)
    next_state = verilog(parse_function(ff.attributes['next_state']), names)
    edges = [clock_edge]
    branches = []
    clear = ff.attributes.get('clear')
    preset = ff.attributes.get('preset')
    if clear and preset:
        clear_edge, clear_active = edge_of(clear, names)
        preset_edge, preset_active = edge_of(preset, names)
        both = ff.attributes.get('clear_preset_var1', 'X')
        if both not in PRESET_VALUES:
            raise LibertyError(f'{cell.name}: clear_preset_var1 {both} is not handled')
        edges += [clear_edge, preset_edge]
        branches.append((f'{clear_active} & {preset_active}', PRESET_VALUES[both]))
        branches.append((clear_active, "1'b0"))
        branches.append((preset_active, "1'b1"))
    elif clear:
        clear_edge, clear_active = edge_of(clear, names)
        edges.append(clear_edge)
        branches.append((clear_active, "1'b0"))
    elif preset:
        preset_edge, preset_active = edge_of(preset, names)
        edges.append(preset_edge)
        branches.append((preset_active, "1'b1"))
    lines.append(f'  always @({" or ".join(edges)})')
    if not branches:
        lines.append(f'    {state} <= {next_state};')
        return lines
    keyword = 'if'
    for condition, value in branches:
        lines.append(f'    {keyword} ({condition}) {state} <= {value};')
        keyword = 'else if'
    lines.append(f'    else {state} <= {next_state};')
    return lines


def latch_lines(state, enable, data):
    # an unknown enable keeps the state only where the data agrees with it
    return [
        '  always @*',
        f'    if ({enable} === 1\'b1) {state} <= {data};',
        f'    else if ({enable} !== 1\'b0 && {state} !== {data}) {state} <= 1\'bx;',
    ]


def latch_body(cell, latch, names):
    state, inverse = state_names(cell, *latch.args)
    if latch.attributes.get('clear') or latch.attributes.get('preset'):
        raise LibertyError(f'{cell.name}: latch with clear or preset is not handled')
    enable = verilog(parse_function(latch.attributes['enable']), names)
    data = verilog(parse_function(latch.attributes['data_in']), names)
    return [f'  reg {state};', f'  wire {inverse} = ~{state};'] + latch_lines(state, enable, data)


# every prime implicant of a function given by its minterms, as strings of 0, 1 and -
def prime_cubes(minterms, width):
    cubes = {format(term, f'0{width}b') for term in minterms}
    primes = set()
    while cubes:
        merged = set()
        used = set()
        ordered = sorted(cubes)
        for index, first in enumerate(ordered):
            for second in ordered[index + 1:]:
                differ = [i for i in range(width) if first[i] != second[i]]
                if len(differ) == 1 and '-' not in (first[differ[0]], second[differ[0]]):
                    merged.add(first[:differ[0]] + '-' + first[differ[0] + 1:])
                    used.update((first, second))
        primes |= cubes - used
        cubes = merged
    return sorted(primes)


def sum_of_primes(minterms, inputs, names):
    # all primes and not a minimal cover, so that an unknown input that cannot change the
    # result leaves it known (a clock gate with SE high and ENA unknown stays open)
    if not minterms:
        return "1'b0"
    terms = []
    for cube in prime_cubes(minterms, len(inputs)):
        literals = []
        for name, level in zip(inputs, cube):
            if level == '1':
                literals.append(names[name])
            elif level == '0':
                literals.append('~' + names[name])
        if not literals:
            return "1'b1"
        terms.append(literals[0] if len(literals) == 1 else '(' + ' & '.join(literals) + ')')
    return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'


def statetable_body(cell, table, names):
    # only a latch is handled: no row reads the current state, and each row loads L or H
    # or holds (N); the load rows give the enable, and the H rows the data
    if len(table.args) != 2:
        raise LibertyError(f'{cell.name}: statetable header {table.args}')
    inputs = table.args[0].split()
    outputs = table.args[1].split()
    if len(outputs) != 1:
        raise LibertyError(f'{cell.name}: statetable with several states')
    state = outputs[0]
    for name in inputs:
        if name not in names:
            raise LibertyError(f'{cell.name}: statetable input {name} is no pin')
    width = len(inputs)
    results = {}
    for row in table.attributes['table'].split(','):
        fields = [field.split() for field in row.split(':')]
        if len(fields) != 3 or len(fields[0]) != width or fields[1] != ['-'] or len(fields[2]) != 1:
            raise LibertyError(f'{cell.name}: statetable row "{row.strip()}" is not handled')
        result = fields[2][0]
        if result not in ('L', 'H', 'N'):
            raise LibertyError(f'{cell.name}: statetable result {result}')
        for term in range(2 ** width):
            bits = format(term, f'0{width}b')
            if all(level == '-' or (level == 'H') == (bit == '1') for level, bit in zip(fields[0], bits)):
                if results.setdefault(term, result) != result:
                    raise LibertyError(f'{cell.name}: statetable rows disagree at {bits}')
    if len(results) != 2 ** width:
        raise LibertyError(f'{cell.name}: statetable leaves inputs uncovered')
    enable = sum_of_primes([term for term, result in results.items() if result != 'N'], inputs, names)
    # the data is free where the state holds, which keeps its terms short
    data = sum_of_primes([term for term, result in results.items() if result != 'L'], inputs, names)
    names[state] = state
    return [f'  reg {state};'] + latch_lines(state, enable, data)


def cell_module(cell):
    names = {pin: pin for pin in cell.inputs + cell.outputs}
    body = []
    ffs = cell.group.find('ff')
    latches = cell.group.find('latch')
    tables = cell.group.find('statetable')
    if len(ffs) + len(latches) + len(tables) > 1:
        raise LibertyError(f'{cell.name}: more than one state group')
    if ffs or latches:
        state, inverse = (ffs or latches)[0].args
        names[state] = state
        names[inverse] = inverse
    if ffs:
        body += flop_body(cell, ffs[0], names)
    elif latches:
        body += latch_body(cell, latches[0], names)
    elif tables:
        body += statetable_body(cell, tables[0], names)
    for pin in cell.outputs:
        if pin not in cell.functions:
            raise LibertyError(f'{cell.name}: output {pin} has no function')
        body.append(f'  assign {pin} = {verilog(parse_function(cell.functions[pin]), names)};')
    ports = cell.outputs + cell.inputs
    lines = [f'module {cell.name} ({", ".join(ports)});']
    lines += [f'  output {pin};' for pin in cell.outputs]
    lines += [f'  input {pin};' for pin in cell.inputs]
    lines += body
    lines.append('endmodule')
    return '\n'.join(lines)


# macros of a LEF file without a signal pin (fillers, taps, decaps)
def physical_macros(path):
    macros = {}
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                macros[macro] = 0
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'USE' and pin and macro:
                if words[1] not in ('POWER', 'GROUND'):
                    macros[macro] += 1
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sorted(name for name, signals in macros.items() if signals == 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', action='append', default=[], help='LEF whose pinless macros become empty modules')
    parser.add_argument('-o', '--output', required=True)
    parser.add_argument('liberty', nargs='+')
    options = parser.parse_args()

    cells = {}
    for path in options.liberty:
        library = parse_groups(read_text(path), path)
        for top in library.find('library'):
            for group in top.find('cell'):
                name = group.args[0]
                if name in cells:
                    continue
                cells[name] = Cell(name, group)
    if not cells:
        raise LibertyError('no cells read')

    modules = []
    skipped = []
    for name in sorted(cells):
        cell = cells[name]
        if not cell.outputs:
            skipped.append(name)
            continue
        modules.append(cell_module(cell))

    empty = []
    for path in options.lef:
        for name in physical_macros(path):
            if name not in cells and name not in empty:
                empty.append(name)
                modules.append(f'module {name} ();\nendmodule')

    with open(options.output, 'w') as handle:
        handle.write('`timescale 1ns/1ps\n\n')
        handle.write('\n\n'.join(modules) + '\n')
    print(f'{options.output}: {len(cells) - len(skipped)} cells from Liberty, {len(empty)} empty')
    if skipped:
        print(f'no outputs, left out: {" ".join(skipped)}')


if __name__ == '__main__':
    try:
        main()
    except (LibertyError, KeyError, OSError) as error:
        sys.exit(f'liberty_models: {error}')

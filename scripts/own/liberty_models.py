#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:\\.|[^"\\])*"|[^\s(){};:,"]+|[(){};:,]', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith('/*') or token == '\\\n':
            continue
        if token.startswith('"'):
            token = token[1:-1].replace('\\\n', '')
        tokens.append(token)
    return tokens


def parse_body(tokens, position, group):
    while position < len(tokens) and tokens[position] != '}':
        name = tokens[position]
        position += 1
        if tokens[position] == ':':
            value = []
            position += 1
            while tokens[position] not in (';', '}'):
                value.append(tokens[position])
                position += 1
            if tokens[position] == ';':
                position += 1
            group.attributes[name] = ' '.join(value)
        elif tokens[position] == '(':
            args = []
            position += 1
            while tokens[position] != ')':
                if tokens[position] != ',':
                    args.append(tokens[position])
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == '{':
                child = Group(name, args)
                position = parse_body(tokens, position + 1, child)
                position += 1
                group.children.append(child)
            elif position < len(tokens) and tokens[position] == ';':
                position += 1
        else:
            raise ValueError(f'unexpected token {tokens[position]!r} after {name!r}')
    return position


def read_cells(paths, names):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in names or name in cells:
                continue
            depth = 1
            end = match.end()
            while depth > 0:
                next_open = text.find('{', end)
                next_close = text.find('}', end)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    end = next_open + 1
                else:
                    depth -= 1
                    end = next_close + 1
            cell = Group('cell', [name])
            parse_body(tokenize(text[match.end():end - 1]), 0, cell)
            cells[name] = cell
    return cells


def expression(text):
    if "'" in text:
        raise ValueError(f'postfix negation not handled: {text}')
    result = text.replace('!', '~').replace('*', '&').replace('+', '|')
    result = re.sub(r'(?<=[\w)])\s+(?=[\w(~])', ' & ', result)
    result = re.sub(r'\b([01])\b', r"1'b\1", result)
    if not re.fullmatch(r"[\w~&|^()' ]+", result):
        raise ValueError(f'cannot read function {text}')
    return result


def cell_model(cell, q_delay):
    name = cell.args[0]
    pins = [pin for pin in cell.find('pin') if pin.attributes.get('direction') in ('input', 'output', 'inout')]
    if cell.find('bus') or cell.find('bundle'):
        raise ValueError(f'{name}: bus pins not handled')
    lines = [f'module {name} ({", ".join(pin.args[0] for pin in pins)});']
    for pin in pins:
        lines.append(f'  {pin.attributes["direction"]} {pin.args[0]};')

    state = set()
    for flop in cell.find('ff'):
        true_name, false_name = flop.args
        clock = expression(flop.attributes['clocked_on'])
        clear = expression(flop.attributes.get('clear', '0'))
        preset = expression(flop.attributes.get('preset', '0'))
        lines += [
            f'  reg {true_name};',
            f'  wire ff_clock = {clock};',
            f'  wire ff_clear = {clear};',
            f'  wire ff_preset = {preset};',
            '  always @(posedge ff_clock or posedge ff_clear or posedge ff_preset)',
            f'    if (ff_clear) {true_name} <= 1\'b0;',
            f'    else if (ff_preset) {true_name} <= 1\'b1;',
            f'    else {true_name} <= {expression(flop.attributes["next_state"])};',
            f'  wire {false_name} = ~{true_name};',
        ]
        state |= {true_name, false_name}
    for latch in cell.find('latch'):
        true_name, false_name = latch.args
        lines += [
            f'  reg {true_name};',
            '  always @*',
            f'    if ({expression(latch.attributes.get("clear", "0"))}) {true_name} = 1\'b0;',
            f'    else if ({expression(latch.attributes.get("preset", "0"))}) {true_name} = 1\'b1;',
            f'    else if ({expression(latch.attributes["enable"])}) {true_name} = {expression(latch.attributes["data_in"])};',
            f'  wire {false_name} = ~{true_name};',
        ]
        state |= {true_name, false_name}
    if cell.find('statetable'):
        raise ValueError(f'{name}: state table cell needs a model of its own')

    for pin in pins:
        if pin.attributes['direction'] != 'output':
            continue
        function = pin.attributes.get('function')
        if function is None:
            raise ValueError(f'{name}: output {pin.args[0]} has no function')
        sequential = any(re.search(rf'\b{re.escape(node)}\b', function) for node in state)
        delay = f'#{q_delay} ' if sequential and q_delay > 0 else ''
        value = expression(function)
        if 'three_state' in pin.attributes:
            value = f"({expression(pin.attributes['three_state'])}) ? 1'bz : {value}"
        lines.append(f'  assign {delay}{pin.args[0]} = {value};')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def netlist_cells(path):
    with open(path) as handle:
        text = handle.read()
    return set(re.findall(r'^\s*(sg13g2_\w+)\s', text, re.M))


def own_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names |= set(re.findall(r'^\s*module\s+(\w+)', handle.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--model', action='append', default=[], help='Verilog file whose modules are not generated')
    parser.add_argument('--q-delay', type=float, default=0.0)
    parser.add_argument('--output', required=True)
    options = parser.parse_args()

    wanted = netlist_cells(options.netlist) - own_modules(options.model)
    cells = read_cells(options.liberty, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f'no Liberty cell for {", ".join(missing)}')
    with open(options.output, 'w') as handle:
        handle.write('`timescale 1ns / 1ps\n\n')
        for name in sorted(cells):
            handle.write(cell_model(cells[name], options.q_delay) + '\n')
    print(f'{len(cells)} cell models written to {options.output}')


if __name__ == '__main__':
    main()

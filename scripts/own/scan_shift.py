#!/usr/bin/env python3
# usage: scripts/own/scan_shift.py [--design NAME] [--netlist FILE] [--fault scd|sce] [--chain N]
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
CHAINS = 8
PDK = os.environ.get('PDK_ROOT', '/nonexistent')
STDCELL_LIB = f'{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib'
SRAM_MODELS = f'{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog'
CLOCK_GATE_MODEL = os.path.join(ROOT, 'tests', 'unit', 'sg13g2_slgcp_1.v')


def fail(message):
    print(f'FAIL scan shift: {message}')
    sys.exit(1)


def run(command, log, timeout):
    with open(log, 'w') as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=os.path.dirname(log))
        except subprocess.TimeoutExpired:
            fail(f'{command[0]} timed out after {timeout} s, see {log}')
        except FileNotFoundError:
            fail(f'{command[0]} not found')
    if result.returncode != 0:
        fail(f'{command[0]} exit {result.returncode}, see {log}')


def design_top(design):
    path = 'design.json' if design == 'dbf' else f'designs/{design}.json'
    if not os.path.exists(os.path.join(ROOT, path)):
        fail(f'no {path} for design {design}')
    with open(os.path.join(ROOT, path)) as handle:
        return json.load(handle)['top']


def pick_netlist(given, design, out):
    if given:
        return os.path.abspath(given), given
    final = os.path.join(ROOT, 'build', design, 'final.v')
    if os.path.exists(final):
        return final, f'build/{design}/final.v'
    placed = os.path.join(ROOT, 'build', design, 'placed.odb')
    if not os.path.exists(placed):
        fail(f'neither build/{design}/final.v nor build/{design}/placed.odb exists')
    script = os.path.join(out, 'write_netlist.tcl')
    with open(script, 'w') as handle:
        handle.write(f'read_db {placed}\nwrite_verilog {out}/placed.v\n')
    run(['openroad', '-exit', '-no_init', '-threads', '4', script], os.path.join(out, 'write_netlist.log'), 300)
    return os.path.join(out, 'placed.v'), f'build/{design}/placed.odb'


# netlist reading

def split_connections(text):
    pins = {}
    position = 0
    while True:
        start = text.find('.', position)
        if start < 0:
            return pins
        open_paren = text.index('(', start)
        pin = text[start + 1:open_paren].strip()
        depth = 0
        index = open_paren
        while True:
            char = text[index]
            if char == '\\':
                while not text[index].isspace():
                    index += 1
                continue
            if char == '(':
                depth += 1
            elif char == ')':
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pins[pin] = text[open_paren + 1:index].strip()
        position = index + 1


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    aliases = {}
    body = text[text.index(');') + 2:]
    for statement in body.split(';'):
        statement = statement.strip()
        if statement.startswith('endmodule'):
            statement = statement[len('endmodule'):].strip()
        if not statement or statement.split()[0] in ('input', 'output', 'inout', 'wire', 'module'):
            continue
        if statement.startswith('assign'):
            left, right = statement[len('assign'):].split('=', 1)
            aliases[left.strip()] = right.strip()
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            fail(f'cannot read netlist statement: {statement[:80]}')
        cell, name, connections = match.groups()
        instances[name] = (cell, split_connections(connections))
    return text, instances, aliases


# chain tracing

def classify(cells):
    kinds = {}
    for name, cell in cells.items():
        pins = {pin.args[0]: pin.attributes for pin in cell.find('pin')}
        inputs = [pin for pin, attributes in pins.items() if attributes.get('direction') == 'input']
        outputs = [pin for pin, attributes in pins.items() if attributes.get('direction') == 'output']
        flops = cell.find('ff')
        if flops:
            true_name, false_name = flops[0].args
            inverting = {pin: pins[pin].get('function', '').strip() == false_name for pin in outputs}
            kinds[name] = ('scan flop' if 'SCD' in pins and 'SCE' in pins else 'flop', inverting)
        elif len(inputs) == 1 and len(outputs) == 1 and not cell.find('latch'):
            function = pins[outputs[0]].get('function', '').replace(' ', '')
            if function == inputs[0]:
                kinds[name] = ('buffer', inputs[0], 0)
            elif function in (f'!{inputs[0]}', f'!({inputs[0]})'):
                kinds[name] = ('buffer', inputs[0], 1)
    return kinds


def trace_chains(instances, aliases, kinds, cells):
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            continue
        directions = {pin.args[0]: pin.attributes.get('direction') for pin in cells[cell].find('pin')}
        for pin, net in pins.items():
            if directions.get(pin) == 'output' and net:
                drivers[net] = (name, pin)

    chains = []
    for chain in range(CHAINS):
        net = f'scan_out[{chain}]'
        start = f'scan_in[{chain}]'
        flops = []
        inverted = 0
        for _ in range(len(instances) + 2):
            while net in aliases:
                net = aliases[net]
            if net == start:
                break
            if net not in drivers:
                fail(f'chain {chain}: net {net} has no driver, after {len(flops)} flops back from scan_out[{chain}]')
            name, pin = drivers[net]
            cell, pins = instances[name]
            kind = kinds.get(cell)
            if kind and kind[0] == 'scan flop':
                flops.append(name)
                inverted ^= kind[1][pin]
                net = pins['SCD']
            elif kind and kind[0] == 'buffer':
                inverted ^= kind[2]
                net = pins[kind[1]]
            else:
                fail(f'chain {chain}: {name} ({cell}) drives the chain at net {net}')
        else:
            fail(f'chain {chain}: no way back to {start}')
        flops.reverse()
        chains.append((flops, inverted))
    return chains


# deliberate breaks

def break_netlist(text, chains, kind, chain):
    flops = chains[chain][0]
    victim = flops[len(flops) // 2]
    pin = 'SCD' if kind == 'scd' else 'SCE'
    new_net = f'scan_in[{chain}]' if kind == 'scd' else "1'b0"
    start = re.search(re.escape(victim) + r'\s*\(', text).start()
    end = text.index(';', start)
    statement = text[start:end]
    changed = re.sub(rf'\.{pin}\s*\([^)]*\)', f'.{pin}({new_net})', statement)
    print(f'fault {kind}: {pin} of {victim}, flop {len(flops) // 2} of chain {chain}, now on {new_net}')
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', default='dbf')
    parser.add_argument('--netlist')
    parser.add_argument('--fault', choices=['scd', 'sce'])
    parser.add_argument('--chain', type=int, default=3)
    options = parser.parse_args()

    top = design_top(options.design)
    out = os.path.join(ROOT, 'build', 'own', 'scan')
    if options.design != 'dbf':
        out = os.path.join(ROOT, 'build', 'own', options.design, 'scan')
    os.makedirs(out, exist_ok=True)
    for path in (STDCELL_LIB, f'{SRAM_MODELS}/RM_IHPSG13_1P_core_behavioral_bm_bist.v', CLOCK_GATE_MODEL):
        if not os.path.exists(path):
            fail(f'{path} not found')
    if not shutil.which('iverilog'):
        fail('iverilog not found')

    netlist, source = pick_netlist(options.netlist, options.design, out)
    text, instances, aliases = read_netlist(netlist)
    used = {cell for cell, _ in instances.values()}
    cells = liberty_models.read_cells([STDCELL_LIB], used)
    kinds = classify(cells)
    chains = trace_chains(instances, aliases, kinds, cells)

    if options.fault:
        broken = os.path.join(out, f'fault-{options.fault}.v')
        with open(broken, 'w') as handle:
            handle.write(break_netlist(text, chains, options.fault, options.chain))
        netlist = broken
        source = f'{source} with fault {options.fault} on chain {options.chain}'
        text, instances, aliases = read_netlist(netlist)
        chains = trace_chains(instances, aliases, kinds, cells)

    # every scan flop on exactly one chain
    scan_flops = {name for name, (cell, _) in instances.items() if kinds.get(cell, ('',))[0] == 'scan flop'}
    plain_flops = sorted(name for name, (cell, _) in instances.items() if kinds.get(cell, ('',))[0] == 'flop')
    on_chains = [name for flops, _ in chains for name in flops]
    off_chains = sorted(scan_flops - set(on_chains))
    structure_errors = []
    for chain, (flops, inverted) in enumerate(chains):
        print(f'chain {chain}: {len(flops)} flops{", inverting" if inverted else ""}, {flops[0]} to {flops[-1]}')
    if len(on_chains) != len(set(on_chains)):
        structure_errors.append('a flop lies on two chains')
    if off_chains:
        structure_errors.append(f'{len(off_chains)} scan flops on no chain, first {off_chains[0]}')
    if plain_flops:
        structure_errors.append(f'{len(plain_flops)} flops without scan, first {plain_flops[0]}')
    print(f'{len(scan_flops)} scan flops, {len(on_chains)} on chains, {len(plain_flops)} without scan')

    # shift simulation
    # Flops get 0.1 ns from clock to Q, so that no flop sees its neighbour's new value however many clock buffers
    # lie ahead of it. The kit's own models update Q with the edge and are known to lose bits behind a clock tree.
    models = os.path.join(out, 'cells.v')
    run([sys.executable, os.path.join(ROOT, 'scripts', 'own', 'liberty_models.py'), '--liberty', STDCELL_LIB,
         '--netlist', netlist, '--model', CLOCK_GATE_MODEL, '--q-delay', '0.1', '--output', models],
        os.path.join(out, 'models.log'), 120)

    with open(os.path.join(out, 'chains.vh'), 'w') as handle:
        handle.write(f'localparam LONGEST = {max(len(flops) for flops, _ in chains)};\n\n')
        handle.write('function integer chain_length(input integer chain);\n  case (chain)\n')
        for chain, (flops, _) in enumerate(chains):
            handle.write(f'    {chain}: chain_length = {len(flops)};\n')
        handle.write('    default: chain_length = 0;\n  endcase\nendfunction\n\n')
        handle.write('function chain_inverts(input integer chain);\n  case (chain)\n')
        for chain, (_, inverted) in enumerate(chains):
            handle.write(f'    {chain}: chain_inverts = 1\'b{inverted};\n')
        handle.write('    default: chain_inverts = 1\'b0;\n  endcase\nendfunction\n')

    sram = [f'{SRAM_MODELS}/{name}.v' for name in sorted({cell for cell, _ in instances.values() if cell.startswith('RM_')})]
    sram.append(f'{SRAM_MODELS}/RM_IHPSG13_1P_core_behavioral_bm_bist.v')
    run(['iverilog', '-g2012', '-DFUNCTIONAL', f'-DSCAN_TOP={top}', '-s', 'scan_shift_tb', '-I', out,
         '-o', 'scan_shift.vvp', os.path.join(ROOT, 'scripts', 'own', 'scan_shift_tb.v'), netlist, models,
         CLOCK_GATE_MODEL] + sram,
        os.path.join(out, 'compile.log'), 300)
    run(['vvp', '-n', 'scan_shift.vvp'], os.path.join(out, 'simulation.log'), 300)
    with open(os.path.join(out, 'simulation.log')) as handle:
        lines = [line.rstrip() for line in handle if line.startswith(('chain', 'shift'))]
    for line in lines:
        print(line)
    verdict = [line for line in lines if line.startswith('shift')]
    if not verdict:
        fail(f'no verdict in {os.path.relpath(out, ROOT)}/simulation.log')

    lengths = '/'.join(str(len(flops)) for flops, _ in chains)
    if structure_errors or not verdict[-1].startswith('shift pass'):
        problems = structure_errors + ([] if verdict[-1].startswith('shift pass') else [verdict[-1]])
        fail(f'{"; ".join(problems)} ({source})')
    print(f'PASS scan shift: 8 chains of {lengths} flops, pattern out after exactly each length ({source})')


if __name__ == '__main__':
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f'{type(error).__name__}: {error}')

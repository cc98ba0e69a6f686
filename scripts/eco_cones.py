#!/usr/bin/env python3
"""Tcl edits that copy changed registers' fan-in cones from a resynthesised netlist.

Register names match between the two designs but gate and net names don't, so a cone is copied
gate for gate back to register and macro outputs, ports and named nets that the database holds.
"""

import argparse
import re
import sys


def read_directions(liberty_paths):
    directions = {}
    for path in liberty_paths:
        text = open(path).read()
        for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            cell = cell_match.group(1)
            end = text.find('\n    cell (', cell_match.end())
            end = len(text) if end < 0 else end
            body = text[cell_match.end():end]
            pins = directions.setdefault(cell, {})
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                window = body[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', window)
                if direction:
                    pins[pin_match.group(1)] = direction.group(1)
            for bus_match in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                window = body[bus_match.end():bus_match.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', window)
                if direction:
                    pins[bus_match.group(1)] = direction.group(1)
    return directions


def strip_name(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    """Instances of a flat Yosys netlist: name -> (cell, {pin: net}), and the ports."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
    ports = {}
    for kind, body in re.findall(r'^\s*(input|output|inout)\s+(.*?);', text, flags=re.M):
        body = re.sub(r'\[[^\]]*\]', '', body)
        for name in body.split(','):
            ports[strip_name(name)] = kind
    assigns = {}
    for left, right in re.findall(r'^\s*assign\s+(.*?)\s*=\s*(.*?);', text, flags=re.M):
        assigns[normal_net(left)] = normal_net(right)
    instances = {}
    pattern = re.compile(r'^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', flags=re.M | re.S)
    for cell, name, body in pattern.findall(text):
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', body, flags=re.S):
            pins[pin] = normal_net(net)
        instances[strip_name(name)] = (cell, pins)
    return instances, ports, assigns


def normal_net(net):
    net = net.strip()
    if net.startswith('\\'):
        net = net[1:].strip()
    return re.sub(r'\s+', '', net)


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--register', action='append', default=[],
                        help='register whose D cone is copied; its instance stays')
    parser.add_argument('--new-register', action='append', default=[],
                        help='NAME=SIBLING: a register to create, clocked and reset as SIBLING')
    parser.add_argument('--names', help='netlist of the database: a named net of the RTL that it '
                        'also holds ends a cone')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    sys.setrecursionlimit(100000)

    directions = read_directions(options.liberty)
    database_names = set()
    if options.names:
        for line in open(options.names):
            match = re.match(r'\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)', line)
            if match:
                database_names.add(strip_name(match.group(1)))
    instances, ports, assigns = read_netlist(options.netlist)

    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == 'output':
                if net in driver:
                    sys.exit(f'eco_cones: net {net} has two drivers')
                driver[net] = (name, pin)

    # Nets joined only by buffers carry one signal, so a named net of the database stands for
    # every copy of it.
    def is_buffer(cell):
        return re.search(r'__(buf|clkbuf|dlygate|clkdlybuf)\w*_\d+$', cell) is not None

    def buffer_root(net):
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            name, pin = driver[net]
            cell, pins = instances[name]
            if not is_buffer(cell):
                break
            net = pins['A']
        return net

    named_copies = {}
    for net in list(driver):
        if not re.match(r'_\d+_$', net) and '$' not in net and net in database_names:
            named_copies.setdefault(buffer_root(net), net)

    new_names = {}
    for item in options.new_register:
        name, sibling = item.split('=')
        new_names[name] = sibling

    def find_register(name):
        matches = [instance for instance in instances
                   if instance == name or instance.startswith(name + '$')]
        if len(matches) != 1:
            sys.exit(f'eco_cones: register {name} matches {len(matches)} instances')
        return matches[0]

    def is_register(cell):
        return re.search(r'__(s?dfr|s?dfs|s?dfx|s?dfb|edf|sedf|dlx|dlr)', cell) is not None

    lines = ['# Generated by scripts/eco_cones.py from ' + options.netlist, '']
    gates = {}
    nets = {}
    order = []

    def net_ref(net):
        """A Tcl expression for the database net that carries this netlist net."""
        while net in assigns:
            net = assigns[net]
        if net in ("1'h0", "1'b0"):
            return '[eco_constant 0]'
        if net in ("1'h1", "1'b1"):
            return '[eco_constant 1]'
        if net in nets:
            return nets[net]
        if net in ports and ports[net] == 'input':
            return f'[eco_port_net {tcl_word(net)}]'
        if net not in driver:
            sys.exit(f'eco_cones: net {net} has no driver')
        name, pin = driver[net]
        cell, pins = instances[name]
        register_name = name.split('$')[0]
        if register_name in new_names:
            variable = f'$new({register_name})'
            nets[net] = f'[eco_output_net {variable} {pin}]'
            return nets[net]
        if is_register(cell) or 'sram' in cell:
            nets[net] = f'[eco_register_net {tcl_word(name)} {pin}]'
            return nets[net]
        named = named_copies.get(buffer_root(net))
        if named is not None:
            nets[net] = f'[eco_named_net {tcl_word(named)}]'
            return nets[net]
        if is_buffer(cell):
            nets[net] = net_ref(pins['A'])
            return nets[net]
        if 'clkinv' in cell or 'dlclkp' in cell:
            sys.exit(f'eco_cones: cone reaches clock cell {name}')
        copy_gate(name)
        nets[net] = f'[eco_output_net $gate({gates[name]}) {pin}]'
        return nets[net]

    def copy_gate(name):
        if name in gates:
            return
        cell, pins = instances[name]
        index = len(gates)
        gates[name] = index
        inputs = []
        for pin, net in sorted(pins.items()):
            if directions.get(cell, {}).get(pin) == 'input':
                inputs.append((pin, net))
        order.append((index, cell, name))
        lines.append(f'set gate({index}) [eco_gate {cell}]')
        for pin, net in inputs:
            reference = net_ref(net)
            lines.append(f'eco_connect $gate({index}) {pin} {reference}')

    for item in options.new_register:
        name, sibling = item.split('=')
        instance = find_register(name)
        cell, pins = instances[instance]
        lines.append(f'set new({name}) [eco_register {cell} {tcl_word(instance)} '
                     f'{tcl_word(find_register(sibling))}]')

    for name in options.register + list(new_names):
        instance = find_register(name)
        cell, pins = instances[instance]
        data = net_ref(pins['D'])
        target = f'$new({name})' if name in new_names else f'[eco_register {tcl_word(instance)}]'
        lines.append(f'eco_connect_data {target} {data}')

    lines.append('')
    lines.append(f'# {len(gates)} gates copied')
    with open(options.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print(f'eco_cones: {len(gates)} gates copied into {options.out}')
    counts = {}
    for index, cell, name in order:
        counts[cell] = counts.get(cell, 0) + 1
    for cell in sorted(counts):
        print(f'eco_cones:   {counts[cell]:3d} {cell}')


if __name__ == '__main__':
    main()

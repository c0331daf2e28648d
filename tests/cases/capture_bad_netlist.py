#!/usr/bin/env python3
import argparse
import re
import sys


def read_patterns(path):
    words = open(path).read().split()
    index = 0

    def take():
        nonlocal index
        index += 1
        return words[index - 1]

    if take() != 'capture':
        sys.exit(f'{path}: not a capture pattern file')
    count = int(take())
    chains = int(take())
    take()
    lengths = [int(take()) for _ in range(chains)]
    take()
    take()
    loads = []
    expects = []
    for pattern in range(count):
        if take() != 'pattern' or int(take()) != pattern:
            sys.exit(f'{path}: pattern {pattern} is out of order')
        take()
        take()
        load = []
        expect = []
        for chain in range(chains):
            take()
            take()
            load.append(take())
            take()
            take()
            expect.append(take())
        loads.append(load)
        expects.append(expect)
    return lengths, loads, expects


# The flop must show the fault in at least one pattern: its expected value
# differs from its own load (so its clock is on) and from what the fault
# makes it capture.
def faulty_patterns(mode, chain, position, loads, expects):
    hits = 0
    for load, expect in zip(loads, expects):
        wanted = expect[chain][position]
        if wanted == 'x' or wanted == load[chain][position]:
            continue
        if mode == 'd' and wanted == '1':
            hits += 1
        if mode == 'sce' and wanted != load[chain][position - 1]:
            hits += 1
    return hits


def verilog_name(name):
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name):
        return name
    return '\\' + name + ' '


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('mode', choices=['sce', 'd'])
    parser.add_argument('netlist')
    parser.add_argument('patterns')
    parser.add_argument('chain_map')
    parser.add_argument('output')
    parser.add_argument('--chain', type=int, default=3)
    arguments = parser.parse_args()

    lengths, loads, expects = read_patterns(arguments.patterns)
    chain = arguments.chain
    flops = {}
    for line in open(arguments.chain_map):
        fields = line.split()
        if int(fields[0]) == chain:
            flops[int(fields[1])] = (fields[2], fields[3])

    middle = lengths[chain] // 2
    order = sorted(range(1, lengths[chain]), key=lambda p: abs(p - middle))
    hits = {p: faulty_patterns(arguments.mode, chain, p, loads, expects) for p in order}
    position = max(order, key=lambda p: hits[p])
    if hits[position] == 0:
        sys.exit(f'capture case: no flop in chain {chain} shows the fault')
    instance, cell = flops[position]

    text = open(arguments.netlist).read()
    starts = [match.start() for match in re.finditer(r'(?<=\s)' + re.escape(verilog_name(instance)) + r'\s*\(', text)]
    if len(starts) != 1:
        sys.exit(f'capture case: {len(starts)} statements for {instance}')
    start = starts[0]
    end = text.index(';', start)
    statement = text[start:end]
    pin = 'SCE' if arguments.mode == 'sce' else 'D'
    value = "1'b1" if arguments.mode == 'sce' else "1'b0"
    edited, count = re.subn(r'\.' + pin + r'\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)', f'.{pin}({value})', statement)
    if count != 1:
        sys.exit(f'capture case: {instance} has {count} {pin} connections')
    open(arguments.output, 'w').write(text[:start] + edited + text[end:])

    print(f'{chain} {position} {instance} {cell} {pin}={value}, fault visible in {hits[position]} patterns')


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
# ======================================================================
# rs_restart_proof.py      The Reed-Solomon restart in a lane netlist
# ======================================================================
#
# Proves on a partition netlist that, at a feed with the restart
# (rs_restart and rs_feed at 1, scan_en and scan_mode at 0), the next
# value of every Reed-Solomon remainder register does not depend on the
# registers' present values. The RTL's restart starts the codeword from
# zero (specification, section 6.6); this shows that the gates do the
# same, so an unknown remainder that a four-state simulation carries
# through the first feed after a release is the simulation's pessimism.
#
# Two copies of the netlist share their inputs and the state of every
# register other than the remainders; the remainders of each copy are
# free. Yosys's SAT solver then proves the next remainders equal. The
# constraints are also solved alone, which must find a model, so that
# the proof is not vacuous. With --drop-restart the restart is left
# free, and the proof must fail (the check's bad input).
#
#   rs_restart_proof.py [--netlist FILE] [--out DIR] [--drop-restart]

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys

REMAINDER_CELLS = 128     # 4 codewords of 4 remainder bytes
KINDS = ('AO', 'INVBUF', 'OA', 'SIMPLE', 'SEQ')
FLAVOURS = ('LVT', 'RVT', 'SLVT')


def fail(message):
    print(f'RS RESTART PROOF FAIL  {message}')
    sys.exit(1)


def kit_libraries(out):
    """Slow-corner Liberty of every flavour, unpacked, for the cell functions"""
    flow = os.environ.get('FLOW_HOME')
    if not flow:
        fail('FLOW_HOME is not set')
    folder = os.path.join(flow, 'platforms', 'asap7', 'lib', 'NLDM')
    libraries = []
    for flavour in FLAVOURS:
        for kind in KINDS:
            found = sorted(name for name in os.listdir(folder)
                           if name.startswith(f'asap7sc7p5t_{kind}_{flavour}_SS_nldm_'))
            if not found:
                fail(f'no slow-corner Liberty for {kind} {flavour} in {folder}')
            source = os.path.join(folder, found[0])
            target = os.path.join(out, f'{kind}_{flavour}.lib')
            opener = gzip.open if source.endswith('.gz') else open
            with opener(source, 'rb') as reader, open(target, 'wb') as writer:
                shutil.copyfileobj(reader, writer)
            libraries.append(target)
    return libraries


def wrapper(netlist, out):
    """Two copies of frltx_lane whose inputs are shared"""
    text = open(netlist).read()
    start = text.find('module frltx_lane')
    if start < 0:
        fail(f'{netlist} holds no module frltx_lane')
    body = text[start:text.find('endmodule', start)]
    ports = []
    for direction, width, names in re.findall(r'^\s*(input|output)\s*(\[[^\]]+\])?\s*([^;]+);',
                                              body, re.M):
        for name in names.split(','):
            ports.append((direction, width or '', name.strip()))
    inputs = [port for port in ports if port[0] == 'input']
    outputs = [port for port in ports if port[0] == 'output']
    if not inputs or not outputs:
        fail(f'no ports read from the header of frltx_lane in {netlist}')
    lines = ['module rs_wrap (' + ', '.join(name for _, _, name in inputs) + ');']
    lines += [f'  input {width} {name};' for _, width, name in inputs]
    for copy in ('a', 'b'):
        lines += [f'  wire {width} {copy}_{name};' for _, width, name in outputs]
        connections = [f'.{name}({name})' for _, _, name in inputs]
        connections += [f'.{name}({copy}_{name})' for _, _, name in outputs]
        lines.append(f'  frltx_lane {copy} (' + ', '.join(connections) + ');')
    lines.append('endmodule')
    path = os.path.join(out, 'rs_wrap.v')
    open(path, 'w').write('\n'.join(lines) + '\n')
    return path


def yosys(script, log):
    result = subprocess.run(['yosys', '-q', '-l', log, '-s', script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    return result.returncode


def miter(flat, path):
    """Shares every state element but the remainders between the copies"""
    design = json.load(open(flat))
    module = design['modules'].get('rs_wrap')
    if module is None:
        fail('the flattened design has no module rs_wrap')
    cells = module['cells']
    outputs = {'$_DFF_P_': 'Q', '$_DFFSR_PPP_': 'Q', '$_DLATCH_P_': 'Q'}
    prefix_a, prefix_b = '$flatten\\a.', '$flatten\\b.'
    replace = {}
    removed = []
    pairs = []
    remainder_cells = set()
    for name, cell in cells.items():
        if not name.startswith(prefix_b):
            continue
        partner = prefix_a + name[len(prefix_b):]
        kind = cell['type']
        if partner not in cells or not (kind in outputs or kind.startswith('ICG')):
            continue
        if kind == '$_DFF_P_' and 'remainder_q' in name:
            pairs.append((cells[partner]['connections']['D'][0], cell['connections']['D'][0]))
            remainder_cells.add(name[len(prefix_b):].rsplit('.$', 1)[0])
            continue
        pin = 'GCLK' if kind.startswith('ICG') else outputs[kind]
        for bit_b, bit_a in zip(cell['connections'][pin], cells[partner]['connections'][pin]):
            replace[bit_b] = bit_a
        removed.append(name)
    for name in removed:
        del cells[name]
    for cell in cells.values():
        for pin, bits in cell['connections'].items():
            cell['connections'][pin] = [replace.get(bit, bit) for bit in bits]
    for net in module['netnames'].values():
        net['bits'] = [replace.get(bit, bit) for bit in net['bits']]
    # The routed netlist is flat and keeps the lane's own nets; the
    # synthesized one keeps the units, where the encoder's pins carry them
    nets = module['netnames']
    found = {}
    for port, names in (('restart', ('a.rs_restart', 'a.u_rs.restart')),
                        ('feed', ('a.rs_feed', 'a.u_rs.feed'))):
        for name in names:
            if name in nets:
                found[port] = nets[name]['bits']
                break
        else:
            fail(f'the netlist has none of the nets {", ".join(names)}')
    module['ports']['ra'] = {'direction': 'output', 'bits': [a for a, _ in pairs]}
    module['ports']['rb'] = {'direction': 'output', 'bits': [b for _, b in pairs]}
    module['ports']['restart'] = {'direction': 'output', 'bits': found['restart']}
    module['ports']['feed'] = {'direction': 'output', 'bits': found['feed']}
    json.dump(design, open(path, 'w'))
    return len(remainder_cells), len(pairs), len(removed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', default='build/frltx_lane/6_final.v')
    parser.add_argument('--out', default='build/rs_restart_proof')
    parser.add_argument('--drop-restart', action='store_true')
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        fail(f'netlist {args.netlist} does not exist')
    if shutil.which('yosys') is None:
        fail('yosys is not on the path')
    os.makedirs(args.out, exist_ok=True)
    libraries = kit_libraries(args.out)
    wrap = wrapper(args.netlist, args.out)

    # Flatten the two copies with the cells' functions
    flat = os.path.join(args.out, 'rs_wrap.json')
    script = os.path.join(args.out, 'flatten.ys')
    with open(script, 'w') as writer:
        for library in libraries:
            writer.write(f'read_liberty -ignore_miss_func {library}\n')
        writer.write(f'read_verilog {args.netlist}\nread_verilog {wrap}\n')
        writer.write('hierarchy -top rs_wrap\nsetattr -mod -unset keep_hierarchy\n')
        writer.write(f'flatten\nwrite_json {flat}\n')
    if yosys(script, os.path.join(args.out, 'flatten.log')) != 0:
        fail(f'yosys could not flatten the netlist, see {args.out}/flatten.log')

    shared = os.path.join(args.out, 'rs_miter.json')
    cells, registers, removed = miter(flat, shared)
    print(f'remainder registers: {cells} cells, {registers} state bits; '
          f'state elements shared by the copies: {removed}')
    if cells != REMAINDER_CELLS:
        fail(f'{cells} remainder registers found, {REMAINDER_CELLS} expected')

    constraints = '-set feed 1 -set scan_en 0 -set scan_mode 0'
    if not args.drop_restart:
        constraints = '-set restart 1 ' + constraints
    verdicts = {}
    for step, command in (('model', f'sat -ignore_unknown_cells {constraints}'),
                          ('proof', f'sat -ignore_unknown_cells {constraints} -prove ra rb')):
        script = os.path.join(args.out, f'{step}.ys')
        log = os.path.join(args.out, f'{step}.log')
        with open(script, 'w') as writer:
            for library in libraries:
                writer.write(f'read_liberty -lib -ignore_miss_func {library}\n')
            writer.write(f'read_json {shared}\nhierarchy -top rs_wrap\n{command}\n')
        if yosys(script, log) != 0:
            fail(f'yosys stopped in the {step} step, see {log}')
        text = open(log).read()
        if 'no model found: SUCCESS!' in text:
            verdicts[step] = 'no model'
        elif 'model found: FAIL!' in text or re.search(r'SAT solving finished - model found', text):
            verdicts[step] = 'model'
        else:
            fail(f'the {step} step gave no verdict, see {log}')

    what = 'restart and feed at 1' if not args.drop_restart else 'feed at 1, restart free'
    if verdicts['model'] != 'model':
        fail(f'the constraints ({what}) have no solution, so the proof says nothing')
    if verdicts['proof'] != 'no model':
        fail(f'with {what}, a next remainder depends on the present remainders '
             f'(counterexample in {args.out}/proof.log)')
    print(f'RS RESTART PROOF PASS  {args.netlist}: with {what}, the next value of the '
          f'{cells} remainder registers ({registers} state bits in the cells\' Liberty models) '
          f'does not depend on their present values')


if __name__ == '__main__':
    main()

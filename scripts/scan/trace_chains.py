#!/usr/bin/env python3
# ======================================================================
# trace_chains.py          Traces scan chains through a gate netlist
# ======================================================================

import argparse
import pathlib
import re
import sys

from netlist import Connectivity, NetlistError, base_cell, model_of_module, read_models, read_netlist

SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
BLOCK_INSTANCE = re.compile(r"^u_lane(\d+)$")
MAX_BUFFER_DEPTH = 32


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, index):
        self.index = index
        self.scan_out = None
        self.flops = 0
        self.lockups = 0
        self.inverted = 0
        self.elements = []
        self.error = None


def kind_of(instance, blocks):
    if instance.cell == "assign":
        return "buffer"
    if instance.cell in blocks:
        return "block"
    cell = base_cell(instance.cell)
    if cell.startswith("SDFH"):
        return "scan_flop"
    if cell.startswith("SDF"):
        return "other_scan_flop"
    if re.match(r"^D[HL]L", cell):
        return "latch"
    if re.match(r"^(BUF|HB)", cell):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    return "other"


# ----------------------------------------------------------------------
# One link: from a net through buffers and inverters to the next element
# ----------------------------------------------------------------------

def successors(connectivity, net, blocks):
    found = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        current, parity, depth = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if SCAN_OUT.match(current) and current in connectivity.output_bits:
            found.append(("port", current, parity))
        for instance, pin in connectivity.loads.get(current, []):
            kind = kind_of(instance, blocks)
            if kind == "scan_flop" and pin == "SI":
                found.append(("flop", instance, parity))
            elif kind == "other_scan_flop" and pin == "SI":
                found.append(("unsupported", instance, parity))
            elif kind == "latch" and pin == "D":
                found.append(("latch", instance, parity))
            elif kind == "block" and SCAN_IN.match(pin):
                found.append(("block", (instance, int(SCAN_IN.match(pin).group(1))), parity))
            elif kind in ("buffer", "inverter") and pin == "A":
                if depth >= MAX_BUFFER_DEPTH:
                    raise ChainError(f"more than {MAX_BUFFER_DEPTH} buffers in a row after net {net}")
                output = instance.pins.get("Y")
                if output is not None:
                    pending.append((output, parity ^ (kind == "inverter"), depth + 1))
    return found


def name_of(kind, target):
    if kind == "port":
        return target
    if kind == "block":
        return f"{target[0].name} scan_in[{target[1]}]"
    return target.name


def describe(element):
    if element is None:
        return "the scan input"
    kind, name = element[0], element[1]
    return f"{kind} {name}"


def trace_chain(connectivity, chain, blocks, block_chains):
    index = chain.index
    net = f"scan_in[{index}]"
    visited = set()
    last = None
    while True:
        found = successors(connectivity, net, blocks)
        if not found:
            raise ChainError(f"chain {index} is cut after {describe(last)} (net {net} reaches no scan element)")
        if len(found) > 1:
            names = ", ".join(f"{kind} {name_of(kind, target)}" for kind, target, _ in found[:4])
            raise ChainError(f"chain {index} forks after {describe(last)} (net {net} reaches {names})")
        kind, target, parity = found[0]
        chain.inverted ^= parity

        if kind == "port":
            chain.scan_out = int(SCAN_OUT.match(target).group(1))
            return
        if kind == "unsupported":
            raise ChainError(f"chain {index} reaches {target.cell} {target.name}, "
                             "a scan flop that the flush does not expect")

        if kind == "block":
            instance, block_chain = target
            key = (instance.name, block_chain)
            if key in visited:
                raise ChainError(f"chain {index} loops back to {instance.name} chain {block_chain}")
            visited.add(key)
            if block_chain not in block_chains[instance.cell]:
                raise ChainError(f"chain {index} enters {instance.name} at scan_in[{block_chain}], "
                                 "which starts no chain of its own")
            inner = block_chains[instance.cell][block_chain]
            chain.flops += inner.flops
            chain.lockups += inner.lockups
            chain.inverted ^= inner.inverted
            last = ("block", f"{instance.name} chain {block_chain}")
            chain.elements.append(("block", instance.name, block_chain, inner.flops))
            net = instance.pins.get(f"scan_out[{block_chain}]")
            if net is None:
                raise ChainError(f"chain {index}: scan_out[{block_chain}] of {instance.name} is not connected")
            continue

        if target.name in visited:
            raise ChainError(f"chain {index} loops back to {target.name}")
        visited.add(target.name)
        if kind == "flop":
            chain.flops += 1
            chain.inverted ^= 1
            chain.elements.append(("flop", target.name))
            last = ("flop", target.name)
            net = target.pins.get("QN")
        else:
            chain.lockups += 1
            chain.elements.append(("latch", target.name))
            last = ("lockup latch", target.name)
            net = target.pins.get("Q")
        if net is None:
            raise ChainError(f"chain {index}: the output of {target.name} is not connected")


# ----------------------------------------------------------------------
# Scan enable of every scan flop
# ----------------------------------------------------------------------

def driven_from_port(connectivity, net, port):
    for _ in range(MAX_BUFFER_DEPTH):
        if net == port:
            return True
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] is None:
            return False
        instance = drivers[0][0]
        if base_cell(instance.cell).startswith(("BUF", "HB")) or instance.cell == "assign":
            net = instance.pins.get("A")
        else:
            return False
    return False


# ----------------------------------------------------------------------
# A level: its own flops and the chains of its blocks
# ----------------------------------------------------------------------

def trace_level(module, models, block_chains, errors):
    connectivity = Connectivity(module, models)
    connectivity.output_bits = set(module.port_bits("output"))
    blocks = set(block_chains)

    scan_inputs = sorted(int(SCAN_IN.match(bit).group(1)) for bit in module.port_bits("input") if SCAN_IN.match(bit))
    scan_outputs = sorted(int(SCAN_OUT.match(bit).group(1)) for bit in module.port_bits("output") if SCAN_OUT.match(bit))
    if not scan_inputs:
        errors.append(f"{module.name} has no scan_in port")
    if scan_inputs != scan_outputs:
        errors.append(f"{module.name}: scan_in bits {scan_inputs} and scan_out bits {scan_outputs} differ")

    # A broken chain keeps the elements traced up to the break.
    chains = {}
    for index in scan_inputs:
        chain = Chain(index)
        try:
            trace_chain(connectivity, chain, blocks, block_chains)
            if chain.scan_out != index:
                raise ChainError(f"chain {index} ends at scan_out[{chain.scan_out}], not scan_out[{index}]")
        except ChainError as error:
            chain.error = str(error)
            errors.append(f"{module.name}: {error}")
        chains[index] = chain

    # Every scan flop on exactly one chain
    scan_flops = {instance.name for instance in module.instances if kind_of(instance, blocks) == "scan_flop"}
    on_chains = [element[1] for chain in chains.values() for element in chain.elements if element[0] == "flop"]
    left_out = sorted(scan_flops - set(on_chains))
    if left_out:
        errors.append(f"{module.name}: {len(left_out)} of {len(scan_flops)} scan flops are on no chain, "
                      f"first {left_out[0]}")
    if len(on_chains) != len(set(on_chains)):
        errors.append(f"{module.name}: a scan flop is on two chains")

    # Every block chain used once, by the top chain that the interface names
    block_instances = [instance for instance in module.instances if instance.cell in blocks]
    used = {}
    for chain in chains.values():
        for element in chain.elements:
            if element[0] == "block":
                used.setdefault((element[1], element[2]), []).append(chain.index)
    for instance in block_instances:
        count = len(block_chains[instance.cell])
        match = BLOCK_INSTANCE.match(instance.name)
        for block_chain in block_chains[instance.cell]:
            users = used.get((instance.name, block_chain), [])
            if len(users) != 1:
                errors.append(f"{module.name}: {instance.name} chain {block_chain} is on {len(users)} top chains")
            elif match and users[0] != count * int(match.group(1)) + block_chain:
                errors.append(f"{module.name}: {instance.name} chain {block_chain} is on top chain {users[0]}, "
                              f"not {count * int(match.group(1)) + block_chain}")

    # Scan enable
    unenabled = [instance.name for instance in module.instances
                 if kind_of(instance, blocks) == "scan_flop"
                 and not driven_from_port(connectivity, instance.pins.get("SE"), "scan_en")]
    unenabled += [instance.name for instance in block_instances
                  if not driven_from_port(connectivity, instance.pins.get("scan_en"), "scan_en")]
    if unenabled:
        errors.append(f"{module.name}: {len(unenabled)} scan enables are not driven from scan_en, first {unenabled[0]}")

    return chains, len(scan_flops)


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def report(module, path, chains, own_flops, block_flops):
    lines = [f"Scan chains of {module.name} in {path}", ""]
    lines.append(f"{'chain':<7}{'flops':>7}{'lockups':>9}  {'inverted':<10}through")
    for index, chain in sorted(chains.items()):
        if chain.error:
            lines.append(f"{index:<7}{'-':>7}{'-':>9}  {'-':<10}broken: {chain.error}")
            continue
        through = ", ".join(f"{element[1]} chain {element[2]} ({element[3]})"
                            for element in chain.elements if element[0] == "block") or "-"
        lines.append(f"{index:<7}{chain.flops:>7}{chain.lockups:>9}  {'yes' if chain.inverted else 'no':<10}{through}")
    total = sum(chain.flops for chain in chains.values())
    expected = own_flops + block_flops
    lines.append("")
    lines.append(f"scan flops in the netlist {expected:>7}" +
                 (f"  ({own_flops} own, {block_flops} in blocks)" if block_flops else ""))
    lines.append(f"scan flops on the chains  {total:>7}")
    return lines, total, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", action="append", default=[])
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("chains.txt", "chains.rpt", "chain_order.txt"):
        (out / name).unlink(missing_ok=True)

    errors = []
    text = []
    try:
        for path in arguments.models:
            if not pathlib.Path(path).is_file():
                raise NetlistError(f"{path}: no such model file")
        models = read_models(arguments.models)

        block_chains = {}
        block_flops = {}
        for path in arguments.block_netlist:
            modules = read_netlist(path)
            if len(modules) != 1:
                raise NetlistError(f"{path}: {len(modules)} modules, expected one")
            block = next(iter(modules.values()))
            chains, flops = trace_level(block, models, {}, errors)
            block_chains[block.name] = chains
            block_flops[block.name] = flops
            models[block.name] = model_of_module(block)
            lines, _, _ = report(block, path, chains, flops, 0)
            text += lines + [""]

        modules = read_netlist(arguments.netlist)
        if len(modules) != 1:
            raise NetlistError(f"{arguments.netlist}: {len(modules)} modules, expected one")
        module = next(iter(modules.values()))
        chains, own_flops = trace_level(module, models, block_chains, errors)
    except NetlistError as error:
        print(f"SCAN TRACE FAIL  {error}")
        return 1

    instances = [instance for instance in module.instances if instance.cell in block_chains]
    in_blocks = sum(block_flops[instance.cell] for instance in instances)
    lines, total, expected = report(module, arguments.netlist, chains, own_flops, in_blocks)
    if total != expected and not errors:
        errors.append(f"{module.name}: the chains hold {total} scan flops, the netlist {expected}")
    text += lines
    print("\n".join(text) + "\n")
    (out / "chains.rpt").write_text("\n".join(text) + "\n")

    if errors:
        for error in errors:
            print(f"SCAN TRACE FAIL  {error}")
        return 1

    (out / "chains.txt").write_text("".join(f"{index} {chain.flops} {chain.inverted}\n"
                                            for index, chain in sorted(chains.items())))
    order = []
    for index, chain in sorted(chains.items()):
        position = 0
        for element in chain.elements:
            if element[0] == "flop":
                order.append(f"{index} {position} flop {element[1]}")
                position += 1
            elif element[0] == "latch":
                order.append(f"{index} {position} latch {element[1]}")
            else:
                order.append(f"{index} {position} block {element[1]} {element[2]}")
                position += element[3]
    (out / "chain_order.txt").write_text("\n".join(order) + "\n")
    print(f"SCAN TRACE PASS  {len(chains)} chains, {total} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())

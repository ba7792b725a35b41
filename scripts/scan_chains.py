#!/usr/bin/env python3
"""Scan chains of a placed netlist against a shift simulation of it, one line per fault."""

import argparse
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF")
LOCKUP_LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
THRESHOLD = re.compile(r"_ASAP7_75t_S?L\b")

# Margin of shift cycles beyond the longest possible chain, so that every chain shows a long
# stretch of its pattern at scan_out
MARGIN_CYCLES = 256


def scan_flops(module):
    return {name for name, instance in module.instances.items() if SCAN_FLOP.match(instance.master)}


# Chain elements that a net reaches through buffers and inverters
def reached(module, net, parity, visited=None):
    visited = visited if visited is not None else set()
    found = []
    for name, pin in module.loads.get(net, []):
        if name == "port":
            if pin.startswith("scan_out["):
                found.append(("port", pin, parity))
            continue
        instance = module.instances[name]
        if SCAN_FLOP.match(instance.master) and pin == "SI":
            found.append(("flop", name, parity))
        elif LOCKUP_LATCH.match(instance.master) and pin == "D":
            found.append(("latch", name, parity))
        elif (BUFFER.match(instance.master) or INVERTER.match(instance.master)) and pin == "A":
            if name in visited:
                continue
            visited.add(name)
            flip = 1 if INVERTER.match(instance.master) else 0
            found += reached(module, instance.pins.get("Y", ""), parity ^ flip, visited)
    return found


def trace_chain(module, chain):
    faults = []
    flops = []
    latches = 0
    parity = 0
    net = f"scan_in[{chain}]"
    last = net
    seen = set()
    while True:
        found = reached(module, net, parity)
        if not found:
            faults.append(f"chain {chain}: breaks after {last}, whose output reaches no scan input")
            break
        if len(found) > 1:
            names = ", ".join(name for _, name, _ in found[:3])
            faults.append(f"chain {chain}: forks after {last}, to {names}")
            break
        kind, name, parity = found[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                faults.append(f"chain {chain}: ends at {name}")
            break
        if name in seen:
            faults.append(f"chain {chain}: loops back to {name}")
            break
        seen.add(name)
        last = name
        instance = module.instances[name]
        if kind == "flop":
            flops.append(name)
            parity ^= 1
            net = instance.pins.get("QN", "")
        else:
            latches += 1
            net = instance.pins.get("Q", "")
    return flops, latches, parity, faults


def read_shift_log(path, chains):
    streams = {}
    finished = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("scan shift:"):
                match = re.fullmatch(r"scan shift: (\d+) cycles\n?", line)
                if not match:
                    raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
                finished = True
                continue
            if not line.startswith("scan_"):
                continue
            match = re.fullmatch(r"(scan_in|scan_out)\[(\d+)\] ([01xz]+)\n?", line)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
            streams[(match.group(1), int(match.group(2)))] = match.group(3)
    if not finished:
        raise ValueError(f"{path}: the shift did not finish")
    for chain in chains:
        for side in ("scan_in", "scan_out"):
            if (side, chain) not in streams:
                raise ValueError(f"{path}: no {side}[{chain}] stream")
    return streams


# Shift delay and inversion under which scan_out repeats scan_in, or None
def fit_delay(pattern, response):
    for delay in range(1, len(pattern) - MARGIN_CYCLES // 2):
        for inverted in (0, 1):
            if all(response[n] == str(int(pattern[n - delay]) ^ inverted) for n in range(delay, len(pattern))):
                return delay, inverted
    return None


def prepare(args):
    with open(args.netlist) as text:
        source = text.read()
    count = len(re.findall(r"^\s*SDF\S+\s", source, flags=re.M))

    # The kit ships simulation models for its RVT cells only. We give every cell its RVT twin in
    # the simulated copy, which has the same function.
    source = THRESHOLD.sub("_ASAP7_75t_R", source)

    stubs = []
    for path in args.stubs:
        with open(path) as text:
            header = re.match(r"\s*(module .*?;.*?)\n\s*\n", text.read(), flags=re.S)
        if not header:
            raise SystemExit(f"{path}: no module header")
        stubs.append(header.group(1) + "\nendmodule\n")

    with open(args.out, "w") as text:
        text.write(source)
        text.writelines(stubs)
    print(count + MARGIN_CYCLES)


def judge(args):
    try:
        directions = netlist.read_lef_directions(args.lef)
        module = netlist.read_netlist(args.netlist, directions)[args.top]
    except (OSError, KeyError, netlist.NetlistError) as error:
        sys.exit(f"{args.top}: cannot read the netlist: {error}")
    faults = []
    traced = {}
    for chain in args.chains:
        flops, latches, parity, chain_faults = trace_chain(module, chain)
        faults += chain_faults
        if not chain_faults:
            traced[chain] = (flops, latches, parity)

    on_chains = set()
    for flops, _, _ in traced.values():
        on_chains.update(flops)
    if len(traced) == len(args.chains):
        left_off = sorted(scan_flops(module) - on_chains)
        if left_off:
            faults.append(f"{len(left_off)} scan flops are on no chain, among them {left_off[0]}")

    try:
        streams = read_shift_log(args.log, args.chains)
    except (OSError, ValueError) as error:
        faults.append(str(error))
        streams = None
    if args.status != 0:
        faults.append(f"the simulation exited with {args.status}, see {args.log}")

    rows = []
    for chain in args.chains if streams else []:
        pattern = streams[("scan_in", chain)]
        response = streams[("scan_out", chain)]
        fit = fit_delay(pattern, response)
        if chain in traced:
            flops, latches, parity = traced[chain]
            if fit is None:
                faults.append(f"chain {chain}: scan_out[{chain}] does not repeat scan_in[{chain}] "
                              f"after {len(flops)} cycles or any other delay")
            elif fit != (len(flops), parity):
                faults.append(f"chain {chain}: scan_out[{chain}] repeats scan_in[{chain}] after {fit[0]} cycles"
                              f"{' inverted' if fit[1] else ''}, where the netlist has {len(flops)} flops"
                              f"{' and inverts' if parity else ''}")
            else:
                rows.append((chain, len(flops), latches, fit[0], "yes" if fit[1] else "no"))
        elif fit is None:
            faults.append(f"chain {chain}: scan_out[{chain}] does not repeat scan_in[{chain}] after any delay")

    for fault in faults:
        print(f"{args.top}: {fault}", file=sys.stderr)
    if faults:
        sys.exit(1)
    print(f"{args.top}: chain, flops, lockup latches, shift delay, inverted")
    for row in rows:
        print(f"{args.top}: " + ", ".join(str(value) for value in row))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(required=True)

    preparing = commands.add_parser("prepare", help="write the simulated copy and print the shift length")
    preparing.add_argument("netlist")
    preparing.add_argument("--out", required=True)
    preparing.add_argument("--stubs", nargs="*", default=[], help="netlists of the partitions to leave empty")
    preparing.set_defaults(run=prepare)

    judging = commands.add_parser("judge", help="trace the chains and compare them with the shift log")
    judging.add_argument("netlist")
    judging.add_argument("log")
    judging.add_argument("--status", type=int, default=0, help="exit status of the simulation")
    judging.add_argument("--top", required=True)
    judging.add_argument("--chains", type=int, nargs="+", required=True)
    judging.add_argument("--lef", nargs="+", required=True)
    judging.set_defaults(run=judge)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Scan chains of a routed level, with its partitions, against the stitched order and a shift simulation."""

import argparse
import json
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF")
LOCKUP_LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
THRESHOLD = re.compile(r"_ASAP7_75t_S?L\b")
PHYSICAL_ONLY = re.compile(r"^ \S+ \S+ \(\);\n", flags=re.M)
STITCHED = re.compile(r"Scan chain scan_in\[(\d+)\] -> scan_out\[(\d+)\]: (\d+) flops, (\d+) lockup latches\n?")

# Margin of shift cycles beyond the longest possible chain, so that every chain shows a long
# stretch of its pattern at scan_out
MARGIN_CYCLES = 256


def scan_flops(module):
    return {name for name, instance in module.instances.items() if SCAN_FLOP.match(instance.master)}


# Chain elements that a net reaches through buffers and inverters
def reached(module, net, parity, partitions, visited=None):
    visited = visited if visited is not None else set()
    found = []
    for name, pin in module.loads.get(net, []):
        if name == "port":
            if pin.startswith("scan_out["):
                found.append(("port", pin, parity))
            continue
        instance = module.instances[name]
        if instance.master in partitions:
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if match:
                found.append(("partition", (name, int(match.group(1))), parity))
        elif SCAN_FLOP.match(instance.master) and pin == "SI":
            found.append(("flop", name, parity))
        elif LOCKUP_LATCH.match(instance.master) and pin == "D":
            found.append(("latch", name, parity))
        elif (BUFFER.match(instance.master) or INVERTER.match(instance.master)) and pin == "A":
            if name in visited:
                continue
            visited.add(name)
            flip = 1 if INVERTER.match(instance.master) else 0
            found += reached(module, instance.pins.get("Y", ""), parity ^ flip, partitions, visited)
    return found


def element_name(kind, name):
    if kind == "partition":
        return f"{name[0]} scan_in[{name[1]}]"
    return name


# One chain of a module, from scan_in[chain] to scan_out[chain]. A chain that enters a partition
# takes the partition's own chain, traced in the partition's module, as one segment.
def trace_chain(module, chain, partitions=None, partition_chains=None):
    partitions = partitions or {}
    partition_chains = partition_chains if partition_chains is not None else {}
    faults = []
    flops = []
    segments = []
    latches = 0
    parity = 0
    net = f"scan_in[{chain}]"
    last = net
    seen = set()
    while True:
        found = reached(module, net, parity, partitions)
        if not found:
            faults.append(f"chain {chain}: breaks after {last}, whose output reaches no scan input")
            break
        if len(found) > 1:
            names = ", ".join(element_name(kind, name) for kind, name, _ in found[:3])
            faults.append(f"chain {chain}: forks after {last}, to {names}")
            break
        kind, name, parity = found[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                faults.append(f"chain {chain}: ends at {name}")
            break
        if name in seen:
            faults.append(f"chain {chain}: loops back to {element_name(kind, name)}")
            break
        seen.add(name)
        instance = module.instances[name[0] if kind == "partition" else name]

        if kind == "partition":
            partition_chain = name[1]
            key = (instance.master, partition_chain)
            if key not in partition_chains:
                partition_chains[key] = trace_chain(partitions[instance.master], partition_chain)
            inner_flops, inner_latches, inner_parity, inner_faults, _ = partition_chains[key]
            label = f"{name[0]} ({instance.master} chain {partition_chain})"
            if inner_faults:
                faults += [f"chain {chain}: {label} " + fault.split(": ", 1)[1] for fault in inner_faults]
                break
            segments.append({"instance": name[0], "master": instance.master, "chain": partition_chain,
                             "flops": len(inner_flops), "latches": inner_latches})
            parity ^= inner_parity
            latches += inner_latches
            last = f"{name[0]} scan_out[{partition_chain}]"
            net = instance.pins.get(f"scan_out[{partition_chain}]", "")
            continue

        last = name
        if kind == "flop":
            flops.append(name)
            parity ^= 1
            net = instance.pins.get("QN", "")
        else:
            latches += 1
            net = instance.pins.get("Q", "")
    return flops, latches, parity, faults, segments


# Chains as the scan stitch stage of a level wrote them in its log, by chain
def read_stitch_log(path):
    chains = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.startswith("Scan chain"):
                continue
            match = STITCHED.fullmatch(line)
            if not match or match.group(1) != match.group(2):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            chain = int(match.group(1))
            if chain in chains:
                raise ValueError(f"{path}:{number}: chain {chain} is stitched twice")
            chains[chain] = (int(match.group(3)), int(match.group(4)))
    if not chains:
        raise ValueError(f"{path}: no stitched chain")
    return chains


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


def pairs(items, what):
    result = {}
    for item in items:
        name, separator, path = item.partition("=")
        if not separator or not name or not path:
            raise SystemExit(f"expected NAME=PATH for {what}, found '{item}'")
        result[name] = path
    return result


# Traced chains of a level against the stitch logs of the level and of its partitions
def trace_level(args):
    faults = []
    try:
        directions = netlist.read_lef_directions(args.lef)
        module = netlist.read_netlist(args.netlist, directions)[args.top]
        partitions = {}
        for path in args.partitions:
            modules = netlist.read_netlist(path, directions)
            if len(modules) != 1:
                raise netlist.NetlistError(f"{path}: expected one module, found {len(modules)}")
            partitions.update(modules)
    except (OSError, KeyError, netlist.NetlistError) as error:
        sys.exit(f"{args.top}: cannot read the netlists: {error}")

    logs = pairs(args.stitch_logs, "--stitch-logs")
    stitched = {}
    for level in [args.top] + sorted(partitions):
        if level not in logs:
            sys.exit(f"{args.top}: no stitch log given for {level}")
        try:
            stitched[level] = read_stitch_log(logs[level])
        except (OSError, ValueError) as error:
            sys.exit(f"{args.top}: {error}")

    chains = {}
    partition_chains = {}
    on_chains = set()
    for chain in args.chains:
        flops, latches, parity, chain_faults, segments = trace_chain(module, chain, partitions, partition_chains)
        faults += chain_faults
        if chain_faults:
            continue
        on_chains.update(flops)
        own_flops, own_latches = stitched[args.top].get(chain, (0, 0))
        if len(flops) != own_flops:
            faults.append(f"chain {chain}: {len(flops)} flops of {args.top} in its netlist, where the stitch stage "
                          f"wrote {own_flops}")
        expected = own_flops
        for segment in segments:
            label = f"{segment['instance']} ({segment['master']} chain {segment['chain']})"
            if segment["chain"] not in stitched[segment["master"]]:
                faults.append(f"chain {chain}: the stitch log of {segment['master']} has no chain {segment['chain']}")
                continue
            inner_flops, inner_latches = stitched[segment["master"]][segment["chain"]]
            if segment["flops"] != inner_flops or segment["latches"] != inner_latches:
                faults.append(f"chain {chain}: {label} has {segment['flops']} flops and {segment['latches']} "
                              f"lockup latches in its netlist, where the stitch stage wrote {inner_flops} and "
                              f"{inner_latches}")
            expected += inner_flops
        chains[chain] = {"flops": expected, "own_flops": len(flops), "latches": latches, "parity": parity,
                         "segments": segments}
        level_latches = latches - sum(segment["latches"] for segment in segments)
        if level_latches != own_latches:
            faults.append(f"chain {chain}: {level_latches} lockup latches of {args.top} in its netlist, where the "
                          f"stitch stage wrote {own_latches}")

    # Every partition chain on exactly one chain of the level
    if len(chains) == len(args.chains):
        taken = {}
        for chain, traced in chains.items():
            for segment in traced["segments"]:
                taken.setdefault((segment["instance"], segment["chain"]), []).append(chain)
        for name, instance in sorted(module.instances.items()):
            if instance.master not in partitions:
                continue
            for partition_chain in sorted(stitched[instance.master]):
                on = taken.get((name, partition_chain), [])
                if len(on) != 1:
                    faults.append(f"{name} ({instance.master} chain {partition_chain}) is on "
                                  f"{len(on)} chains of {args.top}")

    # Every scan flop of a fully traced module on a chain
    if len(chains) == len(args.chains):
        left_off = sorted(scan_flops(module) - on_chains)
        if left_off:
            faults.append(f"{len(left_off)} scan flops are on no chain, among them {left_off[0]}")
    for master, partition in sorted(partitions.items()):
        traced = [partition_chains.get((master, chain)) for chain in sorted(stitched[master])]
        if all(item and not item[3] for item in traced):
            left_off = sorted(scan_flops(partition) - {flop for item in traced for flop in item[0]})
            if left_off:
                faults.append(f"{len(left_off)} scan flops of {master} are on no chain, among them {left_off[0]}")

    own_longest = max(count for count, _ in stitched[args.top].values())
    inner_longest = max([count for master in partitions for count, _ in stitched[master].values()], default=0)
    cycles = own_longest + inner_longest + MARGIN_CYCLES
    return {"top": args.top, "chains": chains, "faults": faults, "cycles": cycles,
            "requested": args.chains}


def prepare(args):
    trace = trace_level(args)
    with open(args.trace, "w") as text:
        json.dump(trace, text, indent=1)

    # The kit ships simulation models for its RVT cells only. We give every cell its RVT twin in
    # the simulated copy, which has the same function. Fill and tap cells have no pins and are
    # left out.
    with open(args.out, "w") as output:
        for path in [args.netlist] + args.partitions:
            with open(path) as text:
                source = text.read()
            output.write(PHYSICAL_ONLY.sub("", THRESHOLD.sub("_ASAP7_75t_R", source)))
    print(trace["cycles"])


def judge(args):
    try:
        with open(args.trace) as text:
            trace = json.load(text)
    except (OSError, ValueError) as error:
        sys.exit(f"cannot read the traced chains: {error}")
    top = trace["top"]
    chains = {int(chain): traced for chain, traced in trace["chains"].items()}
    faults = list(trace["faults"])

    try:
        streams = read_shift_log(args.log, trace["requested"])
    except (OSError, ValueError) as error:
        faults.append(str(error))
        streams = None
    if args.status != 0:
        faults.append(f"the simulation exited with {args.status}, see {args.log}")

    rows = []
    for chain in trace["requested"] if streams else []:
        pattern = streams[("scan_in", chain)]
        response = streams[("scan_out", chain)]
        if len(pattern) != trace["cycles"]:
            faults.append(f"chain {chain}: {len(pattern)} shift cycles, where {trace['cycles']} were asked for")
            continue
        fit = fit_delay(pattern, response)
        if chain in chains:
            expected = chains[chain]["flops"]
            parity = chains[chain]["parity"]
            if fit is None:
                faults.append(f"chain {chain}: scan_out[{chain}] does not repeat scan_in[{chain}] "
                              f"after {expected} cycles or any other delay")
            elif fit != (expected, parity):
                faults.append(f"chain {chain}: scan_out[{chain}] repeats scan_in[{chain}] after {fit[0]} cycles"
                              f"{' inverted' if fit[1] else ''}, where the stitched chain has {expected} flops"
                              f"{' and inverts' if parity else ''}")
            else:
                through = " + ".join(f"{segment['instance']}.{segment['chain']}:{segment['flops']}"
                                     for segment in chains[chain]["segments"])
                rows.append((chain, expected, f"{chains[chain]['own_flops']}" + (f" + {through}" if through else ""),
                             chains[chain]["latches"], fit[0], "yes" if fit[1] else "no"))
        elif fit is None:
            faults.append(f"chain {chain}: scan_out[{chain}] does not repeat scan_in[{chain}] after any delay")

    for fault in faults:
        print(f"{top}: {fault}", file=sys.stderr)
    if faults:
        sys.exit(1)
    print(f"{top}: chain, stitched flops, by level, lockup latches, shift delay, inverted")
    for row in rows:
        print(f"{top}: " + ", ".join(str(value) for value in row))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(required=True)

    preparing = commands.add_parser("prepare", help="trace the chains, write the simulated copy and print the "
                                                    "shift length")
    preparing.add_argument("netlist")
    preparing.add_argument("--top", required=True)
    preparing.add_argument("--chains", type=int, nargs="+", required=True)
    preparing.add_argument("--partitions", nargs="*", default=[], help="netlists of the partitions")
    preparing.add_argument("--stitch-logs", nargs="+", required=True,
                           help="LEVEL=LOG for the level and each partition, the log of its scan stitch stage")
    preparing.add_argument("--lef", nargs="+", required=True)
    preparing.add_argument("--out", required=True, help="simulated copy of the netlists")
    preparing.add_argument("--trace", required=True, help="traced chains, for the judge")
    preparing.set_defaults(run=prepare)

    judging = commands.add_parser("judge", help="compare the traced chains with the shift log")
    judging.add_argument("trace")
    judging.add_argument("log")
    judging.add_argument("--status", type=int, default=0, help="exit status of the simulation")
    judging.set_defaults(run=judge)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()

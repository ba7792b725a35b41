#!/usr/bin/env python3
"""Exchange latency of every tile pair, counted in register stages on the placed netlists."""

import argparse
import re
import sys

import netlist

TILES = 4
SLICE_BITS = 32
LIMIT_EDGES = 6
MAX_STAGES = 8

REGISTER = re.compile(r"^(SDF|DFF|DLL|DHL|ICG)")
POINTWISE_OUTPUT = re.compile(r"^u_pointwise1\.result\[(\d+)\]")
LINE_BUFFER = re.compile(r"^u_line_buffers\.")
TILE_INSTANCE = re.compile(r"^u_tile(\d)$")
BLOCK = re.compile(r"^(fakeram.*|compute_tile|stream_unit)$")


def is_register(instance):
    return bool(REGISTER.match(instance.master))


def is_block(instance):
    return bool(BLOCK.match(instance.master))


def output_nets(module, instance):
    return [net for pin, net in instance.pins.items() if module.drivers.get(net) == (instance.name, pin)]


# Registers in the combinational fanin of a net
def fanin(module, net):
    registers = set()
    visited = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        name, pin = module.drivers.get(net, (None, None))
        if name is None or name == "port":
            continue
        instance = module.instances[name]
        if is_register(instance):
            registers.add(name)
        elif not is_block(instance):
            pending += [other for other_pin, other in instance.pins.items()
                        if module.drivers.get(other) != (name, other_pin)]
    return registers


# Registers and end pins in the combinational fanout of a net
def fanout(module, net, is_end):
    registers = set()
    ends = set()
    visited = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for name, pin in module.loads.get(net, []):
            if name == "port":
                continue
            instance = module.instances[name]
            if is_end(instance, pin):
                ends.add((name, pin))
            elif is_register(instance):
                if pin == "D":
                    registers.add(name)
            elif not is_block(instance):
                pending += output_nets(module, instance)
    return registers, ends


# Stages from the pointwise output register to exchange_out_data, by bit
def tile_out_stages(tile, faults):
    stages = {}
    for bit in range(TILES * SLICE_BITS):
        level = fanin(tile, f"exchange_out_data[{bit}]")
        for depth in range(1, MAX_STAGES + 1):
            sources = [name for name in level if POINTWISE_OUTPUT.match(name)]
            if sources:
                if not any(int(POINTWISE_OUTPUT.match(name).group(1)) == bit for name in sources):
                    faults.append(f"tile: exchange_out_data[{bit}] does not come from u_pointwise1.result[{bit}]")
                stages[bit] = depth - 1
                break
            level = set().union(*[fanin(tile, tile.instances[name].pins.get("D", "")) for name in level])
        else:
            faults.append(f"tile: no pointwise output register within {MAX_STAGES} stages of exchange_out_data[{bit}]")
    return stages


# Stages from exchange_in_data to the line-buffer macros' wd_in, by bit
def tile_in_stages(tile, faults):
    buffers = [name for name, instance in tile.instances.items()
               if instance.master.startswith("fakeram") and LINE_BUFFER.match(name)]
    stages = {}
    for bit in range(TILES * SLICE_BITS):
        target = f"wd_in[{bit}]"

        def is_end(instance, pin):
            return instance.master.startswith("fakeram") and LINE_BUFFER.match(instance.name) and pin == target

        reached = {}
        registers, ends = fanout(tile, f"exchange_in_data[{bit}]", is_end)
        seen = set(registers)
        for depth in range(0, MAX_STAGES + 1):
            for name, _ in ends:
                reached.setdefault(name, depth)
            if not registers or len(reached) == len(buffers):
                break
            next_registers = set()
            for name in registers:
                for net in output_nets(tile, tile.instances[name]):
                    found, more = fanout(tile, net, is_end)
                    next_registers |= found - seen
                    ends |= more
            seen |= next_registers
            registers = next_registers
        depths = set(reached.values())
        if len(reached) != len(buffers):
            faults.append(f"tile: exchange_in_data[{bit}] reaches {target} of {len(reached)} "
                          f"of the {len(buffers)} line buffers")
        elif len(depths) > 1:
            faults.append(f"tile: exchange_in_data[{bit}] reaches the line buffers after "
                          f"{min(depths)} to {max(depths)} registers")
        else:
            stages[bit] = depths.pop()
    return stages


# Stages through the top's hub, by source tile and bit, with the tile and bit reached
def hub_stages(top, faults):
    tiles = {int(TILE_INSTANCE.match(name).group(1)): instance
             for name, instance in top.instances.items() if TILE_INSTANCE.match(name)}
    if sorted(tiles) != list(range(TILES)):
        faults.append(f"top: tile instances {sorted(tiles)}, expected 0 to {TILES - 1}")
        return {}

    def is_end(instance, pin):
        return TILE_INSTANCE.match(instance.name) and pin.startswith("exchange_in_data[")

    stages = {}
    for source, instance in tiles.items():
        for bit in range(TILES * SLICE_BITS):
            net = instance.pins.get(f"exchange_out_data[{bit}]")
            if net is None:
                faults.append(f"top: u_tile{source}.exchange_out_data[{bit}] is not connected")
                continue
            registers, ends = fanout(top, net, is_end)
            depth = 0
            while not ends and registers and depth < MAX_STAGES:
                depth += 1
                next_registers = set()
                for name in registers:
                    for out in output_nets(top, top.instances[name]):
                        found, more = fanout(top, out, is_end)
                        next_registers |= found
                        ends |= more
                registers = next_registers
            if len(ends) != 1:
                faults.append(f"top: u_tile{source}.exchange_out_data[{bit}] reaches {len(ends)} tile inputs")
                continue
            name, pin = ends.pop()
            stages[(source, bit)] = (int(TILE_INSTANCE.match(name).group(1)), int(pin[17:-1]), depth)
    return stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tile", help="placed compute_tile netlist")
    parser.add_argument("top", help="placed shuffle_engine netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    faults = []
    try:
        directions = netlist.read_lef_directions(args.lef)
        tile = netlist.read_netlist(args.tile, directions)["compute_tile"]
        top = netlist.read_netlist(args.top, directions)["shuffle_engine"]
    except (OSError, KeyError, netlist.NetlistError) as error:
        sys.exit(f"exchange: cannot read the netlists: {error}")

    out_stages = tile_out_stages(tile, faults)
    in_stages = tile_in_stages(tile, faults)
    hub = hub_stages(top, faults)

    # Pairs from tile g to tile k, byte t of slice k landing at byte 4t + g
    rows = []
    for source in range(TILES):
        for target in range(TILES):
            counts = set()
            parts = set()
            for t in range(4):
                for i in range(8):
                    bit = SLICE_BITS * target + 8 * t + i
                    expected = (target, 8 * (4 * t + source) + i)
                    if (source, bit) not in hub:
                        continue
                    reached_tile, reached_bit, hub_depth = hub[(source, bit)]
                    if (reached_tile, reached_bit) != expected:
                        faults.append(f"top: u_tile{source}.exchange_out_data[{bit}] reaches "
                                      f"u_tile{reached_tile}.exchange_in_data[{reached_bit}], expected "
                                      f"u_tile{expected[0]}.exchange_in_data[{expected[1]}]")
                        continue
                    if bit not in out_stages or reached_bit not in in_stages:
                        continue
                    part = (out_stages[bit], hub_depth, in_stages[reached_bit])
                    parts.add(part)
                    counts.add(sum(part) + 1)
            if not counts:
                faults.append(f"pair {source} to {target}: no bit could be followed")
                continue
            if len(counts) > 1:
                faults.append(f"pair {source} to {target}: bits take {min(counts)} to {max(counts)} edges")
            rows.append((source, target, max(counts), max(parts)))

    edges = {count for *_, count, _ in rows}
    if len(edges) > 1:
        for source, target, count, _ in rows:
            if count != min(edges):
                faults.append(f"pair {source} to {target}: {count} edges, where other pairs take {min(edges)}")
    for source, target, count, _ in rows:
        if count > LIMIT_EDGES:
            faults.append(f"pair {source} to {target}: {count} edges, over the limit of {LIMIT_EDGES}")

    print("source, target, edges, tile out registers, hub registers, tile in registers")
    for source, target, count, (out_part, hub_part, in_part) in rows:
        print(f"{source}, {target}, {count}, {out_part}, {hub_part}, {in_part}")
    for fault in faults:
        print(f"exchange: {fault}", file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Start the two designs of a miter in one shared, otherwise free, state, and reset them there.

Reads the miter as RTLIL and pairs each register of the gold design with the gate register that
drives the same-named signal. Each register then keeps its state in a new wire that starts at zero,
and a multiplexer shows a free start value, the same for both registers of a pair, in its place in
the first cycle. The named active-low reset input is assumed low over the first RESET_CYCLES
cycles. A register without a partner stops the script, since the proof would then start the two
designs in different states.
"""

import re
import sys

# The interface specification's shortest reset
RESET_CYCLES = 16

FLIP_FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
              "$dffsre"}


def design_of(signal):
    for design in ("gold", "gate"):
        if signal.startswith(f"\\{design}.") or signal.startswith(f"$flatten\\{design}."):
            return design
    return None


def register_outputs(lines):
    outputs = []
    cell_type = None
    for line in lines:
        words = line.split()
        if words[:1] == ["cell"]:
            cell_type = words[1]
        elif words[:1] == ["end"]:
            cell_type = None
        elif cell_type in FLIP_FLOPS and words[:2] == ["connect", "\\Q"]:
            outputs.append(line.strip()[len("connect \\Q "):])
    return outputs


def width_of(signal, widths):
    match = re.fullmatch(r"(\S+)(?: \[(\d+)(?::(\d+))?\])?", signal)
    if not match or match.group(1) not in widths:
        return None
    name, high, low = match.groups()
    if high is None:
        return widths[name]
    return int(high) - int(low) + 1 if low is not None else 1


def fail(message):
    # Yosys logs only the standard output of the commands that it runs.
    print(f"shared_start: {message}")
    sys.exit(1)


def main():
    source, target, clock, reset = sys.argv[1:5]
    lines = open(source).read().splitlines()
    widths = {}
    for line in lines:
        match = re.match(r"\s*wire (?:width (\d+) )?(?:(?:input|output|inout) \d+ )?(\S+)$", line)
        if match:
            widths[match.group(2)] = int(match.group(1) or 1)

    # Register pairs
    outputs = register_outputs(lines)
    gate = set(signal for signal in outputs if design_of(signal) == "gate")
    pairs = []
    for signal in outputs:
        if design_of(signal) == "gate":
            continue
        partner = signal.replace("gold.", "gate.", 1)
        width = width_of(signal, widths)
        if design_of(signal) != "gold" or partner not in gate or width is None:
            fail(f"no gate register for {signal}")
        pairs.append((signal, partner, width))
    if len(pairs) != len(gate):
        fail(f"{len(gate)} gate registers against {len(pairs)} gold ones")
    if not pairs:
        fail("the miter has no registers")
    reset_wire = "\\in_" + reset
    for name in (clock, reset):
        if "\\in_" + name not in widths:
            fail(f"the miter has no input {name}")

    # First cycle, and the reset over the first RESET_CYCLES cycles from a shift register that
    # starts at all ones
    ones = "1" * RESET_CYCLES
    added = ["  wire $shared_start$first", "  cell $initstate $shared_start$initstate",
             "    connect \\Y $shared_start$first", "  end",
             f"  attribute \\init {RESET_CYCLES}'{ones}", f"  wire width {RESET_CYCLES} $shared_start$reset_left",
             f"  cell $dff $shared_start$reset_shift", "    parameter \\CLK_POLARITY 1",
             f"    parameter \\WIDTH {RESET_CYCLES}", "    connect \\CLK \\in_" + clock,
             f"    connect \\D {{ $shared_start$reset_left [{RESET_CYCLES - 2}:0] 1'0 }}",
             "    connect \\Q $shared_start$reset_left", "  end",
             "  wire $shared_start$in_reset", "  cell $not $shared_start$reset_low",
             "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1", "    parameter \\Y_WIDTH 1",
             f"    connect \\A {reset_wire}", "    connect \\Y $shared_start$in_reset", "  end",
             "  cell $assume $shared_start$assume_reset",
             "    connect \\A $shared_start$in_reset",
             f"    connect \\EN $shared_start$reset_left [{RESET_CYCLES - 1}]", "  end"]

    # Stored state and shared start value
    stored = {}
    for index, (gold, gate_signal, width) in enumerate(pairs):
        added += [f"  wire width {width} $shared_start$value{index}",
                  f"  cell $anyseq $shared_start$start{index}", f"    parameter \\WIDTH {width}",
                  f"    connect \\Y $shared_start$value{index}", "  end"]
        for side, signal in (("gold", gold), ("gate", gate_signal)):
            wire = f"$shared_start${side}{index}"
            stored[signal] = wire
            added += [f"  attribute \\init {width}'{'0' * width}", f"  wire width {width} {wire}",
                      f"  cell $mux $shared_start${side}_start{index}", f"    parameter \\WIDTH {width}",
                      f"    connect \\A {wire}", f"    connect \\B $shared_start$value{index}",
                      "    connect \\S $shared_start$first", f"    connect \\Y {signal}", "  end"]

    cell_type = None
    for position, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["cell"]:
            cell_type = words[1]
        elif words[:1] == ["end"]:
            cell_type = None
        elif cell_type in FLIP_FLOPS and words[:2] == ["connect", "\\Q"]:
            signal = line.strip()[len("connect \\Q "):]
            lines[position] = "    connect \\Q " + stored[signal]

    # New wires go at the start of the miter module, since a cell may name only a declared wire,
    # and new cells at its end.
    declared = [line for line in added if line.startswith("  wire") or line.startswith("  attribute")]
    cells = [line for line in added if not line.startswith("  wire") and not line.startswith("  attribute")]
    if not any(line.startswith("module \\miter") for line in lines):
        fail("no miter module")
    start = next(position for position, line in enumerate(lines) if line.startswith("module \\miter"))
    end = next(position for position in range(start, len(lines)) if lines[position] == "end")
    lines[end:end] = cells
    lines[start + 1:start + 1] = declared
    open(target, "w").write("\n".join(lines) + "\n")
    print(f"shared_start: {len(pairs)} register pairs start equal, with {reset} low for {RESET_CYCLES} cycles")


if __name__ == "__main__":
    main()

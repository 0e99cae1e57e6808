import csv
import re
import sys

DELAY = re.compile(
    r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\]((?: -\S+)*?)"
    r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{([^}]+)\}\]$")
BIT = re.compile(r"^(\S+)\[(\d+)\]$")
USAGE = "usage: handoff_budgets.py OUT.csv MODE=FILE.sdc ..."


def read_delays(path):
    # {(direction, port, clock, reference): {"min": ps, "max": ps}}
    delays = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = DELAY.match(line)
            if not match:
                sys.exit(f"handoff_budgets: unparsed line in {path}: {line}")
            direction, value, clock, flags, reference, ports = match.groups()
            flags = flags.split()
            sides = [side for side in ("min", "max") if f"-{side}" in flags] or ["min", "max"]
            for port in ports.split():
                entry = delays.setdefault((direction, port, clock, reference or ""), {})
                for side in sides:
                    # A rise and a fall line of one side carry the same figure in these SDCs.
                    if side in entry and entry[side] != float(value):
                        sys.exit(f"handoff_budgets: {port} has two {side} delays in {path}")
                    entry[side] = float(value)
    if not delays:
        sys.exit(f"handoff_budgets: no port delay in {path}")
    return delays


def bus_rows(mode, delays):
    # The bits of a bus share a row where they share every figure.
    groups = {}
    for (direction, port, clock, reference), sides in delays.items():
        match = BIT.match(port)
        name, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        key = (name, direction, clock, sides.get("min"), sides.get("max"), reference)
        groups.setdefault(key, []).append(bit)
    rows = []
    for (name, direction, clock, low, high, reference), bits in groups.items():
        if None in bits:
            span = ""
        else:
            bits.sort()
            span = f"{bits[-1]}:{bits[0]}" if len(bits) > 1 else str(bits[0])
            if len(bits) > 1 and bits != list(range(bits[0], bits[-1] + 1)):
                span = " ".join(str(bit) for bit in bits)
        rows.append([name, span, direction, mode, clock,
                     "" if low is None else f"{low:.1f}", "" if high is None else f"{high:.1f}", reference])
    return sorted(rows, key=lambda row: (row[2], row[0], row[1]))


def main():
    if len(sys.argv) < 3:
        sys.exit(USAGE)
    rows = []
    for argument in sys.argv[2:]:
        mode, path = argument.split("=", 1)
        rows += bus_rows(mode, read_delays(path))
    with open(sys.argv[1], "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "bits", "direction", "mode", "clock", "min_delay_ps", "max_delay_ps",
                         "reference_pin"])
        writer.writerows(rows)


main()

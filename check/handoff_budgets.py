import argparse
import csv
import fnmatch
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--config", required=True, help="sign-off configuration with the port budgets")
parser.add_argument("--clocks", default="clk_core")
arguments = parser.parse_args()
design = arguments.design
modes = ["func", "mbist", "shift"]
failures = []
COLUMNS = ["port", "bits", "direction", "mode", "clock", "min_delay_ps", "max_delay_ps", "reference_pin"]


def fail(reason):
    failures.append(reason)


def finish(summary):
    for reason in failures:
        print(f"handoff-check: FAIL budgets {design}: {reason}")
    if failures:
        sys.exit(1)
    print(f"handoff-check: PASS budgets {design}: {summary}")
    sys.exit(0)


for path in (arguments.table, arguments.netlist, arguments.config):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
if failures:
    finish("")

# PORTS OF THE NETLIST
with open(arguments.netlist) as handle:
    text = handle.read()
module = re.search(rf"^module\s+{re.escape(design)}\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
if not module:
    fail(f"no module {design} in {arguments.netlist}")
    finish("")
ports = {}
for direction, high, low, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                               module.group(1), re.MULTILINE):
    for name in names.replace(",", " ").split():
        bits = range(int(low), int(high) + 1) if high else [None]
        for bit in bits:
            ports[name if bit is None else f"{name}[{bit}]"] = direction
clocks = arguments.clocks.split(",")
signals = {name: direction for name, direction in ports.items() if name not in clocks}
if not signals:
    fail(f"no signal port of {design} in {arguments.netlist}")
    finish("")

# TABLE
# Each port has one row in each mode, with a minimum and a maximum delay in ps.
table = {}
with open(arguments.table, newline="") as handle:
    reader = csv.reader(handle)
    header = next(reader, None)
    if header != COLUMNS:
        fail(f"{arguments.table} has columns {header}, not {COLUMNS}")
        finish("")
    for number, row in enumerate(reader, 2):
        if len(row) != len(COLUMNS):
            fail(f"unparsed line {number} of {arguments.table}: {row}")
            continue
        port, bits, direction, mode, clock, low, high, reference = row
        try:
            figures = (float(low), float(high))
        except ValueError:
            fail(f"line {number} of {arguments.table} has no minimum and maximum delay: {row}")
            continue
        names = [port] if not bits else \
            [f"{port}[{bit}]" for part in bits.split() for bit in
             (range(int(part.split(":")[1]), int(part.split(":")[0]) + 1) if ":" in part else [int(part)])]
        for name in names:
            if (name, mode) in table:
                fail(f"{name} has two rows in {mode}")
            table[(name, mode)] = (direction, clock, figures)

# SIGN-OFF BUDGETS
# The configuration gives each port group's delays in ns, in every mode unless it names its modes.
with open(arguments.config, "rb") as handle:
    entries = tomllib.load(handle).get("timing", {}).get("port", [])
budgeted = 0
for name, direction in sorted(signals.items()):
    for mode in modes:
        key = "input_ns" if direction == "input" else "output_ns"
        found = [entry[key] for entry in entries
                 if key in entry and fnmatch.fnmatchcase(name, entry["name"]) and mode in entry.get("modes", modes)]
        if (name, mode) not in table:
            fail(f"{name} has no row in {mode}")
            continue
        row_direction, clock, figures = table[(name, mode)]
        if row_direction != direction:
            fail(f"{name} is {row_direction} in the table, {direction} in the netlist")
        if len(found) != 1:
            fail(f"{name} matches {len(found)} {key} budgets of {arguments.config} in {mode}")
            continue
        budget = tuple(round(value * 1000.0, 1) for value in found[0])
        if figures != budget:
            fail(f"{name} in {mode}: {figures[0]:.1f} to {figures[1]:.1f} ps in the table, {budget[0]:.1f} to"
                 f" {budget[1]:.1f} ps in {arguments.config}")
        budgeted += 1
extra = sorted({name for name, mode in table if name not in signals})
if extra:
    fail(f"{len(extra)} rows name no signal port of {arguments.netlist}, first {extra[0]}")

finish(f"{len(signals)} signal ports in {len(modes)} modes, {budgeted} rows equal to the budgets of"
       f" {arguments.config}")

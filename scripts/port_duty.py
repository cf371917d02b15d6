#!/usr/bin/env python3
# ============================================================================
# port_duty.py  Macro port duty over the workload's full load
# ============================================================================

import os
import re
import sys

# Enables and clocks of each macro; a clock pin with its own gate must see
# an edge in exactly the cycles of its enable
MACRO_PINS = {
    "fakeregfile_128x64": {"enables": ["ren_in", "wen_in"], "clocks": {"rclk": "ren_in", "wclk": "wen_in"}},
    "fakeram_256x128": {"enables": ["ce_in", "we_in"], "clocks": {"clk": "ce_in"}},
}

# Memory of each wrapper kind, and the accesses counted for it
MEMORIES = [
    ("posterior", "u_posterior_"),
    ("message", "u_message_"),
    ("weight", "u_weight_"),
]


def stop(text):
    print(f"FAIL port-duty {text}")
    sys.exit(1)


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None or value == "":
        stop(f"no {name} given")
    return value


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

netlist_path = setting("DUTY_NETLIST")
vcd_path = setting("DUTY_VCD")
log_path = setting("DUTY_LOG")
report_path = setting("DUTY_REPORT")
table_path = setting("DUTY_CSV")
scope = setting("DUTY_SCOPE").replace("/", ".")
clock_name = setting("DUTY_CLOCK", "clk")
period_ns = float(setting("DUTY_PERIOD_NS", "1"))
own_gates = setting("DUTY_OWN_GATES", "0") == "1"
estimates = {}
for item in os.environ.get("DUTY_ESTIMATES", "").split():
    match = re.fullmatch(r"(\w+)=([0-9.]+)", item)
    if not match:
        stop(f"unparsed estimate {item}")
    estimates[match.group(1)] = float(match.group(2))

for path in (netlist_path, vcd_path, log_path):
    if not os.path.isfile(path):
        stop(f"no file {path}")

# ----------------------------------------------------------------------------
# Interval and windows from the bench log
# ----------------------------------------------------------------------------

figures = {}
windows = []
passed = False
with open(log_path) as log:
    for line in log:
        line = line.rstrip("\n")
        match = re.match(r"^FIGURE (\S+) (-?[0-9.]+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
            continue
        match = re.match(r"^cycle (\d+): window (\d+) correction \w+ after (\d+) cycles$", line)
        if match:
            end = int(match.group(1))
            windows.append((int(match.group(2)), end - int(match.group(3)), end))
            continue
        if line == "BENCH PASS":
            passed = True
        elif re.search(r"BENCH FAIL|%Error|%Fatal", line):
            passed = False
            break
if not passed:
    stop(f"the workload did not pass in {log_path}")
for name in ("full_load_start_ns", "full_load_end_ns", "window_cycles"):
    if name not in figures:
        stop(f"no FIGURE {name} in {log_path}")
start_ns = figures["full_load_start_ns"]
end_ns = figures["full_load_end_ns"]
interval = os.environ.get("DUTY_INTERVAL_NS", "")
if interval:
    start_ns, end_ns = (float(value) for value in interval.split())
if end_ns <= start_ns:
    stop(f"no interval from {start_ns} to {end_ns} ns")

# A window counts where it runs from its last syndrome beat to its correction
# beat inside the interval; one across either end makes the figures a window
# meaningless
inside = []
for number, first, last in windows:
    first_ns = first * period_ns
    last_ns = last * period_ns
    if first_ns >= start_ns and last_ns <= end_ns:
        inside.append(number)
    elif first_ns < end_ns and last_ns > start_ns:
        stop(f"window {number} runs from {first_ns} to {last_ns} ns, across the interval's end")
if not inside:
    stop(f"no window decoded between {start_ns} and {end_ns} ns")
window_count = len(inside)

# ----------------------------------------------------------------------------
# Macro pins and their nets in the netlist
# ----------------------------------------------------------------------------

with open(netlist_path) as netlist:
    text = netlist.read()

# Each net is a name (escaped or plain), one bit of a bus, or a constant
pins = []
macro_pattern = re.compile(r"^\s*(" + "|".join(MACRO_PINS) + r")\s+(\\\S+|\w+)\s*\(", re.M)
for match in macro_pattern.finditer(text):
    master = match.group(1)
    instance = match.group(2).lstrip("\\")
    body_end = text.find(");", match.end())
    if body_end < 0:
        stop(f"unparsed instance {instance}")
    body = text[match.end():body_end + 1]
    wanted = MACRO_PINS[master]["enables"] + list(MACRO_PINS[master]["clocks"])
    for pin in wanted:
        connection = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
        if not connection:
            stop(f"no net on {instance}/{pin}")
        pins.append((instance, master, pin, connection.group(1).strip()))
if not pins:
    stop(f"no macro in {netlist_path}")
instances = sorted({pin[0] for pin in pins})


def net_key(expression):
    if re.fullmatch(r"1'b[01]", expression):
        return ("constant", int(expression[-1]))
    if expression.startswith("\\"):
        return (expression[1:], None)
    match = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", expression)
    if match:
        return (match.group(1), int(match.group(2)))
    if re.fullmatch(r"[A-Za-z_]\w*", expression):
        return (expression, None)
    stop(f"unparsed net {expression}")


# ----------------------------------------------------------------------------
# Signal codes of the dump
# ----------------------------------------------------------------------------

# Scalars by name; vectors by name with their range, so that one bit of a
# bus is found by its offset in the value
scalars = {}
vectors = {}
timescale_ps = None
with open(vcd_path) as vcd:
    path = []
    header = ""
    for line in vcd:
        if "$enddefinitions" in line:
            break
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$timescale" or header:
            header += " " + line.strip()
            if "$end" in header:
                match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
                if not match:
                    stop(f"unparsed time scale in {vcd_path}")
                scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
                timescale_ps = int(match.group(1)) * scale
                header = ""
        elif words[0] == "$var" and ".".join(path) == scope:
            code = words[3]
            name = words[4]
            if len(words) == 6:
                scalars[name] = code
            elif len(words) == 7:
                match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", words[5])
                if not match:
                    stop(f"unparsed range in: {line.strip()}")
                high = int(match.group(1))
                low = int(match.group(2)) if match.group(2) is not None else high
                vectors[name] = (code, high, low)
            else:
                stop(f"unparsed variable: {line.strip()}")
    else:
        stop(f"no end of definitions in {vcd_path}")
if timescale_ps is None:
    stop(f"no time scale in {vcd_path}")
if not scalars and not vectors:
    stop(f"no variable in scope {scope} of {vcd_path}")

# Watched bit of each pin: a code and, for a bus, the offset from the right
# of the value
watch = {}


def watched(key):
    if key[0] == "constant":
        return key
    name, bit = key
    if bit is None and name in scalars:
        return (scalars[name], None)
    if bit is not None and name in vectors:
        code, high, low = vectors[name]
        offset = bit - low if high >= low else low - bit
        return (code, offset)
    if bit is not None and f"{name}[{bit}]" in scalars:
        return (scalars[f"{name}[{bit}]"], None)
    stop(f"the dump has no net {name}{'' if bit is None else f'[{bit}]'}")


clock_signal = watched((clock_name, None))
pin_signal = {}
for instance, master, pin, expression in pins:
    pin_signal[(instance, pin)] = watched(net_key(expression))
signals = {clock_signal} | {signal for signal in pin_signal.values() if signal[0] != "constant"}
codes = {}
for code, offset in signals:
    codes.setdefault(code, []).append(offset)

# ----------------------------------------------------------------------------
# Values at each clock edge
# ----------------------------------------------------------------------------

begin_step = start_ns * 1e3 / timescale_ps
end_step = end_ns * 1e3 / timescale_ps
current = {signal: None for signal in signals}
for signal in pin_signal.values():
    if signal[0] == "constant":
        current[signal] = str(signal[1])


def value_of(code, offset, value):
    if offset is None:
        return value[-1] if value else None
    if offset >= len(value):
        # A vector's value leaves out its leading zeros
        return "0" if value[0] in "01" else value[0]
    return value[len(value) - 1 - offset]


# Read and write of each macro in a cycle: a regfile port by its enable, a
# single-port RAM by its chip enable with the write enable low or high
def accesses(instance, values):
    if (instance, "ren_in") in pin_signal:
        return (values[pin_signal[(instance, "ren_in")]] == "1", values[pin_signal[(instance, "wen_in")]] == "1")
    chip = values[pin_signal[(instance, "ce_in")]] == "1"
    write = values[pin_signal[(instance, "we_in")]] == "1"
    return (chip and not write, chip and write)


members = {}
for memory, prefix in MEMORIES:
    members[memory] = [instance for instance in instances if instance.startswith(prefix)]
    if not members[memory]:
        stop(f"no {memory} macro")

cycles = 0
enabled = {key: 0 for key in pin_signal}
edges = {key: 0 for key in pin_signal}
words = {(memory, kind): 0 for memory in members for kind in ("read", "write")}
macro_uses = {(memory, kind): 0 for memory in members for kind in ("read", "write")}
unknown = []
first_time = None
last_time = None


def close_step(time, before):
    # A step of the dump: the values before it are those at a rising edge
    global cycles
    if time is None or time < begin_step or time >= end_step:
        return
    if before[clock_signal] == "0" and current[clock_signal] == "1":
        cycles += 1
        for key, signal in pin_signal.items():
            value = before[signal]
            if value not in ("0", "1"):
                unknown.append(f"{key[0]}/{key[1]} is {value} at {time * timescale_ps / 1e3} ns")
            elif value == "1":
                enabled[key] += 1
        for memory, names in members.items():
            uses = [accesses(instance, before) for instance in names]
            for index, kind in enumerate(("read", "write")):
                count = sum(use[index] for use in uses)
                macro_uses[(memory, kind)] += count
                words[(memory, kind)] += count > 0
    for key, signal in pin_signal.items():
        if key[1] in ("rclk", "wclk", "clk") and before[signal] == "0" and current[signal] == "1":
            edges[key] += 1


with open(vcd_path) as vcd:
    for line in vcd:
        if "$enddefinitions" in line:
            break
    time = None
    before = dict(current)
    for line in vcd:
        head = line[:1]
        if head in ("", "\n", "$", "r", "R"):
            continue
        if head == "#":
            close_step(time, before)
            time = int(line[1:])
            if first_time is None:
                first_time = time
            last_time = time
            before = dict(current)
            continue
        if head in ("0", "1", "x", "z", "X", "Z"):
            code = line[1:].strip()
            value = head.lower()
        elif head in ("b", "B"):
            value, code = line[1:].split()
            value = value.lower()
        else:
            stop(f"unparsed dump line: {line.strip()}")
        offsets = codes.get(code)
        if offsets is None:
            continue
        for offset in offsets:
            current[(code, offset)] = value_of(code, offset, value)
    close_step(time, before)

if first_time is None:
    stop(f"no value change in {vcd_path}")
if first_time > begin_step or last_time < end_step:
    stop(f"the dump runs from {first_time * timescale_ps / 1e3} to {last_time * timescale_ps / 1e3} ns, "
         f"not over {start_ns} to {end_ns} ns")
if unknown:
    stop(f"{len(unknown)} unknown enables at clock edges, first: {unknown[0]}")
expected_cycles = round((end_ns - start_ns) / period_ns)
if cycles != expected_cycles:
    stop(f"{cycles} rising edges of {clock_name} in {end_ns - start_ns} ns, {expected_cycles} expected")

# A clock pin with its own gate sees an edge in each cycle of its enable
mismatches = []
for (instance, pin), count in sorted(edges.items()):
    master = next(entry[1] for entry in pins if entry[0] == instance)
    if pin in MACRO_PINS[master]["clocks"]:
        enable = MACRO_PINS[master]["clocks"][pin]
        if own_gates and count != enabled[(instance, enable)]:
            mismatches.append(f"{instance}/{pin} {count} edges, {enable} in {enabled[(instance, enable)]} cycles")

# ----------------------------------------------------------------------------
# Report and table
# ----------------------------------------------------------------------------

with open(report_path, "w") as out:
    out.write(f"netlist      {netlist_path}\n")
    out.write(f"dump         {vcd_path}, scope {scope}\n")
    out.write(f"interval     {start_ns} to {end_ns} ns, {cycles} rising edges of {clock_name}\n")
    out.write(f"windows      {window_count} (windows {', '.join(str(number) for number in inside)}), "
              f"each decoded from its last syndrome beat to its correction beat inside the interval\n")
    out.write(f"latency      {int(figures['window_cycles'])} cycles, largest of the run\n")
    out.write("\n")
    out.write("An enable counts in a cycle where it is 1 just before the rising edge of\n")
    out.write(f"{clock_name}. A clock pin counts its own rising edges.\n")
    out.write("\n")
    out.write(f"{'Instance':<24} {'Pin':<7} {'Net':<28} {'Cycles':>7} {'Share':>7} {'Window':>8}\n")
    for instance, master, pin, expression in pins:
        key = (instance, pin)
        if pin in MACRO_PINS[master]["clocks"]:
            count = edges[key]
        else:
            count = enabled[key]
        out.write(f"{instance:<24} {pin:<7} {expression:<28} {count:>7} {100.0 * count / cycles:>6.1f}% "
                  f"{count / window_count:>8.1f}\n")
    out.write("\n")
    out.write("Accesses by memory. A word access is a cycle in which any macro of the\n")
    out.write("memory is used, a macro access each macro so used. The weight RAMs read\n")
    out.write("with we_in 0 and write with we_in 1.\n")
    out.write("\n")
    out.write(f"{'Access':<18} {'Words':>7} {'Window':>8} {'Macros':>7} {'Window':>8} {'Estimate':>9}\n")
    for (memory, kind), count in words.items():
        name = f"{memory}_{kind}"
        estimate = f"{estimates[name]:.0f}" if name in estimates else "-"
        uses = macro_uses[(memory, kind)]
        out.write(f"{memory + ' ' + kind:<18} {count:>7} {count / window_count:>8.1f} {uses:>7} "
                  f"{uses / window_count:>8.1f} {estimate:>9}\n")
    out.write("\n")
    if own_gates:
        out.write("Each macro clock pin has its own gate, so its edges must equal its enabled cycles.\n")
    else:
        out.write("The macro clock pins share a gate, so their edges are reported and not held to the enables.\n")

with open(table_path, "w") as out:
    out.write("instance,pin,net,cycles,share_pct,per_window\n")
    for instance, master, pin, expression in pins:
        key = (instance, pin)
        count = edges[key] if pin in MACRO_PINS[master]["clocks"] else enabled[key]
        out.write(f"{instance},{pin},{expression},{count},{100.0 * count / cycles:.2f},{count / window_count:.1f}\n")

if mismatches:
    for mismatch in mismatches:
        print(f"FAIL port-duty {mismatch}")
    sys.exit(1)
summary = ", ".join(f"{memory} {kind} {count / window_count:.0f}" for (memory, kind), count in words.items())
print(f"PASS port-duty {window_count} windows in {cycles} cycles, a window: {summary}")

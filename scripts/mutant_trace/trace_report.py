"""Port inputs, differing outputs and parting signals of a miter trace (gold against gate)"""

import sys

OUTPUTS = ["dmd_valid", "dmd_carrier", "dmd_i", "dmd_q", "corr_valid", "corr_carrier",
           "corr_word", "cfg_out_frame", "cfg_out_data"]
SHOWN_INPUTS = ["rst_core_n", "rst_dfe_n", "rst_cfg_n", "cfg_in_frame", "cfg_in_data",
                "dfe_valid", "ho_strobe", "corr_ready"]
RESETS = SHOWN_INPUTS[:3]
IDLE = " ".join(f"{port}={int(port in RESETS):#x}" for port in SHOWN_INPUTS)


def read_vcd(path):
    names = {}
    scope = []
    changes = {}
    time = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[1:] + [words[4].lstrip("\\")])
                names.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                changes.setdefault(words[0][1:], []).append((time, words[0][0]))
            elif words[0][0] == "b":
                changes.setdefault(words[1], []).append((time, words[0][1:]))
    return names, changes


def value_at(history, time):
    value = None
    for when, bits in history:
        if when > time:
            break
        value = bits
    return value


def number(bits):
    if bits is None or any(bit in "xz" for bit in bits):
        return bits
    return int(bits, 2)


def main():
    names, changes = read_vcd(sys.argv[1])
    signal = {}
    for code, aliases in names.items():
        for name in aliases:
            signal[name] = changes.get(code, [])
    times = sorted({when for history in signal.values() for when, _ in history})

    clock = signal.get("gold.clock") or signal.get("clock")
    trigger = signal["trigger"]
    fired = [when for when, bits in trigger if bits == "1"]
    edges = [when for when in times if value_at(clock, when) == "1"
             and times.index(when) > 0 and value_at(clock, times[times.index(when) - 1]) == "0"]
    if fired:
        end = fired[0]
        cycle = sum(1 for when in edges if when <= end)
        print(f"outputs differ at step {times.index(end)}, after clock edge {cycle}")
    else:
        end = times[-1]
        cycle = len(edges)
        print(f"no output differs in the {cycle} edges of the trace")
    for port in OUTPUTS:
        gold = number(value_at(signal.get(f"gold_{port}", []), end))
        gate = number(value_at(signal.get(f"gate_{port}", []), end))
        if gold != gate:
            print(f"  {port}: original {gold:#x}, mutant {gate:#x}")

    # Registers take the inputs of the step before an edge. A reset acts asynchronously, so it
    # shows as 0 where it is low in that step or in the step of the edge itself.
    print("port inputs at each edge, where not idle")
    for index, when in enumerate(edges[:cycle], start=1):
        before = times[times.index(when) - 1]
        fields = []
        for port in SHOWN_INPUTS:
            history = signal.get(f"in_{port}", [])
            value = number(value_at(history, before))
            if port in RESETS:
                value = min(value, number(value_at(history, when)))
            fields.append(f"{port}={value:#x}")
        line = " ".join(fields)
        if line != IDLE:
            print(f"  edge {index:3d}: {line}")

    print("signals that part, by the first edge at which they differ")
    parted = []
    for name, history in signal.items():
        if not name.startswith("gold.") or "$" in name:
            continue
        twin = signal.get("gate." + name[5:])
        if twin is None:
            continue
        for when in times:
            if when > end:
                break
            if value_at(history, when) != value_at(twin, when):
                first = sum(1 for edge in edges if edge <= when)
                parted.append((first, name[5:], number(value_at(history, when)),
                               number(value_at(twin, when))))
                break
    parted.sort()
    for first, name, gold, gate in parted[:40]:
        print(f"  edge {first:3d}: {name} original {gold} mutant {gate}")
    if len(parted) > 40:
        print(f"  and {len(parted) - 40} more")


if __name__ == "__main__":
    main()

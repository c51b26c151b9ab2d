"""Witness for the miter from a port stimulus, one line per edge that changes something:

    EDGE PORT=VALUE ...      hold the values from that edge on
    EDGE frame=B0,B1,...     ring bytes on consecutive edges, then the line goes idle
    end EDGE                 last edge of the trace

Inputs not named are 0, the three reset ports 1. The values for edge c sit on the two
steps 2c-2 and 2c-1, so the registers take them at edge c."""

import sys

RESETS = ["rst_core_n", "rst_dfe_n", "rst_cfg_n"]


def main():
    map_path, stimulus_path, witness_path = sys.argv[1:4]

    inputs = []
    with open(map_path) as symbols:
        for line in symbols:
            kind, index, bit, name = line.split()
            if kind == "input":
                inputs.append((int(index), int(bit), name.removeprefix("in_")))
    # The witness starts with every latch of the AIGER file, named or not.
    with open(map_path.replace(".aim", ".aig"), "rb") as aig:
        latches = int(aig.readline().split()[3])

    changes = {}
    last = 0
    with open(stimulus_path) as stimulus:
        for line in stimulus:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "end":
                last = int(words[1])
                continue
            edge = int(words[0])
            for field in words[1:]:
                port, value = field.split("=")
                if port == "frame":
                    data = [int(byte, 16) for byte in value.split(",")]
                    for offset, byte in enumerate(data):
                        changes.setdefault(edge + offset, {}).update(cfg_in_frame=1, cfg_in_data=byte)
                    changes.setdefault(edge + len(data), {}).update(cfg_in_frame=0, cfg_in_data=0)
                else:
                    changes.setdefault(edge, {})[port] = int(value, 0)
    last = max([last] + list(changes))

    value = {name: 0 for _, _, name in inputs}
    value.update({name: 1 for name in RESETS})
    known = set(value)
    for edge_changes in changes.values():
        for port in edge_changes:
            if port not in known:
                sys.exit(f"STIMULUS FAIL: no input {port}")

    rows = []
    for edge in range(1, last + 1):
        value.update(changes.get(edge, {}))
        bits = ["0"] * len(inputs)
        for index, bit, name in inputs:
            bits[index] = str((value[name] >> bit) & 1)
        rows += ["".join(bits)] * 2

    with open(witness_path, "w") as witness:
        witness.write("1\nb0\n" + "0" * latches + "\n")
        witness.write("\n".join(rows) + "\n.\n")


if __name__ == "__main__":
    main()

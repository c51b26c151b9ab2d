#!/usr/bin/env python3
"""The release's power targets against sign-off reports and the final DEF."""

import argparse
import json
import re
import sys

# release 2.1's targets, which release 3.0 keeps (specification, Power)
POWER_MW_MAX = 43.0
LEAKAGE_MW_MAX = 1.49
SLVT_PERCENT_MAX = 11.0

NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP|fake)")


def slvt_share(def_path):
    cells = 0
    slvt = 0
    in_components = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
            if not match or NOT_LOGIC.match(match.group(1)):
                continue
            cells += 1
            if match.group(1).endswith("_SL"):
                slvt += 1
    if cells == 0:
        raise SystemExit(f"no standard cell in the COMPONENTS of {def_path}")
    return 100.0 * slvt / cells, slvt, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("reports", nargs="+", help="sign-off report.json of each workload's power run")
    args = parser.parse_args()

    failed = False
    for report in args.reports:
        with open(report) as stream:
            data = json.load(stream)
        figures = data.get("figures", {})
        run = data.get("name", report)
        for name, limit in (("power_mw", POWER_MW_MAX), ("leakage_power_mw", LEAKAGE_MW_MAX)):
            value = figures.get(name)
            if not isinstance(value, (int, float)):
                print(f"release_targets {run} {name}: no figure in {report}: FAIL")
                failed = True
                continue
            verdict = "pass" if value <= limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"release_targets {run} {name}: {value:.3f} mW, target {limit} mW: {verdict}")

    share, slvt, cells = slvt_share(args.layout)
    verdict = "pass" if share <= SLVT_PERCENT_MAX else "FAIL"
    failed |= verdict == "FAIL"
    print(f"release_targets slvt_share: {share:.2f}% ({slvt} of {cells} cells), target {SLVT_PERCENT_MAX}%: {verdict}")

    print("RELEASE TARGETS " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

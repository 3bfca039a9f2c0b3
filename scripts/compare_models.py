import argparse
import sys

GROUPS = ["isp_in", "isp_out", "cam_in", "cam_out", "phy_rx", "phy_tx",
          "ring_in", "ring_out", "scan_in", "scan_out", "reset"]
CHECKS = ["setup", "hold"]


def read_slack(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in GROUPS or fields[1] not in CHECKS:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            table[(fields[0], fields[1])] = None if fields[2] == "none" else float(fields[2])
    return table


def read_bounds(path):
    bounds = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in GROUPS or fields[1] not in CHECKS:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            bounds[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))
    return bounds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--bounds", required=True)
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    block = read_slack(args.block)
    model = read_slack(args.model)
    bounds = read_bounds(args.bounds)
    faults = 0
    print(f"{'run':<18} {'group':<9} {'check':<5} {'block':>9} {'model':>9} {'diff':>8} {'tolerance':>17}")
    for group in GROUPS:
        for check in CHECKS:
            key = (group, check)
            if key not in block or key not in model or key not in bounds:
                print(f"{args.label:<18} {group:<9} {check:<5} missing from a report")
                faults += 1
                continue
            low, high = bounds[key]
            if block[key] is None or model[key] is None:
                state = "ok" if block[key] is None and model[key] is None else "FAIL"
                faults += state == "FAIL"
                print(f"{args.label:<18} {group:<9} {check:<5} {str(block[key]):>9} {str(model[key]):>9}"
                      f" {'':>8} {'untimed':>17} {state}")
                continue
            difference = model[key] - block[key]
            state = "ok" if low <= difference <= high else "FAIL"
            faults += state == "FAIL"
            print(f"{args.label:<18} {group:<9} {check:<5} {block[key]:9.2f} {model[key]:9.2f}"
                  f" {difference:8.2f} {f'{low:.1f} to {high:.1f}':>17} {state}")
    if faults:
        print(f"{args.label}: {faults} groups beyond tolerance, missing or untimed on one side only")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

import fnmatch
import sys

DESIGN = "mayon_mmu"
ZERO = [
    "placement_faults",
    "illegal_macros",
    "unconnected_supply_pins",
    "grid_faults_VDD",
    "grid_faults_VSS",
    "unrouted_nets",
    "wiring_faults",
    "router_violations",
    "unmatched_constraints",
    "unconstrained_or_unclocked",
    "unmatched_constraints_shift",
    "unconstrained_or_unclocked_shift",
]
MODES = ["func", "shift"]
SLACKS = [f"{kind}/{mode}/{corner}" for mode in MODES
          for kind, corner in (("setup", "SS"), ("hold", "FF"), ("hold", "SS"))]


def read_checks(path):
    values = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unreadable line: {line.rstrip()}")
            values[fields[0]] = float(fields[1])
    return values


def read_pending(path):
    keys = []
    try:
        with open(path) as pending:
            for line in pending:
                if line.strip() and not line.lstrip().startswith("#"):
                    keys.append(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def pending(keys, check, item):
    for key in keys:
        parts = key.split(":", 2)
        if len(parts) != 3 or parts[1] != check:
            continue
        if fnmatch.fnmatchcase(DESIGN, parts[0]) and fnmatch.fnmatchcase(item, parts[2]):
            return True
    return False


def main(checks_path, pending_path):
    values = read_checks(checks_path)
    keys = read_pending(pending_path)
    failures = []

    for name in ZERO:
        if name not in values:
            failures.append(f"{name}: missing from {checks_path}")
        elif values[name] != 0:
            failures.append(f"{name}: {values[name]:g}")
    if values.get("macros", 0) < 1:
        failures.append("macros: none found")

    for item in SLACKS:
        name = "slack:" + item
        if name not in values:
            failures.append(f"{name}: missing from {checks_path}")
        elif values[name] < 0 and not pending(keys, "slack", item):
            failures.append(f"{name}: {values[name]:.2f} ps, not in {pending_path}")
        elif values[name] < 0:
            print(f"{name}: {values[name]:.2f} ps, pending")

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print(f"routed {DESIGN}: every check passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: check_route.py CHECKS_REPORT PENDING_FILE")
    sys.exit(main(sys.argv[1], sys.argv[2]))

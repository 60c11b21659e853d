#!/usr/bin/env python3
# Usage: tests/cases/floorplan_bad.py PLACED_DEF BAD_DEF
import re
import sys

# BREAKS
# A core 12% wider, a west pin on the east edge, a bank macro turned away from its channel, a
# walk-cache macro in R180, a cell in a macro halo, a signal wire on M8 and a chain cut at one SI.
WIDEN = 1.12
MOVED_PIN = "axi_awvalid"
TURNED = "u_lookup.u_bank_2.u_tlb_b0.u_macro"
ROTATED = "u_miss.u_walk_cache.u_wc_1.u_macro"
HALO_MACRO = "u_lookup.u_bank_0.u_tlb_b0.u_macro"


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().split("\n")
    width = None
    widest = max(int(m.group(1)) for m in (re.search(r"^ROW .* DO (\d+) BY", l) for l in lines) if m)
    section = None
    pin = None
    halo_at = None
    halo_cell = None
    cut_done = wire_done = False
    done = set()

    for index, line in enumerate(lines):
        found = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", line)
        if found:
            width = int(int(found.group(1)) * WIDEN)
            lines[index] = f"DIEAREA ( 0 0 ) ( {width} {found.group(2)} ) ;"
            done.add("die")
            continue
        found = re.match(r"(ROW .* DO )(\d+)( BY .*)", line)
        if found and int(found.group(2)) == widest:
            lines[index] = f"{found.group(1)}{int(widest * WIDEN)}{found.group(3)}"
            done.add("rows")
            continue
        header = re.match(r"^(COMPONENTS|PINS|NETS)\b", line)
        if header:
            section = header.group(1)
        if section == "COMPONENTS":
            if line.strip().startswith(f"- {TURNED} "):
                lines[index] = line.replace(") N ;", ") FN ;")
                done.add("turned")
            elif line.strip().startswith(f"- {ROTATED} "):
                lines[index] = line.replace(") N ;", ") S ;")
                done.add("rotated")
            elif line.strip().startswith(f"- {HALO_MACRO} "):
                x, y = re.search(r"\( (\d+) (\d+) \)", line).groups()
                halo_at = (int(x) - 1000, int(y))
            elif halo_cell is None and re.match(r"\s*- \S+ SDFHx1_\S+ \+ PLACED", line):
                halo_cell = index
        if section == "PINS":
            if line.strip().startswith(f"- {MOVED_PIN} "):
                pin = True
            elif pin and "PLACED" in line:
                lines[index] = re.sub(r"PLACED \( \d+ (\d+) \)", lambda m: f"PLACED ( {width - 42} {m.group(1)} )", line)
                pin = False
                done.add("pin")
        if section == "NETS":
            if not cut_done and re.search(r"\( \S+ SI \)", line) and line.count("(") > 2:
                lines[index] = re.sub(r" \( \S+ SI \)", "", line, count=1)
                cut_done = True
                done.add("chain")
            elif not wire_done and "+ USE SIGNAL" in line and line.strip().startswith("- "):
                lines[index] = line.replace("+ USE SIGNAL", "+ ROUTED M8 ( 10000 10000 ) ( 20000 * ) + USE SIGNAL")
                wire_done = True
                done.add("wire")

    if halo_at and halo_cell is not None:
        lines[halo_cell] = re.sub(r"\( \d+ \d+ \)", f"( {halo_at[0]} {halo_at[1]} )", lines[halo_cell], count=1)
        done.add("halo")
    missing = {"die", "rows", "pin", "turned", "rotated", "halo", "chain", "wire"} - done
    if missing:
        sys.exit(f"floorplan_bad: could not break {', '.join(sorted(missing))}")
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()

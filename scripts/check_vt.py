#!/usr/bin/env python3
# Usage: scripts/check_vt.py NETLIST_OR_DEF
import re
import sys

SLVT_LIMIT = 0.28
MACROS = {"fakeram7_64x256", "fakeregfile_128x64"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "wand", "wor"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")


def fail(text):
    print(f"vt mix: FAIL {text}")
    sys.exit(1)


def def_masters(text):
    found = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not found:
        fail("no COMPONENTS section")
    masters = []
    for statement in found.group(2).split(";"):
        if not statement.strip():
            continue
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            fail(f"unparsed component '{statement.strip()[:60]}'")
        masters.append(fields[2])
    if len(masters) != int(found.group(1)):
        fail(f"COMPONENTS declares {found.group(1)}, {len(masters)} were read")
    return masters


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+)", text)
    if len(modules) != 1:
        fail(f"{len(modules)} modules in the netlist, a flat netlist has one")
    masters = []
    for statement in text.split(";"):
        # Escaped names end at white space, so the first word is the master or a keyword.
        fields = statement.split()
        if not fields or fields[0] in KEYWORDS:
            continue
        if len(fields) < 2 or "(" not in statement:
            fail(f"unparsed statement '{statement.strip()[:60]}'")
        masters.append(fields[0])
    return masters


def main():
    if len(sys.argv) != 2:
        fail("usage: check_vt.py NETLIST_OR_DEF")
    path = sys.argv[1]
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    masters = def_masters(text) if re.search(r"^\s*DESIGN\s", text, flags=re.M) else verilog_masters(text)

    cells = 0
    slvt = 0
    for master in masters:
        if master in MACROS or PHYSICAL.match(master):
            continue
        if not CELL.match(master):
            fail(f"unknown master {master}")
        cells += 1
        slvt += master.endswith("_SL")
    if cells == 0:
        fail(f"no standard cells in {path}")

    share = slvt / cells
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print(f"vt mix: {verdict} SLVT {slvt} of {cells} cells, {100 * share:.1f}%, "
          f"limit {100 * SLVT_LIMIT:.0f}% (taps and fillers left out)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

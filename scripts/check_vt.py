"""Share of SLVT cells in rqt_lane, from a database or a flat netlist."""

import argparse
import collections
import gzip
import pathlib
import re
import sys

LIMIT = 0.25

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Taps, fill and decap carry no logic, and their number follows the free area rather than the
# timing, so they are left out of the judged share. They are still counted and printed.
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def flavour(cell):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
    if match is None:
        return "macro or other"
    return FLAVOURS.get(match[1], f"unknown flavour {match[1]}")


def cells_from_database(path):
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    block = database.getChip().getBlock()
    for inst in block.getInsts():
        master = inst.getMaster()
        yield master.getName(), master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")


def cells_from_netlist(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as netlist:
        text = netlist.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, flags=re.MULTILINE)
    if len(modules) != 1:
        raise RuntimeError(f"{path} holds {len(modules)} modules, so it is not a flat netlist")

    # Instances are "CELL NAME (" at the start of a statement, with NAME plain or escaped
    for match in re.finditer(r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text):
        cell = match[1]
        if cell not in VERILOG_KEYWORDS:
            yield cell, False


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a database or a flat netlist.")
    parser.add_argument("design", help="database (.odb) or flat netlist (.v, .v.gz)")
    parser.add_argument("--limit", type=float, default=LIMIT * 100, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    path = pathlib.Path(arguments.design)
    if not path.is_file():
        raise RuntimeError(f"no file {path}")
    cells = cells_from_database(path) if path.suffix == ".odb" else cells_from_netlist(path)

    logic = collections.Counter()
    physical = collections.Counter()
    for cell, physical_type in cells:
        if physical_type or cell.startswith(PHYSICAL_PREFIXES):
            physical[flavour(cell)] += 1
        else:
            logic[flavour(cell)] += 1

    unknown = sorted(name for name in logic + physical if name.startswith("unknown"))
    if unknown:
        raise RuntimeError(f"cells of {unknown}")
    if not logic:
        raise RuntimeError(f"no cells found in {path}")

    macros = logic.pop("macro or other", 0) + physical.pop("macro or other", 0)
    every = logic + physical
    print(f"{'Flavour':8} {'Logic cells':>12} {'Taps, fill, decap':>18} {'All cells':>10}")
    for name in ("LVT", "SLVT", "RVT"):
        print(f"{name:8} {logic[name]:12,} {physical[name]:18,} {every[name]:10,}")
    print(f"{'Total':8} {sum(logic.values()):12,} {sum(physical.values()):18,} {sum(every.values()):10,}")
    print(f"{macros} macros and other instances without a flavour are left out")

    share = logic["SLVT"] / sum(logic.values())
    share_every = every["SLVT"] / sum(every.values())
    print(f"SLVT share of all standard cells, taps, fill and decap included: {share_every:.3%} (not judged)")

    passed = share * 100 <= arguments.limit
    print(f"{'PASS' if passed else 'FAIL'} slvt_share: {logic['SLVT']:,} of {sum(logic.values()):,} logic cells "
          f"are SLVT, {share:.3%}, limit {arguments.limit:g}%")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL check_vt could not run: {error!r}")
        sys.exit(1)

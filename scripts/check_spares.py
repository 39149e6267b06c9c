"""Spare cells of a routed database: the mix of each cluster, its ties, and its reach.

Run with openroad -python. --drop-cluster leaves one cluster out, and must then fail.
"""

import argparse
import collections
import re
import sys

import odb

REACH_UM = 30.0

# The least that a cluster holds, by the master's function
MIX = {"NAND2": 2, "NOR2": 2, "INV": 2, "BUF": 2, "AOI22": 1, "OAI22": 1, "SDFH": 1, "TIELO": 1}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
OTHER_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def verdict(reason=None, detail=""):
    if reason is None:
        print(f"SPARES PASS{detail}")
        sys.exit(0)
    print(f"SPARES FAIL: {reason}")
    sys.exit(1)


def function(master_name):
    for kind in MIX:
        if master_name.startswith(kind + "x"):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--drop-cluster", type=int, help="leave this cluster out")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.odb) is None or database.getChip() is None:
        verdict(f"cannot read {arguments.odb}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    clusters = collections.defaultdict(list)
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        match = SPARE_NAME.match(inst.getName())
        if match:
            clusters[int(match.group(1))].append(inst)
        elif not master.isBlock() and not OTHER_CELLS.match(master.getName()):
            box = inst.getBBox()
            cells.append((inst.getName(), (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    if not clusters:
        verdict("no spare cells (spare_<cluster>_<name>)")
    if not cells:
        verdict("no standard cells")
    if arguments.drop_cluster is not None:
        if arguments.drop_cluster not in clusters:
            verdict(f"there is no cluster {arguments.drop_cluster}")
        del clusters[arguments.drop_cluster]
        print(f"Cluster {arguments.drop_cluster} left out")

    # Mix, dont_touch and ties
    problems = []
    used = []
    boxes = {}
    for index, members in sorted(clusters.items()):
        counts = collections.Counter()
        ties = set()
        for inst in members:
            kind = function(inst.getMaster().getName())
            if kind is None:
                problems.append(f"{inst.getName()} is a {inst.getMaster().getName()}, no spare kind")
                continue
            counts[kind] += 1
            if not inst.isDoNotTouch():
                problems.append(f"{inst.getName()} is not dont_touch")
            if kind == "TIELO":
                net = inst.findITerm("L").getNet()
                if net is not None:
                    ties.add(net.getName())
        for kind, least in MIX.items():
            if counts[kind] < least:
                problems.append(f"cluster {index} has {counts[kind]} {kind}, fewer than {least}")
        for inst in members:
            if function(inst.getMaster().getName()) == "TIELO":
                continue
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            loaded = any(iterm.getNet() is not None and len(iterm.getNet().getITerms()) + len(iterm.getNet().getBTerms()) > 1
                         for iterm in outputs)
            if loaded:
                used.append(inst.getName())
                continue
            for iterm in inst.getITerms():
                if not iterm.isInputSignal():
                    continue
                net = iterm.getNet()
                if net is None or net.getName() not in ties:
                    problems.append(f"unused spare {inst.getName()}/{iterm.getMTerm().getName()} is not tied low "
                                    f"by its cluster's tie cells")
        x1 = min(inst.getBBox().xMin() for inst in members)
        y1 = min(inst.getBBox().yMin() for inst in members)
        x2 = max(inst.getBBox().xMax() for inst in members)
        y2 = max(inst.getBBox().yMax() for inst in members)
        boxes[index] = (x1, y1, x2, y2)

    # Reach
    farthest = (0, None)
    far_cells = 0
    for name, x, y in cells:
        best = None
        for x1, y1, x2, y2 in boxes.values():
            dx = x1 - x if x < x1 else (x - x2 if x > x2 else 0)
            dy = y1 - y if y < y1 else (y - y2 if y > y2 else 0)
            distance = dx + dy
            if best is None or distance < best:
                best = distance
        if best > farthest[0]:
            farthest = (best, name)
        if best > REACH_UM * dbu:
            far_cells += 1

    print(f"Clusters: {len(boxes)}, spare cells: {sum(len(members) for members in clusters.values())}, "
          f"used: {len(used)}")
    for name in used:
        print(f"  used: {name}")
    print(f"Standard cells: {len(cells)}, farthest from a cluster: {farthest[0] / dbu:.2f} um ({farthest[1]})")
    for problem in problems[:20]:
        print(f"  {problem}")
    if far_cells:
        problems.append(f"{far_cells} standard cells lie farther than {REACH_UM:.0f} um from every cluster")
    if problems:
        verdict(f"{len(problems)} problems, the last: {problems[-1]}")
    verdict(detail=f": {len(boxes)} clusters, every cell within {farthest[0] / dbu:.2f} um of one")


if __name__ == "__main__":
    main()

"""Placement of the butterfly lanes by part and cluster, and what each part
connects to.

openroad -python -no_init scripts/lane_clusters.py --odb 3_place.odb --cells CELLS.csv --edges EDGES.csv
    --report FILE.rpt
"""
import argparse
import collections
import csv
import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_regions import Regions  # noqa: E402

LANES = 2

# lane registers by pipeline part, matched on the start of the local name
LANE_PARTS = (
    ("input", ("x_", "position")),
    ("products", ("real_product", "imag_product", "p_i", "p_q", "p_select", "p_load", "p_accumulate",
                  "start_i", "start_q")),
    ("accumulators", ("acc0_", "acc_i", "acc_q")),
    ("holding", ("hold_",)),
    ("multiply 1", ("m_rows", "m_valid")),
    ("multiply 2", ("out_sample", "out_valid")),
    ("peak", ("magnitude_", "peak")),
)
PART_ORDER = [part for part, _ in LANE_PARTS] + ["twiddle", "clock gates"]

# The chains are stitched after global placement, and the resets, scan
# enable and clocks reach every part alike, so none of them tells where a
# part is pulled.
SCAN_PINS = ("SI", "SE")
GLOBAL_FANOUT = 200

# store registers in the bank channels
READ_REGISTERS = ("bank_rword", "lane_select", "pass_valid_at", "pass_first_at")
WRITE_REGISTERS = ("bank_wdata",)


def fail(message):
    print("LANES FAIL " + message)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def is_buffer(master):
    name = master.getName()
    return name.startswith(("BUF", "HB")) and not master.isSequential()


class Design:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail("missing " + path)
        self.database = odb.dbDatabase.create()
        odb.read_db(self.database, path)
        chip = self.database.getChip()
        if chip is None:
            fail("no design in " + path)
        self.block = chip.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.regions = Regions(self.block)
        self.owner = {}
        self.location = {}
        self.area = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
                continue
            box = inst.getBBox()
            self.location[inst.getName()] = ((box.xMin() + box.xMax()) / 2 / self.dbu,
                                             (box.yMin() + box.yMax()) / 2 / self.dbu)
            self.area[inst.getName()] = master.getWidth() * master.getHeight() / self.dbu / self.dbu
            self.owner[inst.getName()] = self.classify(inst)

    # Owner of an instance: (lane, part) for the lanes and twiddle
    # generators, otherwise a unit name. Lane logic gets its part later.
    def classify(self, inst):
        name = plain(inst.getName())
        if inst.getMaster().isBlock():
            return (None, "macro")
        for lane in range(LANES):
            prefix = "g_lane[%d]." % lane
            if not name.startswith(prefix):
                continue
            rest = name[len(prefix):]
            if rest.startswith("u_twiddle/"):
                return (lane, "twiddle")
            if rest.startswith("u_lane/"):
                local = rest[len("u_lane/"):]
                for part, starts in LANE_PARTS:
                    if inst.getMaster().isSequential() and local.startswith(starts):
                        return (lane, part)
                return (lane, None)
            return (lane, "clock gates")
        if name.startswith("u_store/"):
            local = name[len("u_store/"):]
            if local.startswith(READ_REGISTERS):
                return (None, "bank read registers")
            if local.startswith(WRITE_REGISTERS):
                return (None, "bank write registers")
            return (None, "store, other")
        if "/" in name:
            return (None, name.split("/")[0].split(".")[0])
        return (None, "buffers" if is_buffer(inst.getMaster()) else "top")

    def label_lane_logic(self):
        """Gives each combinational lane cell the part of the nearest lane
        register that it feeds."""
        frontier = []
        for inst in self.block.getInsts():
            lane, part = self.owner.get(inst.getName(), (None, None))
            if lane is not None and part in PART_ORDER[:len(LANE_PARTS)]:
                frontier.append((inst, lane, part))
        frontier_start = list(frontier)
        while frontier:
            following = []
            for inst, lane, part in frontier:
                for iterm in inst.getITerms():
                    if not iterm.isInputSignal() or iterm.getMTerm().getSigType() != "SIGNAL":
                        continue
                    if inst.getMaster().isSequential() and iterm.getMTerm().getName() != "D":
                        continue
                    net = iterm.getNet()
                    if net is None:
                        continue
                    for source in net.getITerms():
                        if not source.isOutputSignal():
                            continue
                        driver = source.getInst()
                        key = driver.getName()
                        if self.owner.get(key) != (lane, None):
                            continue
                        self.owner[key] = (lane, part)
                        following.append((driver, lane, part))
            frontier = following

        # What feeds no lane register, such as the output inverters, takes
        # the part of the nearest lane register that drives it.
        frontier = [(inst, lane, part) for inst, lane, part in frontier_start]
        while frontier:
            following = []
            for inst, lane, part in frontier:
                for iterm in inst.getITerms():
                    if not iterm.isOutputSignal() or iterm.getNet() is None:
                        continue
                    for sink in iterm.getNet().getITerms():
                        key = sink.getInst().getName()
                        if self.owner.get(key) != (lane, None):
                            continue
                        self.owner[key] = (lane, part)
                        following.append((sink.getInst(), lane, part))
            frontier = following
        for key, (lane, part) in self.owner.items():
            if lane is not None and part is None:
                self.owner[key] = (lane, "lane, other")

    def lane_cells(self, lane):
        return [key for key, owner in self.owner.items() if owner[0] == lane and owner[1] != "macro"]

    # The far ends of a net, seen through the buffers that repair added
    def far_ends(self, net, seen):
        ends = []
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() in SCAN_PINS:
                continue
            inst = iterm.getInst()
            key = inst.getName()
            if key in seen:
                continue
            seen.add(key)
            if self.owner.get(key) == (None, "buffers"):
                for other in inst.getITerms():
                    if other.getNet() is not None and other.getNet() != net and other.getMTerm().getSigType() == "SIGNAL":
                        ends.extend(self.far_ends(other.getNet(), seen))
            else:
                ends.append(key)
        return ends

    # A net with the nets of the buffers it feeds, and its other loads
    def tree(self, net):
        nets = [net]
        keys = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getName() in SCAN_PINS:
                continue
            inst = iterm.getInst()
            if self.owner.get(inst.getName()) == (None, "buffers"):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        more_nets, more_keys = self.tree(output.getNet())
                        nets += more_nets
                        keys += more_keys
            else:
                keys.append(inst.getName())
        return nets, keys

    def length(self, net):
        wire = net.getWire()
        if wire is not None:
            return wire.getLength() / self.dbu, "routed"
        boxes = [iterm.getBBox() for iterm in net.getITerms()]
        if not boxes:
            return 0.0, "hpwl"
        xs = [(box.xMin() + box.xMax()) / 2 for box in boxes]
        ys = [(box.yMin() + box.yMax()) / 2 for box in boxes]
        return (max(xs) - min(xs) + max(ys) - min(ys)) / self.dbu, "hpwl"

    def edge_nets(self, lane, cluster_of):
        """Nets into and out of a lane's datapath, by the owner at the far end."""
        lane_parts = {part for part, _ in LANE_PARTS} | {"lane, other"}
        rows = []
        for net in self.block.getNets():
            if net.getSigType() != "SIGNAL" or net.getITermCount() > GLOBAL_FANOUT:
                continue
            drivers = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1 or self.owner.get(drivers[0]) in (None, (None, "buffers")):
                continue
            driver = drivers[0]
            nets, loads = self.tree(net)
            source = self.owner[driver]
            inside = [key for key in loads if self.owner.get(key, (None, None))[0] == lane
                      and self.owner[key][1] in lane_parts]
            outside = [self.owner[key] for key in loads if key in self.owner and self.owner[key][0] != lane]
            across = [key for key in inside if cluster_of[key] != cluster_of.get(driver)]
            if source[0] == lane and source[1] in lane_parts and across and not outside:
                kind = "across the split"
                sides = {cluster_of[driver]}
            elif source[0] == lane and source[1] in lane_parts and outside:
                far = {owner[1] for owner in outside}
                if far & {"bank write registers", "store, other", "bank read registers"}:
                    kind = "lane to bank"
                else:
                    kind = "lane to " + sorted(far)[0]
                sides = {cluster_of[driver]}
            elif (source[0] != lane or source[1] not in lane_parts) and inside:
                if source[1] in ("bank read registers", "store, other"):
                    kind = "bank to lane"
                elif source == (lane, "twiddle"):
                    kind = "twiddle to lane"
                else:
                    kind = source[1] + " to lane"
                sides = {cluster_of[key] for key in inside}
            else:
                continue
            total = 0.0
            how = "routed"
            for member in nets:
                length, member_how = self.length(member)
                total += length
                if member_how != "routed":
                    how = member_how
            rows.append([lane, kind, plain(net.getName()), sides.pop() if len(sides) == 1 else "both",
                         "%.2f" % total, how, len(nets) - 1, len(loads)])
        return rows


def two_means(points):
    """Two clusters of a set of points, seeded from the ends of its widest axis."""
    points = numpy.asarray(points)
    centre = points.mean(axis=0)
    _, _, axes = numpy.linalg.svd(points - centre, full_matrices=False)
    projection = (points - centre) @ axes[0]
    seeds = numpy.array([points[projection.argmin()], points[projection.argmax()]])
    labels = None
    for _ in range(100):
        distance = ((points[:, None, :] - seeds[None, :, :]) ** 2).sum(axis=2)
        new_labels = distance.argmin(axis=1)
        if labels is not None and (new_labels == labels).all():
            break
        labels = new_labels
        seeds = numpy.array([points[labels == k].mean(axis=0) for k in range(2)])
    return labels, seeds


def cluster_names(design, seeds):
    """West and east by the centres' x, with the floorplan region of each centre."""
    order = numpy.argsort(seeds[:, 0])
    names = {}
    for side, index in zip(("west", "east"), order):
        x, y = seeds[index]
        names[index] = "%s (%s, %.0f, %.0f um)" % (side, design.regions.at(x * design.dbu, y * design.dbu), x, y)
    return names, {index: side for side, index in zip(("west", "east"), order)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--edges", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = Design(args.odb)
    design.label_lane_logic()
    lines = ["database %s" % args.odb, ""]
    cluster_of = {}

    for lane in range(LANES):
        keys = design.lane_cells(lane)
        if not keys:
            fail("no cell of lane %d in %s" % (lane, args.odb))
        points = [design.location[key] for key in keys]
        labels, seeds = two_means(points)
        names, sides = cluster_names(design, seeds)
        for key, label in zip(keys, labels):
            cluster_of[key] = sides[label]

        # cells of each part in each cluster
        counts = collections.defaultdict(lambda: [0, 0])
        sums = collections.defaultdict(lambda: numpy.zeros(2))
        areas = collections.defaultdict(float)
        for key, label in zip(keys, labels):
            part = design.owner[key][1]
            counts[part][0 if sides[label] == "west" else 1] += 1
            sums[part] += design.location[key]
            areas[part] += design.area[key]
        lines.append("lane %d: %d cells, west cluster %s, east cluster %s" % (
            lane, len(keys), names[[k for k in sides if sides[k] == "west"][0]],
            names[[k for k in sides if sides[k] == "east"][0]]))
        lines.append("%-14s %7s %9s %7s %7s %16s" % ("part", "cells", "area_um2", "west", "east", "centre (um)"))
        for part in PART_ORDER + ["lane, other"]:
            if part not in counts:
                continue
            west, east = counts[part]
            x, y = sums[part] / (west + east)
            lines.append("%-14s %7d %9.0f %7d %7d %8.1f %7.1f" % (part, west + east, areas[part], west, east, x, y))
        lines.append("")

    # What each part connects to: signal nets that touch the part, by the
    # owner of their far ends, with the mean place of those ends
    for lane in range(LANES):
        links = collections.defaultdict(lambda: collections.defaultdict(set))
        places = collections.defaultdict(lambda: collections.defaultdict(list))
        cut = collections.defaultdict(set)
        for net in design.block.getNets():
            if net.getSigType() != "SIGNAL" or net.getITermCount() > GLOBAL_FANOUT:
                continue
            members = [iterm.getInst().getName() for iterm in net.getITerms()
                       if iterm.getMTerm().getName() not in SCAN_PINS]
            parts = {design.owner[key][1] for key in members
                     if key in design.owner and design.owner[key][0] == lane}
            if not parts:
                continue
            ends = design.far_ends(net, set())
            for part in parts:
                for key in ends:
                    owner = design.owner.get(key)
                    if owner is None or owner == (lane, part):
                        continue
                    other = owner[1] if owner[0] in (None, lane) else "lane %d %s" % (owner[0], owner[1])
                    links[part][other].add(net.getName())
                    places[part][other].append(design.location[key])

            # nets driven in one cluster with loads in the other
            drivers = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1 or design.owner.get(drivers[0], (None,))[0] != lane:
                continue
            driver = drivers[0]
            for key in set(design.tree(net)[1]):
                owner = design.owner.get(key)
                if owner is None or owner[0] != lane or cluster_of[key] == cluster_of[driver]:
                    continue
                cut[(cluster_of[driver], design.owner[driver][1], owner[1])].add(net.getName())

        lines.append("lane %d: nets from each part, by the owner of their far ends (count, mean place in um)" % lane)
        for part in PART_ORDER + ["lane, other"]:
            if part not in links:
                continue
            row = []
            for other, nets in sorted(links[part].items(), key=lambda item: -len(item[1]))[:6]:
                x, y = numpy.mean(places[part][other], axis=0)
                row.append("%s %d (%.0f, %.0f)" % (other, len(nets), x, y))
            lines.append("  %-14s %s" % (part, "; ".join(row)))
        lines.append("lane %d: nets from one cluster into the other (driver's cluster and part, load's part, nets)" % lane)
        for (side, source, load), nets in sorted(cut.items(), key=lambda item: -len(item[1])):
            lines.append("  %-5s %-14s %-14s %5d" % (side, source, load, len(nets)))
        lines.append("")

    with open(args.cells, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "lane", "part", "cluster", "x_um", "y_um"])
        for key, (lane, part) in sorted(design.owner.items()):
            if lane is None or part == "macro":
                continue
            x, y = design.location[key]
            writer.writerow([plain(key), lane, part, cluster_of[key], "%.2f" % x, "%.2f" % y])
    with open(args.edges, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["lane", "kind", "net", "cluster", "length_um", "length_source", "buffers", "loads"])
        for lane in range(LANES):
            writer.writerows(design.edge_nets(lane, cluster_of))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()

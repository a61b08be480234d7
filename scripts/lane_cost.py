"""Wire length and setup slack of the lanes' paths by the cluster of the lane's
end, and the estimate for a lane gathered in one cluster.

python3 scripts/lane_cost.py --cells CELLS.csv --edges EDGES.csv --paths PATHS.csv
    [--lengths NETS.csv] --source "6_final.odb, constraints/tpc_func.sdc, SS.spef" [--report FILE.rst]
(CELLS and EDGES from lane_clusters.py, PATHS from lane_paths.tcl, NETS from
net_lengths.py for a routed database)
"""
import argparse
import collections
import csv
import os
import statistics
import sys

GROUPS = ("bank_to_lane", "lane_to_bank", "twiddle_to_lane", "inside_lane")
EDGE_KINDS = ("bank to lane", "lane to bank", "twiddle to lane", "across the split")


def fail(message):
    print("LANE COST FAIL " + message)
    sys.exit(1)


def read_rows(path, columns):
    if not os.path.isfile(path):
        fail("missing " + path)
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or not set(columns) <= set(reader.fieldnames):
            fail("%s lacks the columns %s" % (path, ", ".join(columns)))
        rows = list(reader)
    if not rows:
        fail("no rows in " + path)
    return rows


def table(header, rows):
    """A reStructuredText simple table."""
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def fit(points):
    """Least-squares line through (x, y) points: slope, intercept and r."""
    xs, ys = zip(*points)
    mean_x, mean_y = statistics.fmean(xs), statistics.fmean(ys)
    sxx = sum((x - mean_x) ** 2 for x in xs)
    syy = sum((y - mean_y) ** 2 for y in ys)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in points)
    if sxx == 0 or syy == 0:
        fail("no spread to fit a wire delay to")
    return sxy / sxx, mean_y - sxy / sxx * mean_x, sxy / (sxx * syy) ** 0.5


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--edges", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--lengths")
    parser.add_argument("--source", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    cells = {row["cell"]: row for row in read_rows(args.cells, ("cell", "lane", "part", "cluster", "x_um", "y_um"))}
    edges = read_rows(args.edges, ("lane", "kind", "net", "cluster", "length_um", "length_source"))
    paths = read_rows(args.paths, ("group", "lane", "start", "end", "lane_cell", "slack_ps", "arrival_ps",
                                   "wire_um", "length_source", "start_x", "start_y", "end_x", "end_y", "path_nets"))

    # Routed paths take their nets' lengths from the routed database.
    lengths = {}
    if args.lengths:
        for row in read_rows(args.lengths, ("net", "length_um")):
            lengths[row["net"].replace("\\", "")] = float(row["length_um"])
    for row in paths:
        if row["length_source"] != "routed":
            continue
        if not lengths:
            fail("routed paths in %s need --lengths" % args.paths)
        total = 0.0
        for net in row["path_nets"].split(";"):
            if net not in lengths:
                fail("no routed length of %s in %s" % (net, args.lengths))
            total += lengths[net]
        row["wire_um"] = total

    # Centres of each lane's datapath cells in its two clusters. The twiddle
    # generator stays beside its table in any placement of the lane, so it
    # is left out.
    def movable(name, lane):
        row = cells.get(name)
        return row is not None and row["lane"] == lane and row["part"] not in ("twiddle", "clock gates")

    sums = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for name, row in cells.items():
        if movable(name, row["lane"]):
            entry = sums[(row["lane"], row["cluster"])]
            entry[0] += float(row["x_um"])
            entry[1] += float(row["y_um"])
            entry[2] += 1
    centres = {key: (x / count, y / count) for key, (x, y, count) in sums.items()}
    for lane in ("0", "1"):
        for side in ("west", "east"):
            if (lane, side) not in centres:
                fail("no %s cluster of lane %s in %s" % (side, lane, args.cells))

    lines = ["Read: " + args.source + ".", ""]

    # nets at the edge of the lane
    edge_lengths = collections.defaultdict(list)
    sources = set()
    for row in edges:
        if row["kind"] in EDGE_KINDS:
            edge_lengths[(row["kind"], row["lane"], row["cluster"])].append(float(row["length_um"]))
            sources.add(row["length_source"])
    rows = []
    for kind in EDGE_KINDS:
        for lane in ("0", "1"):
            for side in ("west", "east", "both"):
                values = edge_lengths.get((kind, lane, side))
                if not values:
                    continue
                rows.append([kind, lane, side, len(values), "%.0f" % sum(values),
                             "%.1f" % statistics.fmean(values), "%.1f" % max(values)])
    if not rows:
        fail("no lane edge net in " + args.edges)
    lines.append("Nets at the lane's edge, with the buffers on them (%s length, um)" % "/".join(sorted(sources)))
    lines.append("")
    lines += table(["Nets", "Lane", "Lane end in", "Nets", "Total", "Mean", "Longest"], rows)
    lines.append("")

    # paths by the cluster of their lane end
    groups = collections.defaultdict(list)
    for row in paths:
        if row["group"] not in GROUPS:
            continue
        for name in (row["lane_cell"], row["start"], row["end"]):
            if row["group"] == "inside_lane" or name == row["lane_cell"]:
                if name not in cells:
                    fail("%s is not a lane cell of %s" % (name, args.cells))
        if row["group"] == "inside_lane":
            side = cells[row["start"]]["cluster"] + " to " + cells[row["end"]]["cluster"]
        else:
            side = cells[row["lane_cell"]]["cluster"]
        start = (float(row["start_x"]), float(row["start_y"]))
        end = (float(row["end_x"]), float(row["end_y"]))
        groups[(row["group"], row["lane"], side)].append(
            (float(row["slack_ps"]), float(row["wire_um"]), distance(start, end), row, start, end))
    rows = []
    for key in sorted(groups, key=lambda key: (GROUPS.index(key[0]), key[1], key[2])):
        values = groups[key]
        slacks = sorted(value[0] for value in values)
        rows.append([key[0], key[1], key[2], len(values), "%.1f" % slacks[0], "%.1f" % statistics.median(slacks),
                     "%.0f" % statistics.fmean(value[1] for value in values),
                     "%.0f" % statistics.fmean(value[2] for value in values)])
    lines.append("Setup paths, one per endpoint, by the cluster of the lane's end (slack in ps; "
                 "wire is the length of all the nets on the path and distance is register to register, in um)")
    lines.append("")
    lines += table(["Group", "Lane", "Lane end in", "Endpoints", "Worst", "Median", "Wire", "Distance"], rows)
    lines.append("")

    # Wire delay per um of register distance, from the lane-to-bank paths:
    # the same logic towards banks at three distances.
    points = [(value[2], float(value[3]["arrival_ps"]))
              for key, values in groups.items() if key[0] == "lane_to_bank" for value in values]
    slope, _, correlation = fit(points)
    lines.append("Delay per um of register distance on the lane-to-bank paths: %.2f ps/um (r = %.2f, %d paths)"
                 % (slope, correlation, len(points)))
    lines.append("")

    # A lane gathered in one cluster: the cells of the other cluster move by
    # the offset between the two centres, and a path inside the lane that
    # crossed between the clusters takes the median register distance of
    # the lane's paths within one cluster. Every path changes by the slope
    # times its change of register distance.
    rows = []
    for group in GROUPS:
        for lane in ("0", "1"):
            entries = [value for key, values in groups.items() if key[:2] == (group, lane)
                       and key[2] not in ("west to west", "east to east") for value in values]
            if not entries:
                continue
            within = [value[2] for key, values in groups.items()
                      if key[:2] == ("inside_lane", lane) and key[2] in ("west to west", "east to east")
                      for value in values]
            if not within:
                fail("no path inside one cluster of lane %s" % lane)
            near = statistics.median(within)
            label = "inside_lane, crossing" if group == "inside_lane" else group
            row = [label, lane, "%.1f" % min(value[0] for value in entries)]
            for target in ("west", "east"):
                other = "east" if target == "west" else "west"
                shift = (centres[(lane, target)][0] - centres[(lane, other)][0],
                         centres[(lane, target)][1] - centres[(lane, other)][1])
                worst = None
                for slack, _, old, path, start, end in entries:
                    if group == "inside_lane":
                        new = near
                    else:
                        moved = []
                        for name, point in ((path["start"], start), (path["end"], end)):
                            if movable(name, lane) and cells[name]["cluster"] == other:
                                point = (point[0] + shift[0], point[1] + shift[1])
                            moved.append(point)
                        new = distance(*moved)
                    estimate = slack - slope * (new - old)
                    worst = estimate if worst is None else min(worst, estimate)
                row.append("%.1f" % worst)
            rows.append(row)
    lines.append("Worst setup slack (ps), measured, and estimated for the lane gathered at one cluster's centre")
    lines.append("")
    lines += table(["Group", "Lane", "Measured", "Gathered west", "Gathered east"], rows)
    lines.append("")
    centre_rows = [[lane, side, "%.0f, %.0f" % centres[(lane, side)]] for lane in ("0", "1") for side in ("west", "east")]
    lines += table(["Lane", "Cluster", "Centre (um)"], centre_rows)

    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text, end="")


main()

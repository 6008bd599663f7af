#!/usr/bin/env python3
"""Spare-cell group positions from the placed design's rows and macros."""

import argparse
import json
import sys

import numpy

# group contents, by role
GROUP = [
    ("flop0", "SDFHx1_ASAP7_75t_R"),
    ("flop1", "SDFHx1_ASAP7_75t_R"),
    ("nand0", "NAND2x1_ASAP7_75t_L"),
    ("nand1", "NAND2x1_ASAP7_75t_L"),
    ("nand2", "NAND2x1_ASAP7_75t_L"),
    ("nor0", "NOR2x1_ASAP7_75t_L"),
    ("nor1", "NOR2x1_ASAP7_75t_L"),
    ("inv0", "INVx1_ASAP7_75t_L"),
    ("inv1", "INVx1_ASAP7_75t_L"),
    ("aoi21", "AOI21x1_ASAP7_75t_L"),
    ("oai21", "OAI21x1_ASAP7_75t_L"),
    ("aoi22", "AOI22x1_ASAP7_75t_L"),
    ("oai22", "OAI22x1_ASAP7_75t_L"),
    ("buf0", "BUFx2_ASAP7_75t_L"),
    ("buf1", "BUFx2_ASAP7_75t_L"),
    ("tielo", "TIELOx1_ASAP7_75t_L"),
    ("tiehi", "TIEHIx1_ASAP7_75t_L"),
]

RADIUS = 20.0
# the plan keeps half a micron back for the legaliser and for the cell
# outlines around each planned point
PLAN_RADIUS = RADIUS - 0.5
# the search runs on every fourth row with a further 0.6 um back, so that
# the full mesh finds no hole between the rows searched
SEARCH_RADIUS = PLAN_RADIUS - 0.6
SAMPLE_STEP = 0.5
OFFSET_STEP = 2.0
# a group takes about 7.5 um of row, set out over two rows, so its centre
# keeps this far from a row end and from a macro
END_MARGIN = 3.0

# an extra group's centroid may land this far from its planned point once
# its cells are set out and legalized
LEGAL_MARGIN = 2.0

# units that take extra groups, by tag: name and register name prefixes.
# The block's settings give each its group count, reach and limit
UNITS = {
    "regs": ("register block", ["u_regs.", "u_reg_bridge."]),
    "rc": ("rate control", ["u_rate_control."]),
}


class PlanError(Exception):
    pass


def row_samples(rows, step):
    points = []
    for x0, y0, x1, y1 in rows:
        xs = numpy.append(numpy.arange(x0, x1, step), x1)
        for y in (y0, y1):
            points.append(numpy.column_stack([xs, numpy.full(len(xs), y)]))
    return numpy.concatenate(points)


def legal_sites(rows, blocked, step):
    sites = []
    for x0, y0, x1, y1 in rows:
        if x1 - x0 < 2 * END_MARGIN:
            continue
        xs = numpy.arange(x0 + END_MARGIN, x1 - END_MARGIN + 1e-9, step)
        sites.append(numpy.column_stack([xs, numpy.full(len(xs), (y0 + y1) / 2)]))
    sites = numpy.concatenate(sites)
    keep = numpy.ones(len(sites), bool)
    for bx0, by0, bx1, by1 in blocked:
        inside = ((sites[:, 0] > bx0 - END_MARGIN) & (sites[:, 0] < bx1 + END_MARGIN)
                  & (sites[:, 1] > by0 - 0.5) & (sites[:, 1] < by1 + 0.5))
        keep &= ~inside
    return sites[keep]


def distances(points, centres):
    centres = numpy.asarray(centres).reshape(-1, 2)
    return (numpy.abs(points[:, None, 0] - centres[None, :, 0])
            + numpy.abs(points[:, None, 1] - centres[None, :, 1]))


def nearest_distance(points, centres):
    nearest = numpy.full(len(points), numpy.inf)
    for x, y in numpy.asarray(centres).reshape(-1, 2):
        numpy.minimum(nearest, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y), out=nearest)
    return nearest


def nearest_site(point, sites):
    return sites[numpy.argmin(numpy.abs(sites[:, 0] - point[0]) + numpy.abs(sites[:, 1] - point[1]))]


def worst_distance(points, centres):
    if not len(centres):
        return numpy.inf
    return nearest_distance(points, centres).max()


def staggered_grid(core, offset_x, offset_y):
    # a Manhattan disc is a diamond, and diamonds of radius R tile the plane
    # with centres 2R apart in x on rows R apart, every other row shifted by R
    x0, y0, x1, y1 = core
    nodes = []
    row = 0
    y = y0 - PLAN_RADIUS + offset_y
    while y <= y1 + PLAN_RADIUS:
        x = x0 - 2 * PLAN_RADIUS + offset_x + (PLAN_RADIUS if row % 2 else 0)
        while x <= x1 + PLAN_RADIUS:
            nodes.append((x, y))
            x += 2 * PLAN_RADIUS
        y += PLAN_RADIUS
        row += 1
    return numpy.array(nodes)


def fill_holes(points, sites, groups, radius):
    groups = list(groups)
    while True:
        covered = nearest_distance(points, groups) <= radius
        if covered.all():
            return groups

        # of the sites that reach the first hole, the one reaching most holes
        holes = points[~covered]
        reach = sites[distances(holes[:1], sites)[0] <= radius]
        if not len(reach):
            raise PlanError(f"no site within reach of ({holes[0][0]:.2f}, {holes[0][1]:.2f}) um")
        gain = (distances(holes, reach) <= radius).sum(axis=0)
        groups.append(reach[numpy.argmax(gain)])


def prune(points, groups, radius):
    cover = distances(points, groups) <= radius
    count = cover.sum(axis=1)
    keep = []
    for index in range(len(groups)):
        if (count[cover[:, index]] > 1).all():
            count -= cover[:, index]
        else:
            keep.append(groups[index])
    return keep


def grid_for_offset(core, points, sites, offset_x, offset_y):
    nodes = staggered_grid(core, offset_x, offset_y)

    # nodes that reach the rows, moved onto a legal site
    reach = numpy.array([nearest_distance(points, node).min() <= SEARCH_RADIUS for node in nodes])
    groups = [nearest_site(node, sites) for node in nodes[reach]]

    # holes left where a node moved off a macro, then groups that add nothing
    groups = fill_holes(points, sites, groups, SEARCH_RADIUS)
    return prune(points, groups, SEARCH_RADIUS)


def kmeans(points, count):
    order = numpy.argsort(points[:, 0], kind="stable")
    centres = numpy.array([points[order[int((index + 0.5) * len(points) / count)]] for index in range(count)])
    for _ in range(50):
        members = numpy.argmin(distances(points, centres), axis=1)
        moved = numpy.array([points[members == index].mean(axis=0) if (members == index).any() else centres[index]
                             for index in range(count)])
        if numpy.allclose(moved, centres):
            break
        centres = moved
    return centres


def unit_plan(layout):
    """Tag, name, prefixes, group count, reach from the unit's median
    register of the registers clustered, and the farthest that a group may
    stand from that median, for each unit that the layout names."""
    words = layout["unit_groups"]
    if len(words) % 4:
        raise PlanError(f"unit groups {words} are not in fours")
    plan = []
    for index in range(0, len(words), 4):
        tag = words[index]
        if tag not in UNITS:
            raise PlanError(f"no unit {tag} for spare groups")
        label, prefixes = UNITS[tag]
        plan.append((tag, label, prefixes, int(words[index + 1]), float(words[index + 2]),
                     float(words[index + 3])))
    return plan


def extra_groups(layout, sites):
    groups = []
    for tag, label, prefixes, count, reach, limit in unit_plan(layout):
        points = numpy.array([position for name, position in layout["registers"]
                              if any(name.startswith(prefix) for prefix in prefixes)])
        if len(points) < count:
            raise PlanError(f"{label}: {len(points)} registers found")
        median = numpy.median(points, axis=0)
        near = points[numpy.abs(points - median).sum(axis=1) <= reach]
        for index, centre in enumerate(kmeans(near, count)):
            # a centre beyond the limit is drawn towards the median, keeping
            # back the margin that the grid keeps for legalization
            distance = numpy.abs(centre - median).sum()
            if distance > limit - LEGAL_MARGIN:
                centre = median + (centre - median) * (limit - LEGAL_MARGIN) / distance
            site = nearest_site(centre, sites)
            if numpy.abs(site - median).sum() > limit - LEGAL_MARGIN / 2:
                raise PlanError(f"spare_{tag}{index}: no legal site within {limit:g} um of the {label}'s median")
            groups.append((f"spare_{tag}{index}", label, site))
    return groups


def plan(layout):
    core = layout["core"]
    rows = layout["rows"]
    blocked = [[x0 - layout["halo"], y0 - layout["halo"], x1 + layout["halo"], y1 + layout["halo"]]
               for x0, y0, x1, y1 in layout["macros"]] + layout["blockages"]
    if not rows:
        raise PlanError("no rows")
    sites = legal_sites(rows, blocked, SAMPLE_STEP)

    # the search runs on a coarse mesh, every fourth row
    heights = sorted({row[1] for row in rows})
    kept = set(heights[::4]) | {heights[-1]}
    coarse_rows = [row for row in rows if row[1] in kept]
    points = row_samples(coarse_rows, 4 * SAMPLE_STEP)
    coarse_sites = legal_sites(coarse_rows, blocked, 4 * SAMPLE_STEP)

    best = None
    for offset_x in numpy.arange(0, 2 * PLAN_RADIUS, OFFSET_STEP):
        for offset_y in numpy.arange(0, PLAN_RADIUS, OFFSET_STEP):
            groups = grid_for_offset(core, points, coarse_sites, offset_x, offset_y)
            score = (len(groups), worst_distance(points, groups))
            if best is None or score < best[0]:
                best = (score, offset_x, offset_y, groups)
    (count, _), offset_x, offset_y, grid = best

    # the fine mesh, between the rows searched
    fine = row_samples(rows, SAMPLE_STEP)
    grid = fill_holes(fine, coarse_sites, grid, PLAN_RADIUS)
    grid = prune(fine, grid, PLAN_RADIUS)
    worst = worst_distance(fine, grid)
    if worst > PLAN_RADIUS:
        raise PlanError(f"grid leaves a point {worst:.2f} um from a group")
    grid = sorted(grid, key=lambda point: (round(point[1], 3), point[0]))
    groups = [(f"spare_g{index:02d}", "grid", point) for index, point in enumerate(grid)]
    groups += extra_groups(layout, sites)
    return {
        "radius_um": RADIUS,
        "grid_offset_um": [float(offset_x), float(offset_y)],
        "worst_distance_um": round(float(worst), 3),
        "groups": [{"name": name, "kind": kind, "x": round(float(point[0]), 3), "y": round(float(point[1]), 3)}
                   for name, kind, point in groups],
        "cells": [{"role": role, "master": master} for role, master in GROUP],
    }


def write_tcl(result, path):
    with open(path, "w") as out:
        out.write("# generated by flow/spares.py from the placed design, do not edit\n")
        out.write("set spare_roles {\n")
        for cell in result["cells"]:
            out.write(f"    {cell['role']} {cell['master']}\n")
        out.write("}\n")
        out.write("set spare_groups {\n")
        for group in result["groups"]:
            out.write(f"    {{{group['name']} {{{group['kind']}}} {group['x']} {group['y']}}}\n")
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("plan")
    parser.add_argument("tcl")
    arguments = parser.parse_args()
    with open(arguments.layout) as handle:
        layout = json.load(handle)
    try:
        result = plan(layout)
    except PlanError as error:
        sys.exit(f"spares: {error}")
    with open(arguments.plan, "w") as out:
        json.dump(result, out, indent=1)
        out.write("\n")
    write_tcl(result, arguments.tcl)
    grid = sum(1 for group in result["groups"] if group["kind"] == "grid")
    print(f"spares: {grid} grid groups at offset {result['grid_offset_um']} um, "
          f"{len(result['groups']) - grid} beside units, worst point {result['worst_distance_um']} um from a group")


if __name__ == "__main__":
    main()

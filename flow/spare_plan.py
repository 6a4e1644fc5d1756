"""Choose spare cluster places over a placed level.

Reads the logic cells that the spare stage lists (name, domain, x and y of the centre in um) and
writes the cluster centres with the domains whose flops each cluster holds. Every logic cell gets a
cluster within the radius, and every cell of a second domain a cluster that holds that domain's
flops. Centres are taken from the cells' own places, so that each lies in the rows and not on a
macro.
"""

import argparse
import sys

import numpy


def read_cells(path):
    names, domains, points = [], [], []
    with open(path) as cells:
        for number, line in enumerate(cells, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: expected name, domain, x and y, got {line.strip()!r}")
            names.append(fields[0])
            domains.append(fields[1])
            points.append((float(fields[2]), float(fields[3])))
    if not points:
        sys.exit(f"{path}: no logic cells")
    return names, domains, numpy.array(points)


def cover(points, candidates, radius, partial=False):
    """Greedy cover: the candidate that reaches most uncovered points, until every point is reached."""
    chosen = []
    uncovered = numpy.ones(len(points), dtype=bool)
    while uncovered.any():
        remaining = points[uncovered]
        counts = [int((numpy.hypot(*(remaining - candidate).T) <= radius).sum()) for candidate in candidates]
        best = int(numpy.argmax(counts)) if len(counts) else 0
        if not counts or counts[best] == 0:
            if partial:
                break
            raise RuntimeError(f"{int(uncovered.sum())} cells are out of reach of every candidate")
        chosen.append(best)
        uncovered &= numpy.hypot(*(points - candidates[best]).T) > radius
    return chosen, uncovered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells")
    parser.add_argument("--radius", type=float, required=True, help="largest distance from a logic cell to its cluster, um")
    parser.add_argument("--grid", type=float, default=4.0, help="spacing of the candidate centres, um")
    parser.add_argument("--main-domain", required=True)
    parser.add_argument("--margin", type=float, default=0.0,
                        help="clusters this much beyond the radius of a second domain's cells also take its flops, um")
    parser.add_argument("--out", required=True, help="clusters, one a line: name, x and y in um, domains")
    arguments = parser.parse_args()

    names, domains, points = read_cells(arguments.cells)
    domains = numpy.array(domains)

    # candidates: cell places snapped to the grid, one each
    snapped = numpy.round(points / arguments.grid) * arguments.grid
    _, first = numpy.unique(snapped, axis=0, return_index=True)
    candidates = points[numpy.sort(first)]

    # A greedy cover and a hexagonal lattice of pitch radius x sqrt(3) at a few offsets are tried,
    # and the one with the fewest clusters is kept. Each lattice point moves onto the nearest
    # candidate, and any cell then left out of reach takes a further cluster.
    best, _ = cover(points, candidates, arguments.radius)
    pitch = arguments.radius * numpy.sqrt(3)
    low, high = points.min(axis=0), points.max(axis=0)
    for step_x in range(6):
        for step_y in range(6):
            origin = low + numpy.array([step_x * pitch / 6, step_y * 1.5 * arguments.radius / 6])
            lattice = []
            for row, y in enumerate(numpy.arange(origin[1] - 1.5 * arguments.radius, high[1] + 1.5 * arguments.radius,
                                                 1.5 * arguments.radius)):
                shift = pitch / 2 if row % 2 else 0
                for x in numpy.arange(origin[0] - pitch + shift, high[0] + pitch, pitch):
                    lattice.append((x, y))
            chosen = []
            for point in numpy.array(lattice):
                if (numpy.hypot(*(points - point).T) <= arguments.radius).any():
                    chosen.append(int(numpy.argmin(numpy.hypot(*(candidates - point).T))))
            chosen = sorted(set(chosen))
            uncovered = numpy.ones(len(points), dtype=bool)
            for index in chosen:
                uncovered &= numpy.hypot(*(points - candidates[index]).T) > arguments.radius
            if uncovered.any():
                added, _ = cover(points[uncovered], candidates, arguments.radius)
                chosen = sorted(set(chosen) | set(added))
            if len(chosen) < len(best):
                best = chosen
    clusters = {index: [arguments.main_domain] for index in best}

    # second domains: the clusters that reach their cells also hold their flops, and new
    # clusters take the cells that none reaches
    for domain in sorted(set(domains) - {arguments.main_domain}):
        members = points[domains == domain]
        existing = list(clusters)
        picked, uncovered = cover(members, candidates[existing], arguments.radius, partial=True)
        for pick in picked:
            clusters[existing[pick]].append(domain)
        if uncovered.any():
            added, _ = cover(members[uncovered], candidates, arguments.radius)
            for index in added:
                clusters.setdefault(index, [arguments.main_domain])
                if domain not in clusters[index]:
                    clusters[index].append(domain)

        # Repair buffers that the later stages put on the domain's nets can lie beyond its placed
        # cells, so the clusters within the margin of them take its flops as well.
        for index in clusters:
            reach = numpy.hypot(*(members - candidates[index]).T).min()
            if reach <= arguments.radius + arguments.margin and domain not in clusters[index]:
                clusters[index].append(domain)

    ordered = sorted(clusters, key=lambda index: (round(candidates[index][1] / 10), candidates[index][0]))
    result = [
        {"name": f"{number:02d}", "x_um": round(float(candidates[index][0]), 3),
         "y_um": round(float(candidates[index][1]), 3), "domains": clusters[index]}
        for number, index in enumerate(ordered)
    ]
    with open(arguments.out, "w") as out:
        for entry in result:
            out.write(f"{entry['name']} {entry['x_um']} {entry['y_um']} {' '.join(entry['domains'])}\n")
    print(f"{len(result)} clusters for {len(points)} logic cells within {arguments.radius} um")
    for domain in sorted(set(domains)):
        print(f"  {domain}: {int((domains == domain).sum())} flops or cells, "
              f"{sum(domain in entry['domains'] for entry in result)} clusters")


if __name__ == "__main__":
    main()

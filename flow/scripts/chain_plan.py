#!/usr/bin/env python3
# =============================================================================
# chain_plan.py : repeater sites along long nets, around the hardened blocks
# =============================================================================
"""Plan repeater chains for the fifth ECO round (eco_chains.tcl).

The request, written by eco_chains.tcl, holds a grid over the die whose cells
are free where a standard-cell row runs through their centre, and a list of
connections, each from a driver pin to a group of load pins. Each connection
takes the cheapest path over the grid: a free cell costs its width, a cell
over a partition or a memory costs BLOCKED_COST times its width, because a
wire there has only M7 and no cell can stand on it. The path is then cut
into equal parts of at most STEP_UM, and a repeater goes on the free cell of
the path nearest to each cut.

Request lines (whitespace separated, lengths in um):
    grid X0 Y0 PITCH NX NY
    row J BITS             one line for each row of cells, J from 0, BITS of 0 and 1
    step STEP_UM
    blocked BLOCKED_COST
    connection NAME XD YD XL YL
Response lines:
    chain NAME LENGTH_UM MANHATTAN_UM X1 Y1 X2 Y2 ...   repeater sites from the driver on
A connection whose ends lie off the grid is an error.
"""

import heapq
import math
import sys


def read_request(path):
    grid = None
    rows = {}
    step = None
    blocked = None
    connections = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "grid" and len(fields) == 6:
                grid = (float(fields[1]), float(fields[2]), float(fields[3]), int(fields[4]), int(fields[5]))
            elif key == "row" and len(fields) == 3:
                rows[int(fields[1])] = fields[2]
            elif key == "step" and len(fields) == 2:
                step = float(fields[1])
            elif key == "blocked" and len(fields) == 2:
                blocked = float(fields[1])
            elif key == "connection" and len(fields) == 6:
                connections.append((fields[1], *map(float, fields[2:])))
            else:
                raise SystemExit(f"chain_plan: {path}:{number}: unparsed line: {line.strip()}")
    if grid is None or step is None or blocked is None:
        raise SystemExit(f"chain_plan: {path}: grid, step or blocked missing")
    x0, y0, pitch, nx, ny = grid
    if sorted(rows) != list(range(ny)) or any(len(bits) != nx or set(bits) - {"0", "1"} for bits in rows.values()):
        raise SystemExit(f"chain_plan: {path}: the grid's rows are not {ny} rows of {nx} cells")
    free = [[bit == "1" for bit in rows[j]] for j in range(ny)]
    return (x0, y0, pitch, nx, ny), free, step, blocked, connections


def cell_of(grid, x, y):
    x0, y0, pitch, nx, ny = grid
    i = int((x - x0) // pitch)
    j = int((y - y0) // pitch)
    if not (0 <= i < nx and 0 <= j < ny):
        return None
    return i, j


def centre(grid, i, j):
    x0, y0, pitch, _, _ = grid
    return x0 + (i + 0.5) * pitch, y0 + (j + 0.5) * pitch


def shortest_path(grid, free, blocked, start, goal):
    """A* over the four neighbours, with the Manhattan distance as its bound
    (no step costs less than 1); returns the cells from start to goal."""
    _, _, _, nx, ny = grid
    gi, gj = goal
    cost = {start: 0.0}
    previous = {}
    queue = [(abs(start[0] - gi) + abs(start[1] - gj), start)]
    while queue:
        estimate, cell = heapq.heappop(queue)
        if cell == goal:
            break
        i, j = cell
        distance = cost[cell]
        if estimate > distance + abs(i - gi) + abs(j - gj):
            continue
        for ni, nj in ((i + 1, j), (i - 1, j), (i, j + 1), (i, j - 1)):
            if not (0 <= ni < nx and 0 <= nj < ny):
                continue
            new = distance + (1.0 if free[nj][ni] else blocked)
            if new < cost.get((ni, nj), float("inf")):
                cost[(ni, nj)] = new
                previous[(ni, nj)] = cell
                heapq.heappush(queue, (new + abs(ni - gi) + abs(nj - gj), (ni, nj)))
    if goal not in cost:
        return None
    path = [goal]
    while path[-1] != start:
        path.append(previous[path[-1]])
    path.reverse()
    return path


def plan(grid, free, step, blocked, connection):
    name, xd, yd, xl, yl = connection
    start = cell_of(grid, xd, yd)
    goal = cell_of(grid, xl, yl)
    if start is None or goal is None:
        raise SystemExit(f"chain_plan: connection {name} has an end off the grid")
    pitch = grid[2]
    path = shortest_path(grid, free, blocked, start, goal)
    if path is None:
        raise SystemExit(f"chain_plan: connection {name} has no path")
    length = (len(path) - 1) * pitch
    # The path is cut into equal parts of at most STEP_UM, and each cut takes
    # the free cell of the path nearest to it, never behind the cut before.
    parts = max(1, math.ceil(length / step - 1e-9))
    sites = []
    last = 0
    for cut in range(1, parts):
        target = round(cut * (len(path) - 1) / parts)
        best = None
        for offset in range(len(path)):
            for index in (target - offset, target + offset):
                if last < index < len(path) - 1 and free[path[index][1]][path[index][0]]:
                    best = index
                    break
            if best is not None or (target - offset <= last and target + offset >= len(path) - 1):
                break
        if best is None:
            continue
        sites.append(centre(grid, *path[best]))
        last = best
    manhattan = abs(xl - xd) + abs(yl - yd)
    return name, length, manhattan, sites


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: chain_plan.py REQUEST RESPONSE")
    grid, free, step, blocked, connections = read_request(sys.argv[1])
    with open(sys.argv[2], "w") as out:
        for connection in connections:
            name, length, manhattan, sites = plan(grid, free, step, blocked, connection)
            coords = " ".join(f"{x:.3f} {y:.3f}" for x, y in sites)
            out.write(f"chain {name} {length:.1f} {manhattan:.1f} {coords}".rstrip() + "\n")


if __name__ == "__main__":
    main()

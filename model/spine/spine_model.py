#!/usr/bin/env python3
# Spine cycle model
#
# Run: python3 model/spine/spine_model.py [--sweep] [--walkers N] [--depth D] [--history H]
# The model follows the RTL edge by edge: every ready and full flag is the value held at the start of the cycle.

import argparse
import math
import sys

GRID = 128
CENTRE = 64
RANGE = 60
RAYS = 720
MAX_RANGE_EVERY = 7


# workload rays
def scan_rays():
    rays = []
    for k in range(RAYS):
        angle = 2.0 * math.pi * k / RAYS
        x1 = CENTRE + math.floor(RANGE * math.cos(angle) + 0.5)
        y1 = CENTRE + math.floor(RANGE * math.sin(angle) + 0.5)
        max_range = (k % MAX_RANGE_EVERY) == 0
        last = k == RAYS - 1
        rays.append((CENTRE, CENTRE, x1, y1, max_range, last))
    return rays


def inside(x, y):
    return 0 <= x < GRID and 0 <= y < GRID


# walk one ray, cells as (x, y, hit)
def walk(x0, y0, x1, y1, max_range):
    cells = []
    if not inside(x0, y0):
        return cells
    dx = abs(x1 - x0)
    dy = abs(y1 - y0)
    sx = 1 if x1 >= x0 else -1
    sy = 1 if y1 >= y0 else -1
    err = dx - dy
    x, y = x0, y0
    while True:
        if not inside(x, y):
            break
        if x == x1 and y == y1:
            cells.append((x, y, 0 if max_range else 1))
            break
        cells.append((x, y, 0))
        e2 = 2 * err
        if e2 > -dy:
            err -= dy
            x += sx
        if e2 < dx:
            err += dx
            y += sy
    return cells


# slice hashes under test, the first is the package hash
def hash_package(x, y):
    return (((x >> 1) ^ y) & 1) << 1 | (x & 1)


def hash_full_rank(x, y):
    s1 = ((x >> 1) ^ y) & 1
    s0 = (x ^ (y >> 1) ^ y) & 1
    return s1 << 1 | s0


HASHES = {"package": hash_package, "full_rank": hash_full_rank}


def bank_of(x, y):
    return ((x >> 2) ^ (y >> 1)) & 7


class Spine:
    def __init__(self, walkers, depth, history, head_filter, hash_name, bank_queue, filtered_free,
                 fixed_previous, global_stall=False, lane_split=False):
        self.lane_split = lane_split
        self.global_stall = global_stall
        self.walkers = walkers
        self.depth = depth
        self.history = history
        self.head_filter = head_filter
        self.hash = HASHES[hash_name]
        self.bank_queue = bank_queue
        self.filtered_free = filtered_free
        self.fixed_previous = fixed_previous

    def run(self, rays):
        n = self.walkers
        walks = [walk(*r[:5]) for r in rays]
        total = sum(len(w) for w in walks)

        # walker state: ray index, cell index
        ray_of = [None] * n
        position = [0] * n
        previous_of = [None] * n
        history = [[] for _ in range(n)]
        fifo = [[] for _ in range(n)]
        lane = [[None, None] for _ in range(4)]
        mid = [[[], []] for _ in range(4)]
        slice_in = [[[], []] for _ in range(4)]
        banks = [[[] for _ in range(8)] for _ in range(4)]
        slice_pointer = [0] * 4
        lane_pointer_split = [[0, 0] for _ in range(4)]
        lane_pointer = [0] * 4
        dispatch_pointer = 0
        last_walker = None
        next_ray = 0
        dispatch = None

        emitted = 0
        filtered_history = 0
        filtered_head = 0
        delivered = 0
        bank_ops = 0
        first_dispatch = None
        last_emission = None
        cycle = 0
        stall_cycles = 0
        drained = None

        while True:
            # ready signals are registers: both skid buffers report the state at the start of the cycle
            slice_ready = [[len(slice_in[s][l]) < 2 for l in range(2)] for s in range(4)]
            full = [len(f) >= self.depth for f in fifo]
            any_full = any(full)
            mid_ready = [[len(mid[s][l]) < 2 for l in range(2)] for s in range(4)]

            # banks take one op per cycle
            for s in range(4):
                for b in range(8):
                    if banks[s][b]:
                        banks[s][b].pop(0)
                        bank_ops += 1

            # local crossbar, one request per bank per cycle
            for s in range(4):
                heads = [slice_in[s][l][0] if slice_in[s][l] else None for l in range(2)]
                order = [lane_pointer[s], 1 - lane_pointer[s]]
                taken = set()
                for l in order:
                    if heads[l] is None:
                        continue
                    b = bank_of(heads[l][0], heads[l][1])
                    if b in taken or len(banks[s][b]) >= self.bank_queue:
                        continue
                    taken.add(b)
                    banks[s][b].append(heads[l])
                    slice_in[s][l].pop(0)
                if heads[0] is not None and heads[1] is not None and \
                        bank_of(heads[0][0], heads[0][1]) == bank_of(heads[1][0], heads[1][1]):
                    lane_pointer[s] = 1 - lane_pointer[s]

            # slice input skid with registered ready, mid-spine skid with registered ready
            for s in range(4):
                for l in range(2):
                    if mid[s][l] and slice_ready[s][l]:
                        slice_in[s][l].append(mid[s][l].pop(0))
                        delivered += 1

            lane_free = [[False, False] for _ in range(4)]
            for s in range(4):
                for l in range(2):
                    if lane[s][l] is not None and mid_ready[s][l]:
                        mid[s][l].append(lane[s][l])
                        lane[s][l] = None
                    lane_free[s][l] = lane[s][l] is None

            # head filter: the dominated copy of a cell among the waiting heads is dropped
            heads = [fifo[w][0] if fifo[w] else None for w in range(n)]
            killed = [False] * n
            if self.head_filter:
                for i in range(n):
                    if heads[i] is None:
                        continue
                    for j in range(n):
                        if j == i or heads[j] is None:
                            continue
                        if heads[j][0] == heads[i][0] and heads[j][1] == heads[i][1]:
                            if heads[j][2] > heads[i][2] or (heads[j][2] == heads[i][2] and j < i):
                                killed[i] = True
                                break

            # arbitration, two grants per slice
            popped = [False] * n
            for s in range(4):
                requests = [w for w in range(n) if heads[w] is not None and not killed[w]
                            and self.hash(heads[w][0], heads[w][1]) == s]
                if self.lane_split:
                    # lane l serves the walkers of parity l, round-robin within the group
                    for l in range(2):
                        group = [w for w in requests if w % 2 == l]
                        if not group or not lane_free[s][l]:
                            continue
                        w = sorted(group, key=lambda v: (v - lane_pointer_split[s][l]) % n)[0]
                        lane[s][l] = heads[w]
                        popped[w] = True
                        lane_pointer_split[s][l] = (w + 1) % n
                    continue
                free_lanes = [l for l in range(2) if lane_free[s][l]]
                if not requests or not free_lanes:
                    continue
                ordered = sorted(requests, key=lambda w: (w - slice_pointer[s]) % n)
                granted = ordered[:len(free_lanes)]
                for l, w in zip(free_lanes, granted):
                    lane[s][l] = heads[w]
                    popped[w] = True
                slice_pointer[s] = (granted[-1] + 1) % n
            for w in range(n):
                if killed[w]:
                    popped[w] = True
                    filtered_head += 1
                if popped[w]:
                    fifo[w].pop(0)

            # walkers: the cell register is consumed when the fifo is not full
            take = [False] * n
            history_before = [list(h) for h in history]
            for w in range(n):
                busy = ray_of[w] is not None
                if not busy:
                    take[w] = True
                    continue
                cell = walks[ray_of[w]][position[w]]
                if self.fixed_previous:
                    source = (w - 1) % n
                else:
                    source = previous_of[w]
                hit_history = False
                if source is not None:
                    for entry in history_before[source]:
                        if entry[0] == cell[0] and entry[1] == cell[1] and entry[2] >= cell[2]:
                            hit_history = True
                            break
                stalled = full[w] or (self.global_stall and any_full)
                consumed = (not stalled) or (hit_history and self.filtered_free)
                if not consumed:
                    stall_cycles += 1
                    continue
                emitted += 1
                last_emission = cycle
                if hit_history:
                    filtered_history += 1
                else:
                    fifo[w].append(cell)
                history[w].insert(0, cell)
                del history[w][self.history:]
                if position[w] + 1 == len(walks[ray_of[w]]):
                    take[w] = True
                else:
                    position[w] += 1

            for w in range(n):
                if take[w] and ray_of[w] is not None and position[w] + 1 == len(walks[ray_of[w]]):
                    ray_of[w] = None

            # dispatch one ray per cycle, rotating priority from the last walker loaded
            if dispatch is not None:
                for k in range(n):
                    w = (dispatch_pointer + k) % n
                    if take[w]:
                        ray_of[w] = dispatch
                        position[w] = 0
                        previous_of[w] = last_walker
                        last_walker = w
                        dispatch_pointer = (w + 1) % n
                        if first_dispatch is None:
                            first_dispatch = cycle + 1
                        dispatch = None
                        break
            while dispatch is None and next_ray < len(rays):
                if walks[next_ray]:
                    dispatch = next_ray
                next_ray += 1

            busy = any(r is not None for r in ray_of) or dispatch is not None
            spine_empty = not any(fifo) and all(x is None for l in lane for x in l) and \
                not any(x for m in mid for x in m)
            if drained is None and not busy and spine_empty and next_ray >= len(rays):
                drained = cycle
            cycle += 1
            pending = not spine_empty or any(x for m in slice_in for x in m) or \
                any(q for b in banks for q in b)
            if not busy and not pending and next_ray >= len(rays):
                break
            if cycle > 200000:
                raise RuntimeError("no progress")

        span = last_emission - first_dispatch + 1
        # port view: first ray taken two edges before its first cell, close marker at a slice port two
        # edges after the cycle in which the spine is seen drained
        port_span = (drained + 2) - (first_dispatch - 2)
        return {
            "emitted": emitted,
            "total": total,
            "filtered": filtered_history + filtered_head,
            "filtered_history": filtered_history,
            "filtered_head": filtered_head,
            "delivered": delivered,
            "span": span,
            "rate": emitted / (n * span),
            "port_span": port_span,
            "port_rate": emitted / (n * port_span),
            "cycles": cycle,
            "stalls": stall_cycles,
        }


def report(label, result):
    print(f"{label:36s} rate {result['rate']:.3f}  port {result['port_rate']:.3f}  span {result['span']:5d}  emitted {result['emitted']:5d}  "
          f"filtered {result['filtered']:5d} (hist {result['filtered_history']:5d} head {result['filtered_head']:4d})  "
          f"delivered {result['delivered']:5d}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sweep", action="store_true")
    parser.add_argument("--walkers", type=int, default=8)
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--history", type=int, default=2)
    parser.add_argument("--head-filter", action="store_true")
    parser.add_argument("--local-stall", action="store_true")
    parser.add_argument("--filtered-free", action="store_true")
    parser.add_argument("--dynamic-previous", action="store_true")
    parser.add_argument("--hash", default="package", choices=sorted(HASHES))
    parser.add_argument("--bank-queue", type=int, default=4)
    parser.add_argument("--lane-split", action="store_true")
    parser.add_argument("--rays-out", default=None)
    args = parser.parse_args()

    rays = scan_rays()
    if args.rays_out:
        with open(args.rays_out, "w") as out:
            for k, (x0, y0, x1, y1, max_range, last) in enumerate(rays):
                out.write(f"{k} {x0} {y0} {x1} {y1} {int(max_range)} {int(last)} {len(walk(x0, y0, x1, y1, max_range))}\n")

    total = sum(len(walk(*r[:5])) for r in rays)
    print(f"workload: {len(rays)} rays, {total} updates", flush=True)

    if not args.sweep:
        spine = Spine(args.walkers, args.depth, args.history, args.head_filter, args.hash,
                      args.bank_queue, args.filtered_free, not args.dynamic_previous, not args.local_stall,
                      args.lane_split)
        report(f"walkers {args.walkers} depth {args.depth} history {args.history}", spine.run(rays))
        return 0

    # sweep walker count, fifo depth and history depth
    for walkers in (6, 7, 8):
        for history in (1, 2, 3, 4):
            for depth in (1, 2, 3, 4):
                spine = Spine(walkers, depth, history, args.head_filter, args.hash, args.bank_queue,
                              args.filtered_free, not args.dynamic_previous, not args.local_stall)
                report(f"walkers {walkers} depth {depth} history {history}", spine.run(rays))
    return 0


if __name__ == "__main__":
    sys.exit(main())

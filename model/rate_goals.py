#!/usr/bin/env python3
"""Rate goals of the quad64 groups

Generator of the rate goals: it plays the rate groups of tests/cases/quad64_patches.hex through an
ideal block and prints, for each group, the edge of its last triangle counted from the first accept
of the stream. The sign-off configuration takes these end figures as the maximums of the bench's
end figures. The per-group rates, which count from each group's own first accept, are printed
beside them and are not goals.
"""

import os
import sys

import tessmodel as tm

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases",
                     "quad64_patches.hex")

# Rate groups in stream order: bench rate and end names, patch count, triangles of each patch
# (None if mixed)
GROUPS = {
    4: ("small_quad_rate_x1000", "small_quad_end_cycles", 64, 8),
    5: ("small_tri_rate_x1000", "small_tri_end_cycles", 64, 6),
    7: ("small_quad3_rate_x1000", "small_quad3_end_cycles", 64, 18),
    8: ("small_tri3_rate_x1000", "small_tri3_end_cycles", 64, 13),
    6: ("one_word_inner_rate_x1000", "one_word_inner_end_cycles", 24, None),
}

# Ideal block, in bench edges counted from the accept
ACCEPT_PERIOD = 6
RING_SLOTS = 8
FIRST_BEAT = 28
TRI_RING_ONE = 3

# Lead to the first triangle, run release-1.1
LEAD = 40

# The lead holds for a tri with every factor at 2, whose last beat is taken at edge 31, so a
# triangle follows the last beat that it needs by at least this many edges.
STITCH = LEAD - (FIRST_BEAT + TRI_RING_ONE)


def read_patches(path):
    """Patch word, group, gap and triangle count of every line of a case file."""
    patches = []
    with open(path) as handle:
        for number, text in enumerate(handle):
            text = text.strip()
            if not text or text.startswith("//"):
                continue
            line = int(text, 16)
            flags = (line >> 256) & 0xFFFFFFFF
            patches.append({"line": number + 1, "word": line & ((1 << 256) - 1),
                            "culled": bool(flags & 1), "cw": bool(flags & 2),
                            "gap": (flags >> 8) & 0xFF, "group": flags >> 24,
                            "tris": (line >> 384) & 0xFFFFFFFF, "rings": line >> 428})
    return patches


def fail(message):
    raise SystemExit(f"rate_goals: {message}")


def group_stream(patches):
    """The patches of the rate groups, checked for order, length and triangle count."""
    stream = [patch for patch in patches if patch["group"] in GROUPS]
    order = []
    for patch in stream:
        if not order or order[-1][0] != patch["group"]:
            order.append([patch["group"], 0])
        order[-1][1] += 1
    expected = [[group, count] for group, (_, _, count, _) in GROUPS.items()]
    if order != expected:
        fail(f"groups in the file {order}, expected {expected} ([group, patches] in stream order)")
    first = patches.index(stream[0])
    if patches[first:first + len(stream)] != stream:
        fail("the rate groups are not one back-to-back stream")
    return stream


def patch_terms(patch):
    """Triangles with their point indices, ring slots and ring beats of one patch."""
    word = patch["word"]
    domain = tm.Patch(word).domain
    if patch["culled"] or domain not in (tm.TRI, tm.QUAD) or patch["cw"]:
        fail(f"line {patch['line']}: only live tri and quad patches with CTRL.CW 0 are modelled")
    rings = tm.ring_infos(word)
    _, triangles = tm.tessellate(word)
    if len(triangles) != patch["tris"] or len(rings) != patch["rings"]:
        fail(f"line {patch['line']}: the model gives {len(triangles)} triangles and {len(rings)} "
             f"rings, the file {patch['tris']} and {patch['rings']}")
    expected = GROUPS[patch["group"]][3]
    if expected is not None and len(triangles) != expected:
        fail(f"line {patch['line']}: {len(triangles)} triangles, the group has {expected}")
    slots = sum(1 for ring in rings if ring["points"] > 1)
    return domain, rings, triangles, slots


def play(stream):
    """Accept, beat and triangle edges of every patch through the ideal block."""
    held = []
    accept = None
    beat_edge = -1
    tri_edge = -1
    results = []
    for patch in stream:
        domain, rings, triangles, slots = patch_terms(patch)

        # Accept at the offer, the factor sequence and a free slot
        if accept is None:
            edge = 0
        else:
            edge = max(accept + 1 + patch["gap"], accept + ACCEPT_PERIOD)
        while sum(count for end, count in held if end >= edge) + slots > RING_SLOTS:
            edge = min(end for end, _ in held if end >= edge) + 1
        accept = edge

        # Walk the beats, one a cycle in patch order
        point_edge = {}
        ring_start = None
        for number, ring in enumerate(rings):
            start = max(accept + FIRST_BEAT, beat_edge + 1)
            if number == 1 and domain == tm.TRI:
                start = max(start, ring_start + TRI_RING_ONE)
            if number == 0:
                ring_start = start
            for point in range(ring["points"]):
                point_edge[ring["base_index"] + point] = start + point // tm.LANES
            beat_edge = start + (ring["points"] - 1) // tm.LANES

        # Issue one triangle a cycle once its points have left
        first = None
        for a, b, c, _ in triangles:
            ready = max(accept + LEAD, max(point_edge[index] for index in (a, b, c)) + STITCH)
            tri_edge = max(tri_edge + 1, ready)
            first = tri_edge if first is None else first
        held.append((tri_edge, slots))
        results.append({"group": patch["group"], "accept": accept, "first": first,
                        "last": tri_edge, "tris": len(triangles), "slots": slots})
    return results


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else CASES
    print(f"rate_goals: reading {os.path.relpath(path)}")
    stream = group_stream(read_patches(path))
    print(f"rate_goals: accept period {ACCEPT_PERIOD}, {RING_SLOTS} ring slots, first beat at edge "
          f"{FIRST_BEAT}, lead {LEAD}, last beat to triangle {STITCH}")
    results = play(stream)
    start = results[0]["accept"]
    ends = []
    for group, (name, end_name, count, tris) in GROUPS.items():
        rows = [row for row in results if row["group"] == group]
        total = sum(row["tris"] for row in rows)
        span = rows[-1]["last"] - rows[0]["accept"]
        lead = rows[0]["first"] - rows[0]["accept"]
        gaps = [b["accept"] - a["accept"] for a, b in zip(rows, rows[1:])]
        slots = sorted({row["slots"] for row in rows})
        idle = rows[-1]["last"] - rows[0]["first"] + 1 - total
        print(f"{name}: {count} patches, T {tris or 'mixed'}, R' {slots}, {total} triangles, "
              f"first triangle {lead} after the first accept, accepts {min(gaps)} to {max(gaps)} "
              f"apart, {idle} idle triangle cycles, span {span}, figure {total * 1000 // span}")
        ends.append((end_name, rows[0]["accept"] - start, rows[0]["first"] - start,
                     rows[-1]["last"] - start))

    # Print the goals, counted from the stream's first accept
    for end_name, accept, first, last in ends:
        print(f"{end_name}: first accept {accept}, first triangle {first}, last triangle {last}, "
              f"goal at most {last}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

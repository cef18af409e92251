#!/usr/bin/env python3
"""Path shapes through the VC rule"""

import argparse
import sys

ORDER = ["L0", "L1", "G0", "L2", "G1", "L3"]


def phase_vc(port_class, global_hops, local_hops, total_local_hops):
    if port_class == "G":
        return min(global_hops, 1)
    if global_hops == 0:
        return 0 if local_hops == 0 else 1
    return 2 if global_hops == 1 else 3


# The rejected rule numbers the local VC by every local hop taken so far.
def hop_count_vc(port_class, global_hops, local_hops, total_local_hops):
    if port_class == "G":
        return min(global_hops, 1)
    return min(total_local_hops, 3)


class Packet:
    def __init__(self, dest_group):
        self.dest_group = dest_group
        self.inter_group = None
        self.phase = 0
        self.global_hops = 0
        self.local_hops = 0
        self.total_local_hops = 0

    def copy(self):
        other = Packet(self.dest_group)
        other.__dict__.update(self.__dict__)
        return other


def walk(rule, packet, group, input_class, owns, at_destination, hops, steps, label, paths):
    """Route the packet at one router and follow every branch.

    owns is True or False when the table already fixes whether this router holds
    the global link to the target, and None when both are possible.
    """
    steps = steps + [f"{group}({input_class})"]

    # Phase 1 ends in the intermediate group
    if packet.phase == 1 and group == packet.inter_group:
        packet.phase = 2
    target = packet.inter_group if packet.phase == 1 else packet.dest_group

    # Progressive adaptive routing while still minimal in the source group
    may_divert = (packet.phase == 0 and packet.global_hops == 0 and packet.local_hops <= 1
                  and packet.dest_group != group)
    if may_divert:
        diverted = packet.copy()
        diverted.phase = 1
        diverted.inter_group = "I"
        where = "at the source router" if packet.local_hops == 0 else "at the second router"
        walk(rule, diverted, group, input_class, None, at_destination, hops,
             steps[:-1], f"Valiant, diverted {where}", paths)

    # Pick the output port
    if target == group:
        if at_destination is None:
            choices = [True, False]
        else:
            choices = [at_destination]
        for here in choices:
            if here:
                paths.append((label, steps + ["terminal"], hops))
            else:
                hop(rule, packet, "L", group, None, True, hops, steps, label, paths)
        return
    choices = [True, False] if owns is None else [owns]
    for own_link in choices:
        if own_link:
            hop(rule, packet, "G", target, None, None, hops, steps, label, paths)
        else:
            hop(rule, packet, "L", group, True, None, hops, steps, label, paths)


def hop(rule, packet, port_class, next_group, owns, at_destination, hops, steps, label, paths):
    vc = rule(port_class, packet.global_hops, packet.local_hops, packet.total_local_hops)
    name = f"{port_class}{vc}"
    moved = packet.copy()
    if port_class == "G":
        moved.global_hops = min(moved.global_hops + 1, 3)
        moved.local_hops = 0
        input_class = "global"
    else:
        moved.local_hops = min(moved.local_hops + 1, 3)
        moved.total_local_hops += 1
        input_class = "local"
    if len(hops) > 8:
        raise RuntimeError(f"path does not end: {' '.join(steps)}")
    walk(rule, moved, next_group, input_class, owns, at_destination, hops + [name],
         steps + [name], label, paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rule", choices=["phase", "hop-count"], default="phase",
                        help="VC rule to apply (hop-count is the rejected one)")
    args = parser.parse_args()
    rule = phase_vc if args.rule == "phase" else hop_count_vc
    print(f"path_shapes: VC rule {args.rule}, order {' '.join(ORDER)}")

    # Walk intra-group and inter-group packets from a terminal of the source group
    paths = []
    walk(rule, Packet("S"), "S", "terminal", None, None, [], [], "minimal, same group", paths)
    walk(rule, Packet("D"), "S", "terminal", None, None, [], [], "minimal", paths)

    failures = 0
    seen = set()
    for label, steps, hops in paths:
        shape = " ".join(steps)
        if (label, shape) in seen:
            continue
        seen.add((label, shape))
        ranks = []
        for name in hops:
            if name not in ORDER:
                ranks = None
                break
            ranks.append(ORDER.index(name))
        rises = ranks is not None and all(a < b for a, b in zip(ranks, ranks[1:]))
        verdict = "ok" if rises else "FAIL"
        if not rises:
            failures += 1
        print(f"  {verdict:4s} {label:40s} {shape}")

    print(f"path_shapes: {len(seen)} shapes, {failures} break the order")
    if failures:
        print("path_shapes: FAIL")
        return 1
    print("path_shapes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

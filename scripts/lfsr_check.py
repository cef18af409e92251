#!/usr/bin/env python3
# Draw generator check

import argparse
import random
import sys

FEEDBACK = [0xB400, 0x8540, 0x8580, 0x8940, 0x9840, 0x9C00, 0xA140, 0xA440]


def plain_step(value, feedback, group):
    return (value >> 1) ^ (feedback if value & 1 else 0) ^ (group << 9)


def step(value, feedback, group):
    stepped = plain_step(value, feedback, group)
    return stepped ^ 0x8000 if stepped == value else stepped


def seed(port):
    return (port << 12) | ((~port & 15) << 8) | (port << 4) | 1


def fail(message):
    print(f"lfsr-check: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--feedback", nargs=8, type=lambda text: int(text, 0), default=FEEDBACK)
    parser.add_argument("--samples", type=int, default=2000)
    args = parser.parse_args()
    feedback = args.feedback
    rng = random.Random(1)

    # Check each feedback word: primitive, into bits 15:6 only, all different
    print("lfsr-check: feedback words " + " ".join(f"0x{word:04X}" for word in feedback))
    if len(set(feedback)) != 8:
        fail("two routers share a feedback word")
    for router, word in enumerate(feedback):
        if word & 0x803F != 0x8000:
            fail(f"feedback 0x{word:04X} of router {router} reaches bits 5:0 or lacks bit 15")
        value, period = 1, 0
        while True:
            value = (value >> 1) ^ (word if value & 1 else 0)
            period += 1
            if value == 1 or period > 65535:
                break
        if period != 65535:
            fail(f"feedback 0x{word:04X} of router {router} has period {period}, not 65,535")
    print("lfsr-check: every feedback word is primitive, with feedback into bits 15:6 only")

    # Check one fixed point per identity, that the flip leaves it, and where it can join two ports
    # Ports hold the identity-0 sequence at fixed offsets until the write. Two ports join for good only if the
    # write finds one on the new fixed point and another on the value that steps to the flipped one.
    position = {}
    value = seed(0)
    for index in range(65535):
        position[value] = index
        value = plain_step(value, feedback[0], 0)
    offsets = [position[seed(port)] for port in range(16)]
    gaps = {(offsets[second] - offsets[first]) % 65535 for first in range(16) for second in range(16) if first != second}
    joining = []
    for router in range(8):
        for group in range(64):
            fixed = [value for value in range(65536) if plain_step(value, feedback[router], group) == value]
            if len(fixed) != 1:
                fail(f"identity ({group}, {router}) has {len(fixed)} fixed points")
            flipped = fixed[0] ^ 0x8000
            if step(fixed[0], feedback[router], group) != flipped:
                fail(f"identity ({group}, {router}) stays on its fixed point")
            before = [value for value in range(65536) if value != fixed[0] and plain_step(value, feedback[router], group) == flipped]
            if fixed[0] in position and before[0] in position:
                if (position[before[0]] - position[fixed[0]]) % 65535 in gaps:
                    joining.append((group, router))
    print("lfsr-check: each of the 512 identities has one fixed point, and the generator leaves it")
    print(f"lfsr-check: {len(joining)} identities can join two ports in a first write after reset, each in one cycle of 65,535: "
          + " ".join(f"({group}, {router})" for group, router in joining))

    # Check that the draw index is bits 6:1 of the present value
    for _ in range(args.samples):
        value = rng.getrandbits(16)
        router, group = rng.randrange(8), rng.randrange(64)
        if step(value, feedback[router], group) & 63 != (value >> 1) & 63:
            fail("bits 5:0 of the next value are not bits 6:1 of the present one")
    print("lfsr-check: the draw index is bits 6:1 of the present value for every identity")

    # Longest agreement of two routers of one group, from equal values and from random ones
    longest_group = 0
    for _ in range(args.samples):
        router_a, router_b = rng.sample(range(8), 2)
        group = rng.randrange(64)
        value_a = rng.getrandbits(16)
        value_b = value_a if rng.random() < 0.5 else rng.getrandbits(16)
        run = 0
        for _ in range(4000):
            run = run + 1 if (value_a & 63) == (value_b & 63) else 0
            longest_group = max(longest_group, run)
            value_a = step(value_a, feedback[router_a], group)
            value_b = step(value_b, feedback[router_b], group)
    if longest_group > 32:
        fail(f"two routers of one group drew alike for {longest_group} cycles in a row, over the bound of 32")
    print(f"lfsr-check: two routers of one group drew alike for at most {longest_group} cycles in a row "
          f"({args.samples} samples of 4,000 cycles)")

    # Longest agreement after a write that reaches two routers of one number in the same cycle
    longest_write = 0
    for router in range(8):
        for group_a in range(64):
            for group_b in range(group_a + 1, 64):
                value_a = value_b = rng.getrandbits(16)
                run = 0
                for _ in range(64):
                    if (value_a & 63) != (value_b & 63):
                        break
                    run += 1
                    value_a = step(value_a, feedback[router], group_a)
                    value_b = step(value_b, feedback[router], group_b)
                longest_write = max(longest_write, run)
    print(f"lfsr-check: after a common write, two routers of one number drew alike for at most {longest_write} "
          f"cycles (every pair of groups)")

    # Check that two ports of one router keep apart while IDENTITY is 0
    values = [seed(port) for port in range(16)]
    if len(set(values)) != 16:
        fail("two ports share a seed")
    for cycle in range(65535):
        values = [step(value, feedback[0], 0) for value in values]
        if len(set(values)) != 16:
            fail(f"two ports of one router hold the same value in cycle {cycle + 1}")
    print("lfsr-check: the 16 ports of a router hold 16 different values over a whole period of identity 0")
    print("lfsr-check: PASS")


if __name__ == "__main__":
    main()

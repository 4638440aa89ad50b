#!/usr/bin/env python3
"""Hand cases for the slot, tag and order rules of mvi_model, run with python3."""

import sys

from mvi_fp import CANONICAL_NAN, fma3, float_to_bits
from mvi_model import (ERROR_PLANE, ERROR_QUAD, ERROR_TAG, Block, Entry, Plane, Quad, bank_of, bits, make_tag, row_of,
                       run)

ONE = float_to_bits(1.0)
HALF = float_to_bits(0.5)


def value(number):
    return float_to_bits(float(number))


def setup(block, slot, components, mask=0b11, skip=(), offset=0):
    sent = [component for component in range(components) if component not in skip]
    for index, component in enumerate(sent):
        block.accept_plane(Plane(slot, component, mask, value(offset + component), ONE, ONE,
                                 first=index == 0, last=index == len(sent) - 1))


def quad(slot, view, count, destination=0, coverage=0b0001, last=True):
    return Quad(slot, view, coverage, destination, count, [(HALF, HALF)] * 4, last)


def values(results):
    return [result.value for _, quad_results in results for result in quad_results]


def expected(*bases):
    return [fma3(value(base), HALF, ONE, HALF, ONE) for base in bases]


# rules

def check_generation(block_class):
    block = block_class()
    setup(block, 5, 4)
    block.accept_quad(quad(5, 0, 4))
    block.accept_quad(quad(5, 1, 4))
    assert values(block.issue()) == expected(0, 1, 2, 3) * 2
    assert block.credits == [5] and block.errors == 0

    # second use without component 2: the stale row must not match
    setup(block, 5, 4, skip={2}, offset=10)
    block.accept_quad(quad(5, 0, 4))
    block.accept_quad(quad(5, 1, 4))
    assert values(block.issue()) == expected(10, 11) + [CANONICAL_NAN] + expected(13) + \
        expected(10, 11) + [CANONICAL_NAN] + expected(13)
    assert block.credits == [5, 5] and block.errors == ERROR_TAG


def check_scrub(block_class):
    block = block_class()
    setup(block, 9, 4)
    block.accept_quad(quad(9, 0, 4))
    block.accept_quad(quad(9, 1, 0, coverage=0))
    assert len(values(block.issue())) == 4 and block.credits == [9]

    # rows keep their data through reset, and the generation bit restarts at 0
    block.reset()
    setup(block, 9, 4, skip={3}, offset=20)
    block.accept_quad(quad(9, 0, 4))
    block.accept_quad(quad(9, 1, 0, coverage=0))
    assert values(block.issue()) == expected(20, 21, 22) + [CANONICAL_NAN]
    assert block.errors == ERROR_TAG


def check_return_waits_for_planes(block_class):
    block = block_class()
    block.accept_quad(quad(12, 0, 2))
    block.accept_quad(quad(12, 1, 2))
    assert block.issue() == [] and block.credits == []
    block.accept_plane(Plane(12, 0, 0b11, value(0), ONE, ONE, first=True))
    assert block.issue() == [] and block.credits == []
    block.accept_plane(Plane(12, 1, 0b11, value(1), ONE, ONE, last=True))
    assert values(block.issue()) == expected(0, 1) * 2
    assert block.credits == [12]


def check_view_select(block_class):
    block = block_class()
    block.accept_plane(Plane(30, 0, 0b01, value(4), ONE, ONE, first=True))
    block.accept_plane(Plane(30, 0, 0b10, value(8), ONE, ONE))
    block.accept_plane(Plane(30, 1, 0b11, value(6), ONE, ONE, last=True))
    block.accept_quad(quad(30, 0, 2))
    block.accept_quad(quad(30, 1, 2))
    assert values(block.issue()) == expected(4, 6, 8, 6)
    assert block.errors == 0


def check_marker_only_view(block_class):
    block = block_class()
    setup(block, 20, 2)
    block.accept_quad(quad(20, 1, 2, coverage=0))
    assert block.credits == []
    block.accept_quad(quad(20, 0, 2, last=False))
    block.accept_quad(quad(20, 0, 2, coverage=0))
    assert len(values(block.issue())) == 2
    assert block.credits == [20] and not block.parked


def check_plane_errors(block_class):
    block = block_class()
    block.accept_plane(Plane(40, 0, 0b11, value(1), ONE, ONE, first=True))
    block.accept_plane(Plane(40, 0, 0b00, value(2), ONE, ONE))
    block.accept_plane(Plane(40, 1, 0b11, value(3), ONE, ONE, last=True))
    block.accept_plane(Plane(40, 1, 0b11, value(5), ONE, ONE, first=True, last=True))
    assert block.errors == ERROR_PLANE
    reserved = quad(40, 0, 2)
    reserved.reserved = 0b01
    block.accept_quad(reserved)
    block.accept_quad(quad(40, 1, 2))
    assert values(block.issue()) == expected(1, 3) * 2
    assert block.errors == ERROR_PLANE | ERROR_QUAD


def check_destination_order(block_class):
    planes = [Entry(Plane(3, 0, 0b11, value(1), ONE, ONE, first=True, last=True)),
              Entry(Plane(4, 0, 0b11, value(2), ONE, ONE, first=True, last=True))]
    quads = [Entry(quad(4, 0, 1, destination=7)), Entry(quad(3, 0, 1, destination=7)),
             Entry(quad(3, 1, 1, destination=8)), Entry(quad(4, 1, 1, destination=8))]
    block = block_class()
    results, credits, errors, _ = run(planes, quads, "quads", block)
    assert [len(quad_results) for quad_results in results] == [1, 1, 1, 1]
    assert credits[3] == 1 and credits[4] == 1 and errors == 0

    # slot 4 planes arrive last, so its quad on destination 7 holds the younger one of slot 3
    block = block_class()
    setup(block, 3, 1)
    block.accept_quad(quad(4, 0, 1, destination=7))
    block.accept_quad(quad(3, 0, 1, destination=7))
    block.accept_quad(quad(3, 1, 1, destination=8))
    assert [index for index, _ in block.issue()] == [2]
    setup(block, 4, 1)
    assert [index for index, _ in block.issue()] == [0, 1]


def check_address_map(block_class):
    assert bank_of(5, 3) == 0 and bank_of(0, 9) == 1 and bank_of(63, 15) == 6
    assert row_of(5, 9, 1) == (5 << 2) | 2 | 1
    plane = Plane(63, 15, 0b10, 0xDEADBEEF, 1, 2, first=True)
    assert Plane.decode(plane.encode()) == plane
    sample = Quad(1, 1, 0b1010, 63, 0, [(1, 2), (3, 4), (5, 6), (7, 8)], True, 0b11)
    assert Quad.decode(sample.encode()) == sample and sample.components == 16


def send(block, slot, planes):
    for index, (component, mask, base) in enumerate(planes):
        block.accept_plane(Plane(slot, component, mask, value(base), ONE, ONE,
                                 first=index == 0, last=index == len(planes) - 1))


def retire(block, slot):
    block.accept_quad(quad(slot, 0, 1, coverage=0))
    block.accept_quad(quad(slot, 1, 1, coverage=0))
    block.issue()


def read_both(block, slot, count):
    block.accept_quad(quad(slot, 0, count))
    block.accept_quad(quad(slot, 1, count))
    return values(block.issue())


# planes of components 1 and 2 sent by the current primitive, and the base each view must read (None for NaN)
VIEW_MASKS = {
    "11": ([(0b11, 30)], (30, 30)),
    "01 and 10": ([(0b01, 10), (0b10, 20)], (10, 20)),
    "01 only": ([(0b01, 10)], (10, None)),
    "10 only": ([(0b10, 20)], (None, 20)),
    "none": ([], (None, None)),
}


def check_view_masks(block_class):
    for name, (masks, bases) in VIEW_MASKS.items():
        block = block_class()

        # two uses back, component 1 as a pair and component 2 shared, so both rows of 1 and row 0 of 2 are stale
        send(block, 14, [(0, 0b11, 100), (1, 0b01, 101), (1, 0b10, 201), (2, 0b11, 102)])
        retire(block, 14)
        send(block, 14, [(0, 0b11, 110)])
        retire(block, 14)

        planes = [(0, 0b11, 120)] + [(component, mask, base + component)
                                      for component in (1, 2) for mask, base in masks]
        send(block, 14, planes)
        want = []
        for view in (0, 1):
            want += expected(120)
            for component in (1, 2):
                want += [CANONICAL_NAN] if bases[view] is None else expected(bases[view] + component)
        assert read_both(block, 14, 3) == want, f"planes {name}"
        assert block.errors == (ERROR_TAG if None in bases else 0), f"ERROR after planes {name}"


def check_m1(block_class):
    block = block_class()
    send(block, 33, [(0, 0b11, 1), (1, 0b11, 2), (2, 0b11, 3)])
    retire(block, 33)
    send(block, 33, [(0, 0b11, 11), (2, 0b11, 13)])
    retire(block, 33)
    send(block, 33, [(0, 0b11, 21), (2, 0b11, 23)])
    assert read_both(block, 33, 3) == (expected(21) + [CANONICAL_NAN] + expected(23)) * 2
    assert block.errors == ERROR_TAG


def check_m2(block_class):
    block = block_class()
    send(block, 34, [(0, 0b11, 1), (1, 0b01, 2), (1, 0b10, 3)])
    retire(block, 34)
    send(block, 34, [(0, 0b11, 11)])
    retire(block, 34)
    send(block, 34, [(0, 0b11, 21), (1, 0b01, 22)])
    assert read_both(block, 34, 2) == expected(21, 22, 21) + [CANONICAL_NAN]
    assert block.errors == ERROR_TAG


def check_reset_mid_primitive(block_class):
    block = block_class()
    for component, mask, base in [(0, 0b11, 1), (1, 0b01, 2), (1, 0b10, 3), (2, 0b10, 4)]:
        block.accept_plane(Plane(9, component, mask, value(base), ONE, ONE, first=component == 0))
    block.reset()

    # the next primitive leaves out 0 and 1 and sends 2 with mask 11, so view 1 reads it at view-select 0
    send(block, 9, [(2, 0b11, 12), (3, 0b11, 13)])
    assert read_both(block, 9, 4) == ([CANONICAL_NAN] * 2 + expected(12, 13)) * 2
    assert block.errors == ERROR_TAG


CHECKS = [check_generation, check_scrub, check_return_waits_for_planes, check_view_select,
          check_marker_only_view, check_plane_errors, check_destination_order, check_address_map,
          check_view_masks, check_m1, check_m2, check_reset_mid_primitive]


# blocks with one rule broken, each must be caught by the check named with it

class DependenceOnEitherHalf(Block):
    def accept_plane(self, plane):
        state = self.slots[plane.slot]
        dropped = plane.mask == 0 or state.resident
        super().accept_plane(plane)
        if not dropped and plane.mask == 0b01:
            state.dependence |= 1 << plane.component


# the rule of release 1.0: generation bit only, with the dependence bit set by either half of a pair
class Release10(DependenceOnEitherHalf):
    def read(self, slot, component, view):
        state = self.slots[slot]
        view_select = view & (state.dependence >> component) & 1
        word = self.banks[bank_of(slot, component)][row_of(slot, component, view_select)]
        tag = word >> 96
        if (tag & 0xFFF) != make_tag(state.generation, slot, component, 0) or not (tag >> (12 + view)) & 1:
            self.errors |= ERROR_TAG
            return None
        return bits(word, 0, 32), bits(word, 32, 32), bits(word, 64, 32)


class WrittenKeptAtReturn(Block):
    def try_return(self, slot):
        written = self.slots[slot].written
        super().try_return(slot)
        self.slots[slot].written = written


class DependenceKeptAtReset(Block):
    def reset(self):
        kept = [state.dependence for state in getattr(self, "slots", [])]
        super().reset()
        for state, dependence in zip(self.slots, kept):
            state.dependence = dependence


class CountOnlyReads(Block):
    def try_return(self, slot):
        state = self.slots[slot]
        parked = list(state.outstanding)
        state.outstanding = [0, 0]
        super().try_return(slot)
        state.outstanding = parked


class NoDependenceMask(Block):
    def accept_plane(self, plane):
        super().accept_plane(plane)
        self.slots[plane.slot].dependence = 0


class ParkEmptyQuads(Block):
    def issue(self):
        done = []
        held = set()
        waiting = []
        for index, quad in self.parked:
            if quad.destination in held or not self.slots[quad.slot].resident:
                held.add(quad.destination)
                waiting.append((index, quad))
                continue
            done.append((index, self.execute(quad)))
            self.slots[quad.slot].outstanding[quad.view] -= len(quad.covered())
            self.try_return(quad.slot)
        self.parked = waiting
        return done


BROKEN = [
    (Release10, check_view_masks),
    (Release10, check_m1),
    (Release10, check_m2),
    (DependenceOnEitherHalf, check_view_masks),
    (DependenceOnEitherHalf, check_m2),
    (WrittenKeptAtReturn, check_generation),
    (WrittenKeptAtReturn, check_m1),
    (DependenceKeptAtReset, check_reset_mid_primitive),
    (CountOnlyReads, check_return_waits_for_planes),
    (NoDependenceMask, check_view_select),
    (ParkEmptyQuads, check_marker_only_view),
]


def main():
    passed = 0
    failed = 0
    for check in CHECKS:
        try:
            check(Block)
            passed += 1
        except AssertionError as error:
            failed += 1
            print(f"FAIL {check.__name__}: {error}")

    for broken, check in BROKEN:
        try:
            check(broken)
        except AssertionError:
            passed += 1
            continue
        failed += 1
        print(f"FAIL {check.__name__} accepts {broken.__name__}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

"""Transaction-level model of the mvi block: plane store, slot scoreboard, tag check and result order."""

from dataclasses import dataclass, field

from mvi_fp import CANONICAL_NAN, fma3

BANKS = 8
ROWS = 256
SLOTS = 64
QUAD_TABLE = 128

ERROR_TAG = 1 << 0
ERROR_PLANE = 1 << 1
ERROR_QUAD = 1 << 2
ERROR_CREDIT = 1 << 3


class Deadlock(Exception):
    pass


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


@dataclass
class Plane:
    slot: int
    component: int
    mask: int
    base: int
    d1: int
    d2: int
    first: bool = False
    last: bool = False

    def encode(self):
        word = self.base | (self.d1 << 32) | (self.d2 << 64)
        word |= self.slot << 96
        word |= self.component << 102
        word |= self.mask << 106
        word |= int(self.first) << 108
        word |= int(self.last) << 109
        return word

    @classmethod
    def decode(cls, word):
        return cls(slot=bits(word, 96, 6), component=bits(word, 102, 4), mask=bits(word, 106, 2),
                   base=bits(word, 0, 32), d1=bits(word, 32, 32), d2=bits(word, 64, 32),
                   first=bool(bits(word, 108, 1)), last=bool(bits(word, 109, 1)))


@dataclass
class Quad:
    slot: int
    view: int
    coverage: int
    destination: int
    count: int
    pixels: list = field(default_factory=lambda: [(0, 0)] * 4)
    last: bool = False
    reserved: int = 0

    @property
    def components(self):
        return self.count if self.count else 16

    def covered(self):
        return [pixel for pixel in range(4) if (self.coverage >> pixel) & 1]

    def encode(self):
        word = 0
        for pixel, (i, j) in enumerate(self.pixels):
            word |= i << (64 * pixel)
            word |= j << (64 * pixel + 32)
        word |= self.slot << 256
        word |= self.view << 262
        word |= self.coverage << 263
        word |= self.destination << 267
        word |= int(self.last) << 273
        word |= (self.count & 0xF) << 274
        word |= self.reserved << 278
        return word

    @classmethod
    def decode(cls, word):
        pixels = [(bits(word, 64 * p, 32), bits(word, 64 * p + 32, 32)) for p in range(4)]
        return cls(slot=bits(word, 256, 6), view=bits(word, 262, 1), coverage=bits(word, 263, 4),
                   destination=bits(word, 267, 6), count=bits(word, 274, 4), pixels=pixels,
                   last=bool(bits(word, 273, 1)), reserved=bits(word, 278, 2))


@dataclass
class Result:
    destination: int
    pixel: int
    component: int
    value: int

    @property
    def tag(self):
        return (self.destination << 6) | (self.pixel << 4) | self.component

    def encode(self):
        return (self.tag << 32) | self.value


@dataclass
class SlotState:
    dependence: int = 0
    written: int = 0
    generation: int = 0
    loading: bool = False
    resident: bool = False
    outstanding: list = field(default_factory=lambda: [0, 0])
    marker: list = field(default_factory=lambda: [False, False])


def bank_of(slot, component):
    return ((component & 7) + (slot & 7)) % BANKS


def row_of(slot, component, view_select):
    return (slot << 2) | ((component >> 3) << 1) | view_select


def make_tag(generation, slot, component, mask):
    return 1 | (generation << 1) | (slot << 2) | (component << 8) | (mask << 12)


class Block:
    """Plane store, scoreboard and lanes, one transaction at a time."""

    def __init__(self):
        self.banks = [[0] * ROWS for _ in range(BANKS)]
        self.reset()

    def reset(self):
        # the scrub writes an invalid tag and leaves the data
        for bank in self.banks:
            for row in range(ROWS):
                bank[row] &= (1 << 96) - 1
        self.slots = [SlotState() for _ in range(SLOTS)]
        self.parked = []
        self.errors = 0
        self.credits = []
        self.accepted = 0

    # plane link

    def accept_plane(self, plane):
        state = self.slots[plane.slot]
        if plane.mask == 0:
            self.errors |= ERROR_PLANE
            if plane.last and not state.resident:
                state.loading = False
                state.resident = True
            self.try_return(plane.slot)
            return
        if state.resident:
            self.errors |= ERROR_PLANE
            return

        state.loading = True
        view_select = 1 if plane.mask == 0b10 else 0
        if view_select:
            state.dependence |= 1 << plane.component
        else:
            state.written |= 1 << plane.component
        tag = make_tag(state.generation, plane.slot, plane.component, plane.mask)
        word = plane.base | (plane.d1 << 32) | (plane.d2 << 64) | (tag << 96)
        self.banks[bank_of(plane.slot, plane.component)][row_of(plane.slot, plane.component, view_select)] = word

        if plane.last:
            state.loading = False
            state.resident = True
        self.try_return(plane.slot)

    # quad link

    def accept_quad(self, quad):
        if len(self.parked) >= QUAD_TABLE:
            raise Deadlock("quad table full")
        state = self.slots[quad.slot]
        if quad.reserved:
            self.errors |= ERROR_QUAD
        state.outstanding[quad.view] += len(quad.covered())
        if quad.last:
            state.marker[quad.view] = True
        self.parked.append((self.accepted, quad))
        self.accepted += 1
        self.try_return(quad.slot)

    # issue and lanes

    def read(self, slot, component, view):
        state = self.slots[slot]
        view_select = view & (state.dependence >> component) & 1
        current = (state.dependence if view_select else state.written) >> component & 1
        word = self.banks[bank_of(slot, component)][row_of(slot, component, view_select)]
        tag = word >> 96
        mask = bits(tag, 12, 2)
        if not current or bits(tag, 2, 6) != slot or bits(tag, 8, 4) != component or not (mask >> view) & 1:
            self.errors |= ERROR_TAG
            return None
        return bits(word, 0, 32), bits(word, 32, 32), bits(word, 64, 32)

    def execute(self, quad):
        results = []
        for pixel in quad.covered():
            i, j = quad.pixels[pixel]
            for component in range(quad.components):
                plane = self.read(quad.slot, component, quad.view)
                if plane is None:
                    value = CANONICAL_NAN
                else:
                    base, d1, d2 = plane
                    value = fma3(base, i, d1, j, d2)
                results.append(Result(quad.destination, pixel, component, value))
        return results

    def issue(self):
        """Run every parked quad that may run; returns (acceptance index, results) in issue order."""
        done = []
        held = set()
        waiting = []
        for index, quad in self.parked:
            # a quad without coverage has no results, so it neither waits for planes nor holds its destination
            if not quad.coverage:
                done.append((index, []))
                continue
            if quad.destination in held or not self.slots[quad.slot].resident:
                held.add(quad.destination)
                waiting.append((index, quad))
                continue
            done.append((index, self.execute(quad)))
            self.slots[quad.slot].outstanding[quad.view] -= len(quad.covered())
            self.try_return(quad.slot)
        self.parked = waiting
        return done

    # slot return

    def try_return(self, slot):
        state = self.slots[slot]
        retired = all(state.marker[view] and state.outstanding[view] == 0 for view in (0, 1))
        if not (state.resident and retired):
            return
        state.resident = False
        state.loading = False
        state.dependence = 0
        state.written = 0
        state.marker = [False, False]
        state.generation ^= 1
        self.credits.append(slot)


@dataclass
class Entry:
    """One line of a stimulus file: a plane or quad with its idle cycles and use."""
    item: object
    idle: int = 0
    use: int = 0


def run(planes, quads, policy="planes", block=None):
    """Drive the block as the bench does: file order per link, a use-u item waits for u credits of its slot.

    policy picks which link goes first when both may move: "planes", "quads" or a random.Random.
    Returns (results per quad in file order, credits per slot, error bits, most quads parked at once).
    """
    block = block or Block()
    first_index = block.accepted
    seen = [0] * SLOTS
    results = [None] * len(quads)
    plane_next = 0
    quad_next = 0
    peak = 0

    while plane_next < len(planes) or quad_next < len(quads):
        plane_ok = plane_next < len(planes)
        if plane_ok:
            entry = planes[plane_next]
            plane_ok = seen[entry.item.slot] >= entry.use
        quad_ok = quad_next < len(quads) and len(block.parked) < QUAD_TABLE
        if quad_ok:
            entry = quads[quad_next]
            quad_ok = seen[entry.item.slot] >= entry.use
        if not plane_ok and not quad_ok:
            raise Deadlock(f"stuck at plane {plane_next} and quad {quad_next} with {len(block.parked)} parked")

        if policy == "planes":
            take_plane = plane_ok
        elif policy == "quads":
            take_plane = not quad_ok
        else:
            take_plane = plane_ok and (not quad_ok or policy.random() < 0.5)

        if take_plane:
            block.accept_plane(planes[plane_next].item)
            plane_next += 1
        else:
            block.accept_quad(quads[quad_next].item)
            quad_next += 1
            peak = max(peak, len(block.parked))

        for index, quad_results in block.issue():
            results[index - first_index] = quad_results
        for slot in block.credits:
            seen[slot] += 1
        block.credits = []

    if block.parked:
        raise Deadlock(f"{len(block.parked)} quads never found their planes")
    return results, seen, block.errors, peak

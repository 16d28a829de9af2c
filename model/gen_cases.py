import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rtu_reference as ref  # noqa: E402

MACS = 12
CYCLES_PER_DEST = -(-ref.PRODUCTS // MACS)

# bench operations
OP_PACKET = 1
OP_IDLE = 2
OP_DRAIN = 3
OP_RESET = 4
OP_SEGMENT = 5
OP_READY = 6
OP_INGRESS = 7
OP_DEST_WINDOW = 8
OP_WATCH = 9
OP_BLOCK_BEGIN = 10
OP_BLOCK_END = 11
OP_WATCHDOG = 12
OP_TEST_MODE = 13
OP_EXPECT = 14
OP_END = 15

MIN_RESET_HALVES = 16  # eight clk cycles
MAX_OPERATIONS = 16384  # bench arrays
MAX_WATCH = 64


def reset_plan(rst, gather, noisy=False):
    """Bench encoding of the fall and rise of rst_n and gather_rst_n, in half cycles."""
    plan = int(noisy) << 66
    for bit, pulse in enumerate((rst, gather)):
        if pulse is not None:
            fall, rise = pulse
            plan |= (fall << (32 * bit)) | (rise << (32 * bit + 16)) | (1 << (64 + bit))
    return plan


class Case:
    """One bench run: the operations the bench executes and the results it expects."""

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.random = random.Random(seed)
        self.model = ref.Cluster()
        self.operations = []
        self.results = []
        self.segment_op = None
        self.segment_first = 0
        self.weights_dirty = False
        self.reset_armed = False
        self.estimate = 0
        self.next_tag = 0
        self.awaiting_packet = True
        self.power_up_plan = reset_plan((0, MIN_RESET_HALVES), None)
        self.operations.append([OP_WATCHDOG, 0, 0, 0, 0, 0])
        self.segment()

    # OPERATIONS

    def _op(self, code, argument=0, kind=0, dest=0, rtype=0, data=0):
        # The bench sends a packet in the first cycle in which ing_active is high, so nothing
        # that takes a cycle may come between a reset and the first packet.
        if code == OP_PACKET:
            self.awaiting_packet = False
        elif code in (OP_IDLE, OP_DRAIN, OP_RESET, OP_TEST_MODE, OP_END):
            assert not self.awaiting_packet, f"{self.name}: no packet right after a reset"
        self.operations.append([code, argument, kind, dest, rtype, data])

    def packet(self, kind, dest, rtype=0, data=0):
        if kind == ref.CONFIG and dest >> 12 == 0:
            assert not self.reset_armed, "a weight write may be cut by the reset"
            self.weights_dirty = True
        state = self.model.slots[dest % ref.SLOTS] if kind in (ref.EDGE, ref.CLOSE) else None
        result, error = self.model.packet(kind, dest, rtype, data)
        if result is not None:
            self.results.append(result)
            self.estimate += CYCLES_PER_DEST + 4
        opens = kind in (ref.EDGE, ref.CLOSE) and not error and (state is None or state[0] == "closed")
        self._op(OP_PACKET, int(error) | (int(opens) << 1), kind, dest, rtype, data)
        self.estimate += 1

    def edge(self, dest, rtype, feature):
        self.packet(ref.EDGE, dest, rtype, ref.data_of(feature))

    def close(self, dest):
        self.packet(ref.CLOSE, dest)

    def destination(self, dest, edges):
        for rtype, feature in edges:
            self.edge(dest, rtype, feature)
        self.close(dest)

    def idle(self, cycles):
        if cycles > 0:
            self._op(OP_IDLE, cycles)
            self.estimate += cycles

    def ready(self, percent, duration=0, expect_blocked=False):
        self._op(OP_READY, percent | (duration << 8) | (int(expect_blocked) << 31))
        self.estimate += duration

    def block_begin(self):
        self._op(OP_BLOCK_BEGIN)

    def block_end(self, cycles):
        self._op(OP_BLOCK_END, cycles)

    def ingress_window(self, packets):
        self._op(OP_INGRESS, packets)

    def dest_window(self, first, count):
        self._op(OP_DEST_WINDOW, first | (count << 16))

    def watch(self, expected):
        """The cycles of the next ing_credit pulses, counted from the first of them."""
        assert 0 < len(expected) <= MAX_WATCH
        self._op(OP_WATCH, len(expected))
        for cycle in expected:
            self._op(OP_EXPECT, cycle)

    def drain(self):
        self._op(OP_DRAIN, int(self.model.error) | (len(self.results) << 8))
        self.weights_dirty = False

    def power_up(self, rst=(0, MIN_RESET_HALVES), gather=None):
        """The inputs held low from time zero and the half cycle after the first rising edge at
        which each rises; an input given as None is high from the start."""
        assert rst or gather
        for pulse in (rst, gather):
            assert pulse is None or pulse[1] >= MIN_RESET_HALVES
        self.power_up_plan = reset_plan(rst, gather)

    def reset(self, delay, rst=(0, MIN_RESET_HALVES), gather=None, skewed=False, noisy=False):
        """Reset after delay cycles; the packets that follow until restart() may or may not be sent.

        rst and gather are the fall and rise of rst_n and gather_rst_n in half cycles after the
        rising edge where the sequence starts, or None for an input that stays high. Even half
        cycles fall on a quarter period after a rising edge, odd ones three quarters after. A
        skewed fall comes at a random phase from a quarter to three quarters of its cycle, so it
        needs one half cycle more to keep the minimum length. With noisy, the gather engine
        offers rubbish in its own reset instead of dropping ing_valid.
        """
        assert not self.weights_dirty, "a weight write may be cut by the reset"
        assert rst or gather
        for pulse in (rst, gather):
            if pulse is not None:
                fall, rise = pulse
                assert rise - 2 * (fall // 2) >= MIN_RESET_HALVES + int(skewed), f"{self.name}: reset {pulse} below eight cycles"
        self._op(OP_RESET, delay | (int(skewed) << 31), data=reset_plan(rst, gather, noisy))
        self.reset_armed = True
        self.estimate += delay + max(pulse[1] for pulse in (rst, gather) if pulse) // 2 + 16

    def test_mode(self):
        """After a drain: clk stopped high, a reset under test_mode on scan_clk, then a reset back to clk."""
        assert not self.weights_dirty, "a weight write may be cut by the reset"
        self._op(OP_TEST_MODE)
        self.estimate += 400
        self.restart()

    def restart(self):
        self.model.reset()
        self.reset_armed = False
        self.awaiting_packet = True
        self.segment()

    def segment(self):
        self._close_segment()
        self.segment_op = len(self.operations)
        self.segment_first = len(self.results)
        self._op(OP_SEGMENT)

    def _close_segment(self):
        if self.segment_op is not None:
            count = len(self.results) - self.segment_first
            self.operations[self.segment_op][1] = self.segment_first | (count << 16)

    # CONFIGURATION

    def weight_row(self, owner, row, values):
        self.packet(ref.CONFIG, (owner << 6) | row, 0, ref.data_of(values))

    def weights(self, generator):
        for owner in range(ref.SLICES):
            for row in range(ref.ROWS):
                self.weight_row(owner, row, [generator(owner, row, j) for j in range(ref.LANES)])

    def shifts(self, owner, first, second):
        self.packet(ref.CONFIG, 0x1000 | owner, 0, first | (second << 4))

    def type_map(self, mapping):
        data = 0
        for rtype, (owner, type_slot) in enumerate(mapping):
            data |= ((owner << 1) | type_slot) << (4 * rtype)
        self.packet(ref.CONFIG, 0x2000, 0, data)

    def reducer_shift(self, shift):
        self.packet(ref.CONFIG, 0x3000, 0, shift)

    # STIMULUS HELPERS

    def feature(self, spread=40):
        return [max(-128, min(127, int(round(self.random.gauss(0, spread))))) for _ in range(ref.LANES)]

    def full_range_feature(self):
        return [self.random.randint(-128, 127) for _ in range(ref.LANES)]

    def random_edges(self, count, types=range(ref.TYPES), spread=40):
        types = list(types)
        return [(self.random.choice(types), self.feature(spread)) for _ in range(count)]

    def index(self, slot):
        """A destination index on a slot, with a fresh tag."""
        self.next_tag = (self.next_tag + 1 + self.random.randrange(7)) % 512
        return (self.next_tag << 7) | slot

    def random_weights(self, spread=24):
        self.weights(lambda owner, row, j: max(-128, min(127, int(round(self.random.gauss(0, spread))))))

    # OUTPUT

    def write(self, folder):
        self._close_segment()
        self._op(OP_END)
        self.estimate += 200
        limit = 2 * self.estimate + 5000
        assert len(self.operations) <= MAX_OPERATIONS, f"{self.name}: {len(self.operations)} operations"
        self.operations[0][1] = limit
        self.operations[0][5] = len(self.results) | (self.power_up_plan << 128)

        generated = f"// Generated by model/gen_cases.py (case {self.name}, seed {self.seed}) from model/rtu_reference.py; do not edit."
        with open(os.path.join(folder, f"{self.name}.ops.hex"), "w") as handle:
            handle.write(generated + "\n")
            for code, argument, kind, dest, rtype, data in self.operations:
                word = (code << 312) | (argument << 280) | (kind << 276) | (dest << 260) | (rtype << 256) | data
                handle.write(f"{word:080x}\n")
        with open(os.path.join(folder, f"{self.name}.results.hex"), "w") as handle:
            handle.write(generated + "\n")
            for dest, data in self.results:
                handle.write(f"{(dest << 256) | data:068x}\n")
            handle.write("f" * 68 + "\n")
        return len(self.operations), len(self.results), limit


# RUNS

def workload(case):
    """Sustained traffic: long destinations for the ingress rate, then short ones for the destination rate."""
    case.ready(100)
    case.random_weights()
    for owner in range(ref.SLICES):
        case.shifts(owner, 3, 3)
    case.reducer_shift(7)

    slot = 0
    long_edges = CYCLES_PER_DEST + 2
    for number in range(17):
        if number == 1:
            case.ingress_window(16 * (long_edges + 1))
        case.destination(case.index(slot), case.random_edges(long_edges))
        slot += 1

    first_result = len(case.results)
    for number in range(70):
        if number == 0:
            case.dest_window(first_result + 3, 64)
        case.destination(case.index(slot), case.random_edges(case.random.randint(40, 56)))
        slot += 1

    case.drain()


def traffic(case):
    """Random traffic with back-pressure, slot reuse and configuration among open destinations."""
    case.ready(70)
    case.random_weights(40)
    mapping = [(case.random.randrange(8), case.random.randrange(2)) for _ in range(ref.TYPES)]
    mapping[3] = mapping[11]
    case.type_map(mapping)
    for owner in range(ref.SLICES):
        case.shifts(owner, case.random.randrange(9), case.random.randrange(9))
    case.reducer_shift(case.random.randrange(4, 12))

    pool = case.random.sample(range(ref.SLOTS), 10)
    for number in range(56):
        dest = case.index(case.random.choice(pool))
        count = case.random.choice([0, 1, 1, 2, 3, 5, 8, 13, 20, 34])
        edges = case.random_edges(count, spread=case.random.choice([20, 40, 90]))
        split = case.random.randrange(count + 1)
        for rtype, feature in edges[:split]:
            case.edge(dest, rtype, feature)
            if case.random.random() < 0.1:
                case.idle(case.random.randint(1, 6))

        # configuration between the edges of an open destination
        if number % 9 == 4:
            choice = case.random.randrange(4)
            if choice == 0:
                owner = case.random.randrange(8)
                for row in case.random.sample(range(ref.ROWS), 3):
                    case.weight_row(owner, row, case.full_range_feature())
            elif choice == 1:
                case.shifts(case.random.randrange(8), case.random.randrange(16), case.random.randrange(16))
            elif choice == 2:
                mapping = [(case.random.randrange(8), case.random.randrange(2)) for _ in range(ref.TYPES)]
                case.type_map(mapping)
            else:
                case.reducer_shift(case.random.randrange(12))

        for rtype, feature in edges[split:]:
            case.edge(dest, rtype, feature)
        case.close(dest)

        if number % 11 == 6:
            case.ready(0, case.random.randint(100, 400))
        elif number % 7 == 3:
            case.ready(case.random.choice([20, 50, 90, 100]))
        if case.random.random() < 0.2:
            case.idle(case.random.randint(1, 40))

    case.drain()


def full(case):
    """Credits run out behind a closed slot, then all 128 slots fill."""
    case.ready(100)
    case.random_weights()
    for owner in range(ref.SLICES):
        case.shifts(owner, 2, 2)
    case.reducer_shift(6)
    case.drain()

    # slot 0 closed while the node store takes nothing
    case.ready(0, 2500, expect_blocked=True)
    case.block_begin()
    case.destination(0x0000, case.random_edges(2))
    case.destination(0x0080, case.random_edges(3))
    for slot in range(1, 8):
        case.destination(case.index(slot), case.random_edges(1))
    case.block_end(1500)
    case.drain()

    # every slot open at once, then closed in another order, then reused
    case.block_begin()
    opened = []
    for slot in range(ref.SLOTS):
        dest = case.index(slot)
        opened.append(dest)
        for rtype, feature in case.random_edges(1 + slot % 3):
            case.edge(dest, rtype, feature)
    case.random.shuffle(opened)
    for dest in opened:
        case.close(dest)
    for number, dest in enumerate(opened):
        case.destination(case.index(dest % ref.SLOTS), case.random_edges(2 if number < 12 else 1))
    case.block_end(100)
    case.drain()


def config(case):
    """Configuration writes behind 128 destinations in flight, one of them still open."""
    case.ready(80)
    case.random_weights()
    for owner in range(ref.SLICES):
        case.shifts(owner, 2, 1)
    case.reducer_shift(6)

    # slots 1 to 127 open, then the open destination on slot 0, then the closes
    case.block_begin()
    opened = []
    for slot in range(1, ref.SLOTS):
        dest = case.index(slot)
        opened.append(dest)
        for rtype, feature in case.random_edges(case.random.randint(1, 4)):
            case.edge(dest, rtype, feature)
    open_dest = case.index(0)
    for rtype, feature in case.random_edges(3):
        case.edge(open_dest, rtype, feature)
    case.random.shuffle(opened)
    for dest in opened:
        case.close(dest)

    case.reducer_shift(3)
    for owner in range(ref.SLICES):
        case.shifts(owner, case.random.randrange(5), case.random.randrange(5))
    case.type_map([((t + 3) % 8, (t // 8) & 1) for t in range(ref.TYPES)])
    for owner in (0, 5):
        for row in range(0, ref.ROWS, 5):
            case.weight_row(owner, row, case.full_range_feature())

    for rtype, feature in case.random_edges(4):
        case.edge(open_dest, rtype, feature)
    case.close(open_dest)
    case.block_end(1000)

    for slot in range(1, 9):
        case.destination(case.index(slot), case.random_edges(case.random.randint(1, 6)))
    case.drain()

    # writes behind destination 5 while the node store holds its result
    case.ready(0, 300)
    case.destination(0x0005, case.random_edges(3))
    case.reducer_shift(4)
    case.destination(0x0006, case.random_edges(3))
    case.drain()
    case.ready(0, 300)
    case.destination(0x0085, [(3, case.feature()), (4, case.feature())])
    mapping = list(case.model.type_map)
    mapping[3], mapping[4] = mapping[4], (7, 1)
    case.type_map(mapping)
    case.destination(0x0086, [(3, case.feature()), (4, case.feature())])
    case.drain()

    # a type-map write between the edges of an open destination splits it
    case.ready(100)
    split = case.index(9)
    for rtype in (3, 4, 12, 3):
        case.edge(split, rtype, case.feature())
    mapping = list(case.model.type_map)
    mapping[3], mapping[12] = (0, 0), mapping[3]
    case.type_map(mapping)
    for rtype in (3, 12, 4):
        case.edge(split, rtype, case.feature())
    case.close(split)
    case.destination(case.index(10), case.random_edges(4))
    case.drain()


def protocol(case):
    """Packets outside the protocol, one case between resets, so that each sets the sticky flag anew."""
    # both inputs low from a random start, gather_rst_n released one and a half cycles later
    case.power_up(rst=(0, MIN_RESET_HALVES), gather=(0, MIN_RESET_HALVES + 3))
    case.ready(100)
    case.random_weights()
    case.reducer_shift(8)
    case.destination(case.index(1), case.random_edges(4))
    case.drain()

    # Resets alternate between the two inputs, so that each must clear the flag at once.
    resets = [0]

    def next_case():
        if resets[0] % 2:
            case.reset(case.random.randint(0, 5), rst=None, gather=(0, MIN_RESET_HALVES))
        else:
            case.reset(case.random.randint(0, 5))
        resets[0] += 1
        case.restart()
        case.reducer_shift(8)

    # edge for a slot open under another index
    case.edge(0x0005, 2, case.feature())
    case.edge(0x0005, 9, case.feature())
    case.edge(0x0085, 2, case.feature())
    case.edge(0x0005, 4, case.feature())
    case.close(0x0005)
    case.destination(0x0085, case.random_edges(2))
    case.drain()
    next_case()

    # destination 133 opens slot 5, nine edges of 5 follow as fast as credits allow
    case.edge(0x0085, 6, case.feature())
    for number in range(9):
        case.edge(0x0005, case.random.randrange(ref.TYPES), case.feature())
    case.close(0x0085)
    case.drain()
    next_case()

    # close for a slot open under another index
    case.edge(0x0109, 7, case.feature())
    case.close(0x0209)
    case.edge(0x0109, 0, case.feature())
    case.close(0x0109)
    case.drain()
    next_case()

    # closes of free slots give results of zeros in close order, without the flag
    case.close(0x004D)
    case.destination(0x004E, case.random_edges(3))
    case.close(0x014F)
    case.close(0x0150)
    case.destination(0x0051, case.random_edges(2))
    case.drain()
    next_case()

    # closes of a closed slot, under its own tag and another, wait for its result, then give zeros
    case.ready(0, 600)
    case.destination(0x000C, case.random_edges(3))
    case.close(0x000C)
    case.close(0x008C)
    case.destination(0x018C, case.random_edges(2))
    case.drain()
    next_case()

    # reserved kind
    case.destination(0x0021, case.random_edges(2))
    case.packet(ref.RESERVED, 0x0022, 5, ref.data_of(case.full_range_feature()))
    case.destination(0x0022, case.random_edges(2))
    case.drain()
    next_case()

    # undefined configuration addresses, aliased onto real registers in their low bits
    case.destination(0x0030, case.random_edges(3))
    for space in range(4, 16):
        low = [0x0007, 0x0001, 0x0000, 0x0000][space % 4]
        case.packet(ref.CONFIG, (space << 12) | low, 0, (1 << 256) - 1)
    case.destination(0x0031, case.random_edges(5))
    case.drain()
    next_case()

    # legal traffic that waits on closed slots leaves the flag low
    case.ready(40)
    case.shifts(2, 1, 2)
    for number in range(6):
        case.destination(case.index(number % 2), case.random_edges(2 + number))
    case.reducer_shift(1)
    case.destination(case.index(0), case.random_edges(3))
    case.drain()


def reset(case):
    """Resets of either input alone and of both, in mid-traffic and at the minimum length."""
    case.power_up(rst=None, gather=(0, MIN_RESET_HALVES))
    case.ready(100)
    case.random_weights()
    mapping = ref.default_type_map()
    mapping[0], mapping[15] = mapping[15], mapping[0]
    case.type_map(mapping)
    for owner in range(ref.SLICES):
        case.shifts(owner, 3, 1)
    case.reducer_shift(5)
    for slot in range(4):
        case.destination(case.index(slot), case.random_edges(6))
    case.drain()

    # mid-traffic, with back-pressure, on slots 0 to 7
    case.ready(60)
    case.reset(case.random.randint(60, 400))
    for slot in range(8):
        case.destination(case.index(slot), case.random_edges(case.random.randint(2, 30)))
    case.restart()

    # a burst of eight in the first cycles after reset, then the same slots with one type each
    case.destination(case.index(8), case.random_edges(7))
    case.reducer_shift(7)
    for slot in range(8):
        case.destination(case.index(slot), case.random_edges(3, types=[slot % 16]))
    case.drain()
    case.idle(20)

    # sender idle, holding every credit
    case.reset(0)
    case.restart()
    case.ready(100)
    case.reducer_shift(8)
    for slot in range(3):
        case.destination(case.index(slot), case.random_edges(6))
    case.drain()

    # results held back at the port when the reset comes
    case.ready(0, 700)
    case.reset(case.random.randint(350, 500))
    for slot in range(10, 16):
        case.destination(case.index(slot), case.random_edges(2))
    case.restart()

    # configuration waiting at the ingress head when the reset comes
    case.ready(0, 300)
    case.destination(case.index(20), case.random_edges(2))
    case.reducer_shift(9)
    case.shifts(1, 7, 7)
    case.type_map([(7, 1)] * ref.TYPES)
    case.reset(case.random.randint(100, 200))
    case.destination(case.index(21), case.random_edges(2))
    case.restart()

    # longer resets asserted at a random phase in the middle of a burst
    case.ready(100)
    case.destination(case.index(29), case.random_edges(3))
    case.reset(case.random.randint(5, 40), rst=(0, 42), skewed=True)
    for slot in range(30, 34):
        case.destination(case.index(slot), case.random_edges(5))
    case.restart()
    case.reducer_shift(8)
    case.reset(case.random.randint(3, 12), rst=(0, 20), skewed=True)
    for slot in range(30, 34):
        case.destination(case.index(slot), case.random_edges(4))
    case.restart()

    case.reducer_shift(8)
    for slot in range(30, 36):
        case.destination(case.index(slot), case.random_edges(case.random.randint(1, 9)))
    case.drain()

    # a reset on scan_clk alone under test_mode, then back to clk
    case.test_mode()
    case.destination(case.index(37), case.random_edges(5))
    case.reducer_shift(6)
    for slot in range(38, 41):
        case.destination(case.index(slot), case.random_edges(case.random.randint(1, 9)))
    case.drain()
    gather_resets(case)


def layer_configuration(case):
    """Everything but the weights away from its reset value."""
    mapping = [((rtype // 2 + 3) % ref.SLICES, 1 - rtype % 2) for rtype in range(ref.TYPES)]
    case.type_map(mapping)
    for owner in range(ref.SLICES):
        case.shifts(owner, 2, 3)
    case.reducer_shift(4)


def reset_values_probe(case, dest):
    """Single-lane features of types in four slices, so that the type map, the slice shifts and
    the reducer shift in force each change the result while few outputs saturate."""
    edges = []
    for rtype, lane, value in ((0, 3, 1), (5, 10, -1), (10, 17, 2), (15, 29, 1)):
        feature = [0] * ref.LANES
        feature[lane] = value
        edges.append((rtype, feature))
    case.destination(dest, edges)


def gather_resets(case):
    """Resets of the gather engine alone and with the cluster's, in traffic and at the minimum length."""
    case.ready(100)
    case.random_weights(12)
    layer_configuration(case)
    for slot in range(6):
        case.destination(case.index(slot), case.random_edges(5))
    case.drain()

    # ingress FIFO full behind an edge that waits on closed slot 5, node store stopped
    case.ready(0)
    case.ready(0, 500, expect_blocked=True)
    case.reset(600, rst=None, gather=(0, MIN_RESET_HALVES))
    case.destination(case.index(5), case.random_edges(4))
    waiting = case.index(5)
    for rtype, feature in case.random_edges(12):
        case.edge(waiting, rtype, feature)
    case.close(waiting)
    case.restart()

    # reset values in force for the first destination, on the slot that was waiting
    case.ready(100)
    reset_values_probe(case, case.index(5))
    for slot in range(4, 8):
        case.destination(case.index(slot), case.random_edges(3))
    case.drain()

    # eight credits again: the sender fills the FIFO behind slot 7 and waits
    case.ready(100)
    case.ready(0, 400, expect_blocked=True)
    case.destination(case.index(7), case.random_edges(2))
    case.destination(case.index(7), case.random_edges(11))
    layer_configuration(case)
    for slot in range(3, 6):
        case.destination(case.index(slot), case.random_edges(4))
    case.drain()

    # FIFO empty, sender idle with every credit, rubbish offered in the reset, then a close alone first
    case.reset(0, rst=None, gather=(0, MIN_RESET_HALVES), noisy=True)
    case.restart()
    case.close(case.index(9))
    reset_values_probe(case, case.index(10))
    layer_configuration(case)
    case.destination(case.index(9), case.random_edges(4))
    case.drain()

    # minimum-length pulses, alone and together, at random points of the traffic
    plans = [
        dict(rst=None, gather=(0, 16)),
        dict(rst=(0, 16), gather=(0, 16)),     # same instants
        dict(rst=(0, 16), gather=(1, 17)),     # same cycles, half a cycle apart
        dict(rst=(0, 16), gather=(5, 21)),     # rst_n first, gather_rst_n rises last
        dict(rst=(7, 23), gather=(0, 16)),     # gather_rst_n first, rst_n rises last
        dict(rst=(4, 20), gather=(0, 30)),     # rst_n inside gather_rst_n
        dict(rst=(0, 16), gather=(21, 37)),    # gather_rst_n falls while ing_active is still low
        dict(rst=(19, 35), gather=(0, 16)),    # and the other way round
        dict(rst=None, gather=(0, 17), skewed=True),
        dict(rst=(0, 17), gather=(2, 19), skewed=True),
    ]
    for number, plan in enumerate(plans):
        case.ready(case.random.choice([60, 100]))
        case.reset(case.random.randint(0, 300), **plan)
        for slot in range(8):
            case.destination(case.index(slot), case.random_edges(case.random.randint(2, 20)))
        case.restart()
        case.ready(100)
        if number % 3 == 0:
            reset_values_probe(case, case.index(number % 8))
        else:
            case.destination(case.index(number % 8), case.random_edges(3))
        layer_configuration(case)
        for slot in range(2):
            case.destination(case.index((number + 1 + slot) % 8), case.random_edges(case.random.randint(1, 6)))
        case.drain()


def corner(case):
    """A one-edge destination after an idle transform, one type only, stale entries, saturation and rounding."""
    case.ready(100)
    case.random_weights()
    for owner in (0, 1):
        for row in range(ref.ROWS):
            case.weight_row(owner, row, [1 if row % ref.LANES == j else 0 for j in range(ref.LANES)])

    # first destination after power-up in slice 4 alone, so stale sums elsewhere would show
    case.destination(case.index(40), [(9, case.full_range_feature())])
    case.drain()

    # one edge after an idle transform, then back to back
    case.idle(400)
    case.destination(0x0000, [(4, case.full_range_feature())])
    case.destination(0x0001, [(5, case.full_range_feature())])
    case.idle(300)
    case.destination(0x0002, [(0, case.full_range_feature())])
    case.drain()

    # slot 5 leaves type-1 sums in slice 0; destination 133 then has type 0 only
    case.destination(0x0005, [(1, case.full_range_feature()) for _ in range(3)] + [(0, case.full_range_feature())])
    case.destination(0x0006, case.random_edges(5))
    case.drain()
    case.destination(0x0085, [(0, case.full_range_feature()) for _ in range(2)])
    case.destination(0x0086, [(9, case.full_range_feature())])
    case.drain()

    # a destination in one slice only, the others closing with no edges
    case.destination(0x0107, [(12, case.feature()), (13, case.feature()), (12, case.feature())])
    case.drain()

    # destinations with no edges among others, one of them on slots whose sums were used above,
    # and one while another destination is open
    case.destination(case.index(8), case.random_edges(3))
    case.close(case.index(5))
    case.destination(case.index(9), case.random_edges(2))
    case.close(case.index(6))
    case.close(case.index(10))
    held_open = case.index(11)
    case.edge(held_open, 4, case.feature())
    case.close(case.index(12))
    case.edge(held_open, 5, case.feature())
    case.close(held_open)
    case.drain()

    # runs that saturate at 16 bits, read with shifts 15, 8, 0 and 1
    case.shifts(0, 15, 8)
    case.shifts(1, 0, 1)
    high_low = [127] * 16 + [-128] * 16
    low_high = [-128] * 16 + [127] * 16
    edges = [(0, high_low)] * 260 + [(1, low_high)] * 258 + [(2, high_low)] * 3 + [(3, low_high)] * 259
    case.random.shuffle(edges)
    case.destination(0x0010, edges)

    # rounding at half steps with small sums
    case.shifts(0, 1, 2)
    case.shifts(1, 3, 4)
    for number in range(6):
        small = [(rtype, [case.random.randint(-9, 9) for _ in range(ref.LANES)]) for rtype in case.random.sample(range(4), 3)]
        case.destination(case.index(17 + number), small * case.random.randint(1, 3))
    case.reducer_shift(1)
    case.destination(case.index(24), [(rtype, case.full_range_feature()) for rtype in range(ref.TYPES)])
    case.drain()

    # the two combining registers of a slice hold different destinations
    case.shifts(0, 2, 2)
    case.shifts(1, 2, 2)
    case.reducer_shift(3)
    for owner in range(ref.SLICES):
        first = case.index(50 + 2 * owner)
        second = case.index(51 + 2 * owner)
        case.edge(first, 2 * owner, case.full_range_feature())
        case.edge(second, 2 * owner + 1, case.full_range_feature())
        case.edge(second, 2 * owner, case.full_range_feature())
        case.close(first)
        case.close(second)
    first = case.index(70)
    second = case.index(71)
    case.edge(first, 1, case.full_range_feature())
    case.edge(second, 0, case.full_range_feature())
    case.edge(second, 1, case.full_range_feature())
    case.edge(second, 0, case.full_range_feature())
    case.close(first)
    case.close(second)
    case.drain()
    bank_conflicts(case)
    reads_between_merges(case)


def reads_between_merges(case):
    """Transform reads while one-edge destinations start a merge nearly every cycle.

    Merges go first, so the two transform reads of a destination are split by a merge on
    another bank and row. The destinations read have both type slots on odd slots, so their
    entries sit in banks 1 and 3, and the streaming ones use even slots and higher rows. The
    streaming destinations are never closed, and a reset after each four slices frees them.
    """
    case.ready(100)
    for group in range(2):
        for owner in range(ref.SLICES):
            case.shifts(owner, 2, 2)
        case.reducer_shift(6)
        streaming = 0
        for owner in range(4 * group, 4 * group + 4):
            read = case.index(2 * owner + 1)
            case.edge(read, 2 * owner, case.full_range_feature())
            case.edge(read, 2 * owner + 1, case.full_range_feature())
            case.close(read)
            for count in range(12):
                dest = case.index(32 + 2 * streaming)
                streaming += 1
                case.edge(dest, 2 * owner + count % 2, case.full_range_feature())
            case.idle(250)
        case.drain()
        case.reset(0)
        case.restart()

    # first destination after that reset, in one slice, where sums were left open
    case.destination(case.index(32), [(1, case.full_range_feature())])
    case.drain()


def bank_conflicts(case):
    """One-edge destinations back to back in slice 0, each ending the run before it.

    Every edge starts a merge, so merges issue every cycle on alternating banks and each merge
    read meets the write of the merge four places before it on the same bank.
    """
    case.ready(100)
    case.shifts(0, 1, 1)
    case.reducer_shift(2)
    for block in range(2):
        opened = []
        for number in range(48):
            dest = case.index((80 + number) % ref.SLOTS)
            opened.append(dest)
            rtype = 0 if block == 0 else number % 2
            case.edge(dest, rtype, case.full_range_feature())
        for dest in opened:
            case.close(dest)
        case.drain()


# The slice specification's rate for one-edge destinations of one type slot, one packet a cycle into
# an idle slice: the edges and closes of the first six destinations are popped in these cycles, each
# later close ceil(2048 / MACS) cycles after the one before, and each later edge in the cycle after
# the close before it, since an edge that ends no run never waits.
ONE_EDGE_DESTINATIONS = 12
ONE_EDGE_FIRST_POPS = [0, 1, 2, 3, 4, 5, 6, 7, 8, 15, 16, 21]


def one_edge_pops():
    pops = list(ONE_EDGE_FIRST_POPS)
    while len(pops) < 2 * ONE_EDGE_DESTINATIONS:
        pops += [pops[-1] + 1, pops[-1] + CYCLES_PER_DEST]
    return pops


# The bench sees the cluster ports alone, where the sender's credits show the same pops once the
# link is held by the slice.
# A packet sent in cycle n reaches the slice port at n+6 and, popped at once, gives dist_credit at
# n+9. A packet that waits in the check register for that slice credit leaves it with ing_credit 3
# cycles after dist_credit, and one that waits for nothing gives ing_credit at n+5. A credit back in
# cycle c can be spent from c+1. The sender starts with 8 credits and so does each slice counter.
LINK_CREDITS = 8
LINK_TO_SLICE_CREDIT = 9
SLICE_CREDIT_TO_LINK = 3
LINK_RETURN = 5


def link_credits(pops, gaps=None):
    """ing_credit cycles after the first for a burst whose first packet reaches an idle slice, with
    gaps[j] idle cycles of the sender before packet j and pops as the slice's pop cycles."""
    gaps = gaps or [0] * len(pops)
    sent = []
    credits = []
    for index in range(len(pops)):
        send = 0 if index == 0 else sent[-1] + 1 + gaps[index]
        leave = send + LINK_RETURN
        if index >= LINK_CREDITS:
            send = max(send, credits[index - LINK_CREDITS] + 1)
            leave = max(send + LINK_RETURN, pops[index - LINK_CREDITS] + LINK_TO_SLICE_CREDIT + SLICE_CREDIT_TO_LINK)
        sent.append(send)
        credits.append(leave)
    return [credit - credits[0] for credit in credits]


def one_edge(case):
    """One-edge destinations back to back in every slice and type slot, with the stall rate watched (DR-20)."""
    case.ready(100)
    case.random_weights()
    for owner in range(ref.SLICES):
        case.shifts(owner, 1, 1)
    case.reducer_shift(6)
    case.drain()

    for rtype in range(ref.TYPES):
        case.watch(link_credits(one_edge_pops()))
        for slot in range(ONE_EDGE_DESTINATIONS):
            case.destination(case.index(slot), [(rtype, case.full_range_feature())])
        case.drain()


STREAM_EDGES = 64
STREAM_GAP = 5  # the read destination's merges and marker leave the issue stage before the stream


def conflict_layer(case):
    for owner in range(ref.SLICES):
        case.shifts(owner, 2, 2)
    case.reducer_shift(6)


def conflict_stream(case, owner, type_slots, read=False):
    """Edges that each open a destination on slots 64 to 127 and end the run before them, so a
    merge issues nearly every cycle and the reads meet the writes of earlier merges on their banks.

    With read, a destination on slot 10 with an edge of each type slot closes first, and its
    transform reads come while the stream's merges write both of its banks. The pops come from the
    specification's stall rule and are checked as link credits. The stream's destinations are never
    closed, and a reset frees them.
    """
    gaps = []
    pops = []
    if read:
        gaps = [0, 0, 0, STREAM_GAP]
        pops = [0, 1, 2]
    edges = [(64 + number, type_slots[number % len(type_slots)]) for number in range(STREAM_EDGES - len(pops))]
    start = len(pops) + STREAM_GAP if read else 0
    pops += [start + pop for pop in ref.edge_stream_pops(edges)]
    gaps += [0] * (len(pops) - len(gaps))

    case.watch(link_credits(pops, gaps))
    if read:
        case.destination(case.index(10), [(2 * owner, case.full_range_feature()), (2 * owner + 1, case.full_range_feature())])
        case.idle(STREAM_GAP)
    for slot, type_slot in edges:
        case.edge(case.index(slot), 2 * owner + type_slot, case.full_range_feature())
    case.drain()
    case.reset(0)
    case.restart()
    conflict_layer(case)
    case.drain()


def conflicts(case):
    """Grouped traffic whose merges and transform reads meet writes on their banks, in every slice."""
    case.ready(100)
    case.random_weights()
    conflict_layer(case)
    case.drain()

    for owner in range(ref.SLICES):
        first = 2 * owner
        for type_slots in ((0,), (1,), (0, 1), (0, 0, 1, 1)):
            conflict_stream(case, owner, type_slots)
        for type_slots in ((0,), (1,)):
            conflict_stream(case, owner, type_slots, read=True)

        # one-edge destinations alternating between the type slots, then one edge of each, closing
        # while the destinations before them are read
        for slot in range(6):
            case.destination(case.index(slot), [(first + slot % 2, case.full_range_feature())])
        for slot in range(6, 10):
            case.destination(case.index(slot), [(first, case.full_range_feature()), (first + 1, case.full_range_feature())])

        # destinations of two and three edges in one type slot, whose runs end three or four cycles apart
        for slot in range(10, 16):
            edges = [(first + owner % 2, case.full_range_feature()) for _ in range(2 + slot % 2)]
            case.destination(case.index(slot), edges)
        case.drain()


def extreme(case):
    """Every feature and weight at the ends of the INT8 range, through the 25-bit reduction."""
    case.ready(100)
    lowest = [-128] * ref.LANES
    highest = [127] * ref.LANES
    all_types = lambda feature: [(rtype, feature) for rtype in range(ref.TYPES)]

    case.weights(lambda owner, row, j: -128)
    for shift in (0, 17, 23, 24, 31):
        case.reducer_shift(shift)
        case.destination(case.index(shift), all_types(lowest))
    case.reducer_shift(17)
    case.destination(case.index(1), all_types(highest))
    case.drain()

    case.weights(lambda owner, row, j: 127)
    case.reducer_shift(0)
    case.destination(case.index(2), all_types(lowest))
    case.reducer_shift(16)
    case.destination(case.index(3), all_types(lowest))
    case.destination(case.index(4), all_types(highest))
    case.drain()

    case.weights(lambda owner, row, j: case.random.choice([-128, 127]))
    for shift in (0, 12, 18):
        case.reducer_shift(shift)
        for number in range(2):
            edges = [(rtype, [case.random.choice([-128, 127]) for _ in range(ref.LANES)]) for rtype in range(ref.TYPES)]
            case.destination(case.index(5 + number), edges)
    case.drain()
    saturating_merges(case)


def saturating_merges(case):
    """Two runs of one entry whose merge saturates at 16 bits, in every slice and type slot.

    Lanes 0 to 15 of the first destination and 16 to 31 of the second saturate high, the others
    low. The second run of each entry starts 130 cycles after the first one's merge, far outside
    the read-to-write window, so the base revision keeps both runs although the edges are not
    grouped. Shifts 9 and 8 show bits 8 to 14 of the saturated sums, and identity weights pass them
    through.
    """
    case.ready(100)
    case.weights(lambda owner, row, j: 1 if row % ref.LANES == j else 0)
    for owner in range(ref.SLICES):
        case.shifts(owner, 9, 8)
    case.reducer_shift(0)
    high_low = [127] * 16 + [-128] * 16
    low_high = [-128] * 16 + [127] * 16
    for rtype in range(ref.TYPES):
        positive = case.index(40 + 2 * (rtype % 2))
        negative = case.index(41 + 2 * (rtype % 2))
        for _ in range(2):
            for dest, feature in ((positive, high_low), (negative, low_high)):
                for _ in range(130):
                    case.edge(dest, rtype, feature)
        case.close(positive)
        case.close(negative)
    case.drain()


# ECO REVISION
# Runs of destinations 0, 2 and 0 in slice 0, from an idle slice, so that the packets reach it
# with the sender's spacing. Entries 0 and 2 of a type slot share a bank. The base revision loses
# the first run of 0 when the second merge of 0 reads inside the first one's window, so the base's
# runs name neither case.

def ungrouped_runs(case, type_slot, gap):
    """Edge of 0, edge of 2, gap idle cycles, edge of 0, close of 0, close of 2.

    With nothing waiting, the second merge of 0 is decided gap + 2 cycles after the first, so
    gaps 0 and 1 find the first one in the read and read data stages. At gap 2 it is in the add
    stage, where the bank-conflict rule holds the second one a cycle, and from gap 3 on the second
    one comes after the first one's write.
    """
    case.edge(0x0000, type_slot, case.full_range_feature())
    case.edge(0x0002, type_slot, case.full_range_feature())
    case.idle(gap)
    case.edge(0x0000, type_slot, case.full_range_feature())
    case.close(0x0000)
    case.close(0x0002)
    case.drain()


def eco_setup(case):
    case.ready(100)
    case.random_weights()
    case.shifts(0, 1, 1)
    case.reducer_shift(9)
    case.drain()


def eco_lost_update(case):
    """Runs 0, 2, 0 of type slot 0, one packet a cycle."""
    eco_setup(case)
    ungrouped_runs(case, 0, 0)


def eco_window(case):
    """Runs 0, 2, 0 with 0 to 5 idle cycles before the second run of 0, in both type slots."""
    eco_setup(case)
    for gap in range(6):
        for type_slot in range(2):
            ungrouped_runs(case, type_slot, gap)


ECO_CASES = {
    "eco_lost_update": (eco_lost_update, 21),
    "eco_window": (eco_window, 22),
}


RUNS = {
    "workload": (workload, 1),
    "traffic": (traffic, 2),
    "full": (full, 3),
    "config": (config, 4),
    "protocol": (protocol, 5),
    "reset": (reset, 6),
    "corner": (corner, 7),
    "extreme": (extreme, 8),
    "one_edge": (one_edge, 9),
    "conflicts": (conflicts, 10),
}


def main():
    parser = argparse.ArgumentParser(description="Writes the bench case files from the reference model.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=0, help="added to every run's own seed")
    parser.add_argument("--case", action="append", choices=sorted(RUNS) + sorted(ECO_CASES),
                        help="write only these cases (the ECO cases are written only when named)")
    arguments = parser.parse_args()

    cases = dict(RUNS, **ECO_CASES)
    names = arguments.case or list(RUNS)
    os.makedirs(arguments.out, exist_ok=True)
    for name in names:
        build, seed = cases[name]
        case = Case(name, seed + arguments.seed)
        build(case)
        operations, results, limit = case.write(arguments.out)
        saturated = sum(1 for _, data in case.results for value in ref.lanes_of(data) if value in (-128, 127))
        share = 100.0 * saturated / max(1, 32 * results)
        print(f"{name:9s} {operations:6d} operations {results:5d} results, watchdog {limit} cycles, {share:.0f}% of outputs saturated")


if __name__ == "__main__":
    main()

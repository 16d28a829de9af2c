import random
import sys

LANES = 32
SLICES = 8
SLOTS = 128
TYPES = 16
ROWS = 64
PRODUCTS = 2 * LANES * LANES

EDGE = 0
CLOSE = 1
CONFIG = 2
RESERVED = 3


# ARITHMETIC

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_shift(value, shift):
    """Round half up and shift right arithmetically, saturated to INT8."""
    if shift == 0:
        return saturate(value, 8)
    return saturate((value + (1 << (shift - 1))) >> shift, 8)


def lanes_of(data, count=LANES):
    values = []
    for lane in range(count):
        byte = (data >> (8 * lane)) & 0xFF
        values.append(byte - 256 if byte >= 128 else byte)
    return values


def data_of(values):
    data = 0
    for lane, value in enumerate(values):
        data |= (value & 0xFF) << (8 * lane)
    return data


def transform(weights, inputs):
    """out[j] = sum over type slot t and input i of W[32t+i][j] * y[t][i]."""
    outputs = [0] * LANES
    for slot in range(2):
        for lane in range(LANES):
            value = inputs[slot][lane]
            if value == 0:
                continue
            row = weights[slot * LANES + lane]
            for output in range(LANES):
                outputs[output] += row[output] * value
    for value in outputs:
        assert -(1 << 23) <= value < (1 << 23), "transform exceeds 24 bits"
    return outputs


# SLICE

class Slice:
    def __init__(self):
        self.weights = [None] * ROWS
        self.reset()

    def reset(self):
        self.shifts = [0, 0]
        self.sums = {}
        self.runs = [None, None]

    def _merge(self, type_slot):
        slot, run = self.runs[type_slot]
        entry = self.sums.get((slot, type_slot), [0] * LANES)
        self.sums[(slot, type_slot)] = [saturate(a + b, 16) for a, b in zip(entry, run)]
        self.runs[type_slot] = None

    def edge(self, slot, type_slot, feature):
        run = self.runs[type_slot]
        if run is not None and run[0] != slot:
            self._merge(type_slot)
            run = None
        if run is None:
            run = (slot, [0] * LANES)
            self.runs[type_slot] = run
        sums = run[1]
        for lane in range(LANES):
            sums[lane] = saturate(sums[lane] + feature[lane], 16)

    def close(self, slot):
        for type_slot in range(2):
            run = self.runs[type_slot]
            if run is not None and run[0] == slot:
                self._merge(type_slot)

        inputs = []
        for type_slot in range(2):
            entry = self.sums.pop((slot, type_slot), None)
            if entry is None:
                inputs.append([0] * LANES)
            else:
                inputs.append([round_shift(p, self.shifts[type_slot]) for p in entry])

        if any(self.weights[row] is None for row in range(ROWS)):
            raise ValueError("transform with weight rows that were never written")
        return transform(self.weights, inputs)


# CLUSTER

def default_type_map():
    return [(rtype // 2, rtype % 2) for rtype in range(TYPES)]


class Cluster:
    """Packet-level model: each packet takes effect in arrival order.

    A packet that finds its slot closed waits in the hardware until that result has
    left, which is before any later result, so the model treats the slot as free.
    Either reset input resets the cluster in the same way.
    """

    def __init__(self):
        self.slices = [Slice() for _ in range(SLICES)]
        self.reset()

    def reset(self):
        for unit in self.slices:
            unit.reset()
        self.slots = [None] * SLOTS
        self.type_map = default_type_map()
        self.reducer_shift = 0
        self.error = False

    def weights_defined(self):
        return all(row is not None for unit in self.slices for row in unit.weights)

    def packet(self, kind, dest, rtype, data):
        """Returns (result or None, dropped_with_error)."""
        if kind == EDGE:
            return self._edge(dest, rtype, data)
        if kind == CLOSE:
            return self._close(dest)
        if kind == CONFIG:
            return self._config(dest, data)
        self.error = True
        return None, True

    def _slot_state(self, dest):
        slot = dest & (SLOTS - 1)
        state = self.slots[slot]
        if state is not None and state[0] == "closed":
            state = None
            self.slots[slot] = None
        return slot, state

    def _edge(self, dest, rtype, data):
        slot, state = self._slot_state(dest)
        tag = dest >> 7
        if state is not None and state[1] != tag:
            self.error = True
            return None, True
        self.slots[slot] = ("open", tag)
        owner, type_slot = self.type_map[rtype]
        self.slices[owner].edge(slot, type_slot, lanes_of(data))
        return None, False

    def _close(self, dest):
        # A close of a free slot opens and closes it at once: a destination with no edges.
        slot, state = self._slot_state(dest)
        tag = dest >> 7
        if state is not None and state[1] != tag:
            self.error = True
            return None, True
        self.slots[slot] = ("closed", tag)
        total = [0] * LANES
        for unit in self.slices:
            outputs = unit.close(slot)
            total = [a + b for a, b in zip(total, outputs)]
        for value in total:
            assert -(1 << 24) <= value < (1 << 24), "reduction exceeds 25 bits"
        result = [round_shift(value, self.reducer_shift) for value in total]
        return (dest, data_of(result)), False

    def _config(self, address, data):
        space = address >> 12
        if space == 0:
            owner = (address >> 6) & 7
            row = address & 63
            self.slices[owner].weights[row] = lanes_of(data)
        elif space == 1:
            owner = address & 7
            self.slices[owner].shifts = [data & 15, (data >> 4) & 15]
        elif space == 2:
            self.type_map = [(((data >> (4 * t)) >> 1) & 7, (data >> (4 * t)) & 1) for t in range(TYPES)]
        elif space == 3:
            self.reducer_shift = data & 31
        else:
            self.error = True
            return None, True
        return None, False


# SLICE INPUT STALL

def edge_stream_pops(edges):
    """Pop cycles of a stream of edges that each open a destination, the first popped in cycle 0.

    edges are (slot, type slot) pairs at the slice FIFO head one a cycle, with no close, so no
    marker or transform read takes an issue cycle. The rules are the slice specification's. An
    edge that ends the run of its type slot waits while capture_free of that type slot is low. A
    captured run is pending from the cycle after its pop, and its merge issues in a cycle in which
    no merge of its bank is in the add stage, capture register 0 first. A merge that issues in cycle
    m is in the add stage in cycle m+4. capture_free is high in a cycle in which the capture
    register is empty or its merge issues.
    """
    runs = [None, None]
    pending = [False, False]
    captured = [None, None]
    loading = [None, None]
    add_bank = {}
    pops = []
    cycle = 0
    while len(pops) < len(edges):
        for type_slot in range(2):
            if loading[type_slot] is not None:
                pending[type_slot] = True
                captured[type_slot] = loading[type_slot]
                loading[type_slot] = None

        banks = [((captured[t] & 1) << 1) | t if pending[t] else None for t in range(2)]
        ready = [pending[t] and add_bank.get(cycle) != banks[t] for t in range(2)]
        picked = [ready[0], ready[1] and not ready[0]]
        capture_free = [not pending[t] or picked[t] for t in range(2)]
        for type_slot in range(2):
            if picked[type_slot]:
                add_bank[cycle + 4] = banks[type_slot]
                pending[type_slot] = False

        slot, type_slot = edges[len(pops)]
        ends = runs[type_slot] is not None and runs[type_slot] != slot
        if not ends or capture_free[type_slot]:
            pops.append(cycle)
            if ends:
                loading[type_slot] = runs[type_slot]
            runs[type_slot] = slot
        cycle += 1
    return pops


# TRANSFORM SCHEDULE

def ring_schedule(macs):
    """Products in (type slot, input, output) order, MACS a cycle."""
    cycles = -(-PRODUCTS // macs)
    for cycle in range(cycles):
        products = []
        for multiplier in range(macs):
            index = cycle * macs + multiplier
            if index < PRODUCTS:
                products.append((multiplier, index // (LANES * LANES), (index // LANES) % LANES, index % LANES))
        yield products


def accumulator_per_multiplier_schedule(macs):
    """The first plan's schedule: multiplier m owns output m of a round of MACS outputs."""
    for first in range(0, LANES, macs):
        for row in range(ROWS):
            yield [(m, row // LANES, row % LANES, first + m) for m in range(min(macs, LANES - first))]


def check_schedule(macs, schedule=ring_schedule, destinations=3, seed=1):
    """Run back-to-back destinations through a ring of 32 accumulators.

    Returns a list of faults, empty when the schedule is correct.
    """
    faults = []
    generator = random.Random(seed * 100 + macs)
    limit = -(-PRODUCTS // macs)
    needed_before = set()

    for destination in range(destinations):
        weights = [[generator.randint(-128, 127) for _ in range(LANES)] for _ in range(ROWS)]
        inputs = [[generator.randint(-128, 127) for _ in range(LANES)] for _ in range(2)]

        # ring place q holds the accumulator of output q when a destination starts
        ring = list(range(LANES))
        values = [0] * LANES
        seen = set()
        cycles = 0

        for products in schedule(macs):
            offset = (cycles * macs) % LANES
            first_row = (cycles * macs) // LANES
            window = {first_row, first_row + 1}
            needed = set()

            for multiplier, type_slot, lane, output in products:
                row = type_slot * LANES + lane
                if ring[multiplier] != output:
                    faults.append(f"MACS {macs} cycle {cycles}: place {multiplier} holds output {ring[multiplier]}, product is for {output}")
                if (type_slot, lane, output) in seen:
                    faults.append(f"MACS {macs} cycle {cycles}: product {(type_slot, lane, output)} taken twice")
                seen.add((type_slot, lane, output))
                if row not in window:
                    faults.append(f"MACS {macs} cycle {cycles}: row {row} outside the weight window")
                window_byte = offset + multiplier
                if window_byte % LANES != output or first_row + window_byte // LANES != row:
                    faults.append(f"MACS {macs} cycle {cycles}: rotator byte {window_byte} does not select row {row} output {output}")
                needed.add((destination, row))
                values[ring[multiplier]] += weights[row][output] * inputs[type_slot][lane]

            # one weight SRAM read a cycle, registered for the next
            if len(needed) > 2 or len(needed - needed_before) > 1:
                faults.append(f"MACS {macs} cycle {cycles}: needs {len(needed - needed_before)} new weight rows")
            needed_before = needed

            ring = ring[macs:] + ring[:macs]
            cycles += 1

        if cycles != limit:
            faults.append(f"MACS {macs}: {cycles} cycles a destination, {limit} required")
        if len(seen) != PRODUCTS:
            faults.append(f"MACS {macs}: {len(seen)} products of {PRODUCTS}")
        if values != transform(weights, inputs):
            faults.append(f"MACS {macs}: ring sums differ from the transform")
        if any(abs(value) >= (1 << 23) for value in values):
            faults.append(f"MACS {macs}: an accumulator exceeds 24 bits")
    return faults


# SELF-CHECK

def self_check():
    faults = []
    for macs in range(12, 21):
        found = check_schedule(macs)
        faults += found
        print(f"MACS {macs:2d}: {-(-PRODUCTS // macs)} cycles a destination, readout rotated by "
              f"{(-(-PRODUCTS // macs) * macs) % LANES} places, {'ok' if not found else 'FAULT'}")

    # the accumulator-per-multiplier schedule must be rejected at 12 and 20
    for macs in (12, 20):
        if not check_schedule(macs, accumulator_per_multiplier_schedule, destinations=1):
            faults.append(f"MACS {macs}: the accumulator-per-multiplier schedule was not rejected")

    checks = [
        (round_shift(-3, 1), -1), (round_shift(-1, 1), 0), (round_shift(1, 1), 1),
        (round_shift(32767, 15), 1), (round_shift(-32768, 15), -1), (round_shift(-32768, 8), -128),
        (round_shift(300, 0), 127), (round_shift(-200, 0), -128), (round_shift(383, 1), 127),
        (round_shift(1 << 23, 17), 64), (round_shift(1 << 23, 0), 127),
    ]
    for index, (seen, expected) in enumerate(checks):
        if seen != expected:
            faults.append(f"rounding case {index}: {seen}, expected {expected}")

    # every feature and weight at -128 reaches 2^20 a slice and 2^23 in all
    cluster = Cluster()
    for owner in range(SLICES):
        for row in range(ROWS):
            cluster.packet(CONFIG, (owner << 6) | row, 0, data_of([-128] * LANES))
    for rtype in range(TYPES):
        cluster.packet(EDGE, 9, rtype, data_of([-128] * LANES))
    result, _ = cluster.packet(CLOSE, 9, 0, 0)
    if lanes_of(result[1]) != [127] * LANES:
        faults.append("extreme case does not saturate to 127")

    # a close alone, also on a slot that was just closed under another tag
    for dest in (0x1234, 0x1289, 0x0009):
        result, error = cluster.packet(CLOSE, dest, 0, 0)
        if error or result != (dest, 0):
            faults.append(f"close alone of {dest:#06x} gives {result}, error {error}")
    if cluster.error:
        faults.append("a close alone set the error flag")

    for fault in faults:
        print(fault)
    return not faults


if __name__ == "__main__":
    sys.exit(0 if self_check() else 1)

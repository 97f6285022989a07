#!/usr/bin/env python3
import os
import random
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import agg, fp64

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/gen_vectors.py"

# script operations, one 192-bit word each: operation, flags, argument, word, data
END = 0x00
RECORD = 0x01
MERGE = 0x02
EXPECT = 0x03
FILLER = 0x04
GO = 0x05
WAIT_SENT = 0x06
WAIT = 0x07
DRAIN = 0x08
READY = 0x09
FILL = 0x0A
RING_WRITE = 0x0B
RING_READ = 0x0C
POLL = 0x0D
COUNTER = 0x0E
RING_FRAME = 0x0F
RING_BURST = 0x10
CORE_RESET = 0x11
RING_RESET = 0x12
BOTH_RESET = 0x13
PASS = 0x14
WINDOW = 0x15
ALTERNATE = 0x16
LIMIT = 0x17
SCAN = 0x18

# driver modes
FULL = 0
RANDOM = 1
QUARTER = 2
PAUSED = 3

READY_HIGH = 0
READY_RANDOM = 1
READY_STRETCHES = 2
READY_LOW = 3

# status bits
BUSY = 0x01
FINALIZING = 0x02
CLEARING = 0x04
SEED_PENDING = 0x08
COMMAND_PENDING = 0x10
SEED_WAITING = 0x20
WORK = 0x40
ALL_STATUS = 0x7F

ADDRESS = agg.REGISTER_ADDRESSES
UNUSED_ADDRESSES = (0x0B, 0x10, 0x3F, 0x80, 0xC3, 0xFF)

# minimum reset lengths: rst_n for 8 clk and 4 ring_clk cycles, ring_rst_n for 4 ring_clk and 3 clk cycles
CLOCK_PS = 1176
RING_CLOCK_PS = 10000
CORE_RESET_PS = max(8 * CLOCK_PS, 4 * RING_CLOCK_PS)
RING_RESET_PS = max(4 * RING_CLOCK_PS, 3 * CLOCK_PS)

# clk cycles for two more status refreshes to arrive
REFRESH_CYCLES = 16 * RING_CLOCK_PS // CLOCK_PS

# reset flags: keep the rest of a cut partial state, stream ring frames around a ring reset,
# read STATUS in the first ring cycle after it and write COMMAND in the next
RESET_KEEP = 0x01
RESET_STREAM = 0x01
RESET_MERGE_TRIGGER = 0x02
RESET_HOLD = 0x04
RESET_STATUS = 0x02
RESET_COMMAND = 0x04

WORD_MASK = (1 << 32) - 1


def ring_frame(write, done, hop, address, data):
    return (write << 47) | (done << 46) | (hop << 40) | (address << 32) | (data & WORD_MASK)


def normal_value(generator, low=-20, high=20):
    field = generator.randint(low, high) + 1023
    return (generator.getrandbits(1) << 63) | (field << 52) | generator.getrandbits(52)


def special_values():
    return [
        fp64.ZERO,
        fp64.NEG_ZERO,
        fp64.INFINITY,
        fp64.NEG_INFINITY,
        fp64.CANONICAL_NAN,
        0x7FF0000000000001,
        0xFFFFFFFFFFFFFFFF,
        0x0000000000000001,
        0x800FFFFFFFFFFFFF,
        fp64.MIN_NORMAL,
        fp64.MIN_NORMAL | fp64.SIGN,
        0x0010000000000001,
        fp64.MAX_FINITE,
        fp64.MAX_FINITE | fp64.SIGN,
        fp64.ONE,
        fp64.from_float(1e300),
        fp64.from_float(-1e-300),
    ]


def sticky_sum(small, large):
    # the exact sum with one more set bit far below the smaller operand
    _, sign_small, mantissa_small, exponent_small = fp64.decode(small)
    _, sign_large, mantissa_large, exponent_large = fp64.decode(large)
    sign, mantissa, exponent = fp64.exact_sum(sign_small, (mantissa_small << 8) | 1, exponent_small - 8,
                                              sign_large, mantissa_large, exponent_large)
    return fp64.round_pack(sign, mantissa, exponent)


def sticky_pair(generator, position, lost):
    # The smaller operand's bit at position is either just shifted out into the
    # adder's sticky term (lost) or one or two bits above the bottom of its
    # frame. A pair is taken only if the rounded sum changes when that bit
    # leaves the sticky term or joins it, so a moved boundary shows in the sum.
    # None when no pair does.
    field = generator.randint(1003, 1043)
    sign = generator.getrandbits(1)
    distances = (position + 4,) if lost else (position + 2, position + 1)
    for distance in distances:
        for offset in (3, 2, 1, 0):
            if position + offset > 52:
                continue
            for subtract in (1, 0):
                for fraction_large in range(4):
                    fraction = ((1 << position) | (1 << (position + offset))) & fp64.FRACTION_MASK
                    small = ((sign ^ subtract) << 63) | ((field - distance) << 52) | fraction
                    large = (sign << 63) | (field << 52) | fraction_large
                    total = fp64.add(small, large)
                    if lost:
                        changed = fp64.add(small & ~(1 << position), large) != total
                    else:
                        changed = sticky_sum(small, large) != total
                    if changed:
                        return small, large
    return None


class Script:
    def __init__(self, name, limit, pass_mode=1):
        self.name = name
        self.random = random.Random("nabeul-agg " + name)
        self.lines = []
        self.model = agg.Aggregator(0)
        self.collector = agg.MergeCollector(self.model.counters)
        self.seeds = {0}
        self.ring_seed = 0
        self.pending_seed = None
        self.ignored = 0
        self.used_keys = set()
        self.emit(LIMIT, word=limit)
        self.emit(PASS, arg=pass_mode)

    @property
    def ring_seed(self):
        return self._ring_seed

    @ring_seed.setter
    def ring_seed(self, value):
        self._ring_seed = value
        self.seeds.add(value)

    # encoding

    def emit(self, operation, flags=0, arg=0, word=0, data=0):
        value = (operation << 184) | (flags << 176) | (arg << 160) | ((word & WORD_MASK) << 128) | data
        self.lines.append("%048x" % value)

    def comment(self, text):
        self.lines.append("// " + text)

    def write(self):
        path = os.path.join(CASES, self.name + ".hex")
        self.emit(END)
        with open(path, "w") as handle:
            handle.write("// generated by %s, do not edit\n" % COMMAND)
            for line in self.lines:
                handle.write(line + "\n")
        return path

    # keys

    def new_key(self, avoid_slots=()):
        while True:
            key = self.random.getrandbits(32)
            if key in self.used_keys:
                continue
            if self.model.slot_of(key) in avoid_slots:
                continue
            self.used_keys.add(key)
            return key

    def key_in_slot(self, slot, seed=None):
        seed = self.model.seed if seed is None else seed
        while True:
            key = self.random.getrandbits(32)
            if key not in self.used_keys and agg.hash_slot(key, seed) == slot:
                self.used_keys.add(key)
                return key

    def free_slots(self, count, avoid=()):
        slots = [index for index in range(agg.SLOTS)
                 if self.model.slots[index].count == 0 and index not in avoid]
        return self.random.sample(slots, count)

    # traffic

    def expect(self, beats):
        for kind, last, data in beats:
            self.emit(EXPECT, flags=kind | (int(last) << 2), data=data)

    def apply_merge_beats(self, beats):
        outputs = []
        slots = set()
        keys = set()
        for data, last in beats:
            state = self.collector.push(data, last)
            if state is None:
                continue
            key = state[0] >> 96
            count = (state[0] >> 64) & WORD_MASK
            if count != 0:
                slots.add(self.model.slot_of(key))
                keys.add(key)
            outputs.extend(self.model.merge(state))
        return outputs, slots, keys

    def send(self, records=(), merges=(), record_mode=FULL, merge_mode=FULL, drain=True, mask=None):
        record_slots = {self.model.slot_of(key) for key, _, _ in records}
        record_keys = {key for key, _, _ in records}
        owners = {index: self.model.slots[index].tag for index in range(agg.SLOTS)
                  if self.model.slots[index].count != 0}
        outputs = []
        for key, x, y in records:
            outputs.extend(self.model.record(key, x, y))
        beats = [beat for state in merges for beat in state]
        merge_outputs, merge_slots, merge_keys = self.apply_merge_beats(beats)
        outputs.extend(merge_outputs)

        # records and merges run side by side, so they may meet only in a slot that spills both
        if record_mode != PAUSED and merge_mode != PAUSED and records and beats:
            for slot in record_slots & merge_slots:
                assert slot in owners, "records and merges share a slot"
                assert owners[slot] not in record_keys | merge_keys, "records and merges share a slot"

        for key, x, y in records:
            self.emit(RECORD, word=key, data=(x << 64) | y)
        for data, last in beats:
            self.emit(MERGE, flags=int(last), data=data)
        self.expect(outputs)
        self.emit(GO, flags=merge_mode, arg=record_mode)
        if drain:
            self.drain(mask)

    def drain(self, mask=None, timeout=60000):
        if mask is None:
            mask = ALL_STATUS
            if self.pending_seed is not None:
                mask &= ~(BUSY | SEED_WAITING)
        self.emit(DRAIN, arg=mask, word=timeout)

    def ready(self, mode):
        self.emit(READY, arg=mode)

    def finalize(self, wait=True):
        self.expect(self.model.finalize())
        self.apply_pending_seed()
        self.emit(RING_WRITE, flags=0 if wait else 1, arg=ADDRESS["COMMAND"], word=1)

    def apply_pending_seed(self):
        if self.pending_seed is not None:
            self.model.set_seed(self.pending_seed)
            self.pending_seed = None

    # a seed takes effect once the table is empty and idle, else it waits for the next walk
    def seed(self, value):
        self.ring_seed = value
        self.emit(RING_WRITE, arg=ADDRESS["SEED"], word=value)
        if self.model.seed_may_change():
            self.model.set_seed(value)
            self.pending_seed = None
            self.poll(0, ALL_STATUS)
        else:
            self.pending_seed = value
            self.poll(SEED_WAITING, SEED_WAITING | SEED_PENDING)

    def set_seed(self, value):
        self.seed(value)
        if self.pending_seed is not None:
            self.finalize()
            self.drain()

    def read(self, address, value, mask=WORD_MASK):
        self.emit(RING_READ, arg=address, word=value, data=mask)

    def poll(self, value, mask, timeout=3000):
        self.emit(POLL, arg=ADDRESS["STATUS"], word=value, data=(timeout << 32) | mask)

    def counters(self):
        for name in agg.COUNTERS:
            self.emit(COUNTER, arg=ADDRESS[name], word=self.model.counters[name])
        self.read(ADDRESS["IGNORED"], self.ignored)

    # offsets are in thousandths of a clock period after an edge
    def core_reset(self, delay, offset, length_ps=CORE_RESET_PS, flags=0):
        self.emit(CORE_RESET, flags=flags, word=delay, data=(offset << 32) | length_ps)
        self.model.reset(self.ring_seed)
        self.collector.reset()
        self.pending_seed = None

    # the ring then sends its reset SEED of 0, which is handled like any other seed
    def ring_reset(self, delay, offset, length_ps=RING_RESET_PS, flags=RESET_STREAM | RESET_STATUS):
        self.emit(RING_RESET, flags=flags, word=delay, data=(offset << 32) | length_ps)
        self.ring_seed = 0
        self.ignored = 1 if flags & RESET_COMMAND else 0
        if self.model.seed_may_change():
            self.model.set_seed(0)
            self.pending_seed = None
        else:
            self.pending_seed = 0

    def ring_settled(self):
        self.poll(0, SEED_PENDING)
        self.emit(WAIT, word=REFRESH_CYCLES)

    def both_reset(self, delay, ring_delay_ps=0, core_length_ps=CORE_RESET_PS,
                   ring_length_ps=RING_RESET_PS, flags=RESET_KEEP | RESET_STATUS):
        self.emit(BOTH_RESET, flags=flags, word=delay,
                  data=(ring_delay_ps << 64) | (ring_length_ps << 32) | core_length_ps)
        self.ring_seed = 0
        self.ignored = 0
        self.model.reset(0)
        self.collector.reset()
        self.pending_seed = None

    # a shift of the core chains alone is followed by rst_n alone, a shift of every chain by both resets
    def scan_reset(self, delay, cycles, core_only, ring_delay_ps=0):
        self.emit(SCAN, flags=int(core_only), arg=cycles, word=delay,
                  data=(ring_delay_ps << 64) | (RING_RESET_PS << 32) | CORE_RESET_PS)
        if not core_only:
            self.ring_seed = 0
            self.ignored = 0
        self.model.reset(self.ring_seed)
        self.collector.reset()
        self.pending_seed = None

    # building blocks

    def random_records(self, keys, count, low=-20, high=20):
        return [(self.random.choice(keys), normal_value(self.random, low, high),
                 normal_value(self.random, low, high)) for _ in range(count)]

    def partial_state(self, key, count=None, low=-20, high=20):
        if count is None:
            count = self.random.randint(1, 50)
        values = [normal_value(self.random, low, high) for _ in range(3)]
        squares = [normal_value(self.random, low, high) & ~fp64.SIGN for _ in range(2)]
        return agg.pack_merge(key, count, values[0], values[1], squares[0], squares[1], values[2])

    def framed(self, state):
        return [(state[0], False), (state[1], False), (state[2], True)]

    def probe(self):
        # two keys of one slot under the expected seed and of two slots under every other
        # seed of the run, so the second spills only under the expected one
        slot = self.free_slots(1)[0]
        first = self.key_in_slot(slot)
        others = self.seeds - {self.model.seed}
        while True:
            second = self.key_in_slot(slot)
            if all(agg.hash_slot(first, seed) != agg.hash_slot(second, seed) for seed in others):
                break
        records = [(first, normal_value(self.random), normal_value(self.random)),
                   (second, normal_value(self.random), normal_value(self.random))]
        self.send(records)
        return first

    def blockers(self, count, avoid=()):
        slots = self.free_slots(count, avoid)
        keys = [self.key_in_slot(slot) for slot in slots]
        records = [(key, normal_value(self.random), normal_value(self.random)) for key in keys]
        records += [(key, normal_value(self.random), normal_value(self.random)) for key in keys]
        return slots, keys, records

    def colliders(self, slots, count):
        return [(self.key_in_slot(self.random.choice(slots)), normal_value(self.random),
                 normal_value(self.random)) for _ in range(count)]

    def fillers(self, slots, count):
        for _ in range(count):
            slot = self.random.choice(slots)
            key = self.key_in_slot(slot)
            assert self.model.slots[slot].count != 0 and self.model.slots[slot].tag != key
            self.emit(FILLER, word=key, data=(normal_value(self.random) << 64) | normal_value(self.random))

    def startup_checks(self):
        for address in range(0x0B):
            self.read(address, 0)
        for address in UNUSED_ADDRESSES:
            self.read(address, 0)


def arith_run():
    script = Script("arith", 1500000)
    generator = script.random
    script.set_seed(0x9E3779B9)
    script.read(ADDRESS["SEED"], 0x9E3779B9)
    script.counters()

    script.comment("same key back to back, then short forwarding distances")
    first, second, third, fourth = [script.new_key() for _ in range(4)]
    records = script.random_records([first], 24, -40, 40)
    for index in range(12):
        records += script.random_records([second], 1) + script.random_records([third], 1)
    for index in range(6):
        records += script.random_records([fourth], 2) + script.random_records([second], 1)
    script.send(records)
    script.counters()

    script.comment("special operands in x and in y")
    records = []
    for value in special_values():
        in_x = script.new_key()
        in_y = script.new_key()
        both = script.new_key()
        records.append((in_x, value, fp64.ONE))
        records.append((in_y, normal_value(generator), value))
        records.append((in_x, normal_value(generator), normal_value(generator)))
        records.append((in_y, value, normal_value(generator)))
        records.append((both, value, value))
    script.send(records, record_mode=RANDOM)

    script.comment("tiny, huge and cancelling operands")
    records = []
    for low, high in ((-1022, -1016), (1016, 1023), (-1022, -1020)):
        key = script.new_key()
        records += script.random_records([key], 6, low, high)
    key = script.new_key()
    value = normal_value(generator)
    records += [(key, value, value), (key, value ^ fp64.SIGN, value), (key, value, value ^ fp64.SIGN)]
    key = script.new_key()
    records += [(key, fp64.MAX_FINITE, fp64.MAX_FINITE), (key, fp64.MAX_FINITE | fp64.SIGN, fp64.ONE)]
    script.send(records)

    script.comment("colliding keys spill")
    slots = script.free_slots(6)
    owners = [script.key_in_slot(slot) for slot in slots]
    records = [(key, normal_value(generator), normal_value(generator)) for key in owners]
    for _ in range(30):
        slot_index = generator.randrange(len(slots))
        if generator.random() < 0.5:
            records.append((owners[slot_index], normal_value(generator), normal_value(generator)))
        else:
            records.append((script.key_in_slot(slots[slot_index]), normal_value(generator),
                            normal_value(generator)))
    script.send(records)

    script.comment("random keys")
    keys = [script.new_key() for _ in range(24)]
    script.send(script.random_records(keys, 200, -60, 60))
    script.counters()

    script.comment("partial states into record slots, empty slots and colliding slots")
    states = []
    for key in (first, second, third, keys[0], keys[1]):
        states.append(script.partial_state(key))
    for _ in range(6):
        states.append(script.partial_state(script.new_key()))
    occupied = [index for index in range(agg.SLOTS) if script.model.slots[index].count != 0]
    for slot in generator.sample(occupied, 5):
        states.append(script.partial_state(script.key_in_slot(slot)))
    states.append(agg.pack_merge(script.new_key(), 0, fp64.ONE, fp64.ONE, fp64.ONE, fp64.ONE, fp64.ONE))
    states.append(agg.pack_merge(first, 0, fp64.ONE, fp64.ONE, fp64.ONE, fp64.ONE, fp64.ONE))
    merges = [script.framed(state) for state in states]
    script.send(merges=merges, merge_mode=RANDOM)
    script.counters()

    script.comment("partial states with special fields")
    merges = []
    specials = special_values()
    for value in specials:
        key = script.new_key()
        count = generator.choice((1, 2, 7, 1000))
        merges.append(script.framed(agg.pack_merge(key, count, value, fp64.ONE, value & ~fp64.SIGN,
                                                   fp64.ONE, value)))
        merges.append(script.framed(agg.pack_merge(key, 3, fp64.ONE, value, fp64.ONE, value, fp64.ONE)))
    for value in specials[:6]:
        key = script.new_key()
        merges.append(script.framed(agg.pack_merge(key, 5, value, value, value, value, value)))
    script.send(merges=merges)

    script.comment("count saturation")
    saturated = script.new_key()
    merged = script.new_key()
    recorded = script.new_key()
    merges = [
        script.framed(script.partial_state(saturated, agg.MAX_COUNT)),
        script.framed(script.partial_state(saturated, 1)),
        script.framed(script.partial_state(merged, agg.MAX_COUNT - 1)),
        script.framed(script.partial_state(merged, 1)),
        script.framed(script.partial_state(recorded, agg.MAX_COUNT - 2)),
    ]
    script.send(merges=merges)
    script.send(script.random_records([recorded], 4) + script.random_records([saturated, merged], 4))
    script.send(merges=[script.framed(script.partial_state(key, 1)) for key in (saturated, merged, recorded)])

    script.comment("c_xy that rounds up to the smallest normal value")
    key = script.key_in_slot(script.free_slots(1)[0])
    tiny_x = fp64.round_pack(0, (1 << 52) + 1, -511 - 52)
    tiny_y = fp64.round_pack(0, (1 << 52) - 1, -510 - 52)
    script.send([(key, fp64.ZERO, fp64.ZERO), (key, tiny_x, tiny_y)])
    assert script.model.slots[script.model.slot_of(key)].c_xy == fp64.MIN_NORMAL

    script.comment("large counts with every bit pattern")
    merges = []
    for bit in range(31):
        key = script.new_key()
        merges.append(script.framed(script.partial_state(key, 0x7FFFFFFF ^ (1 << bit))))
        merges.append(script.framed(script.partial_state(key, generator.randint(1, 1 << bit))))
        key = script.new_key()
        merges.append(script.framed(script.partial_state(key, 1 << bit)))
        merges.append(script.framed(script.partial_state(key, 0x7FFFFFFF ^ (1 << bit))))
    script.send(merges=merges)
    script.counters()

    script.comment("misframed streams")
    good = [script.partial_state(script.new_key()) for _ in range(6)]
    beats = [
        (good[0][0], True),
        (good[0][0], False), (good[0][1], True),
        (good[1][0], False), (good[1][1], False), (good[1][2], True),
        (good[2][0], False), (good[2][1], False), (good[2][2], False),
        (good[3][0], False), (good[3][1], False), (good[3][2], True),
        (good[4][0], False), (good[4][1], False), (good[4][2], True),
        (good[5][2], True),
        (good[5][0], False), (good[5][1], False), (good[5][2], True),
    ]
    script.send(merges=[beats])
    script.counters()

    script.comment("finalize, then finalize an empty table")
    script.finalize()
    script.drain()
    script.counters()
    script.finalize()
    script.drain()
    script.counters()

    script.comment("records and merges side by side after the walk")
    slots = script.free_slots(40)
    record_keys = [script.key_in_slot(slot) for slot in slots[:20]]
    merge_keys = [script.key_in_slot(slot) for slot in slots[20:]]
    records = script.random_records(record_keys, 120)
    merges = [script.framed(script.partial_state(generator.choice(merge_keys))) for _ in range(20)]
    script.send(records, merges, RANDOM, RANDOM)
    script.finalize()
    script.drain()
    script.counters()

    # in x - mean the record's value is adder operand a and the negated mean is b
    script.comment("adder sticky boundary at every bit, smaller operand on a in x and on b in y")
    cases = []
    for position in range(53):
        for lost in (True, False):
            x_pair = sticky_pair(generator, position, lost)
            y_pair = sticky_pair(generator, position, lost)
            if x_pair is not None and y_pair is not None:
                cases.append((x_pair, y_pair))
    records = []
    for slot, (x_pair, y_pair) in zip(script.free_slots(len(cases)), cases):
        key = script.key_in_slot(slot)
        x_small, x_large = x_pair
        y_small, y_large = y_pair
        records.append((key, fp64.neg(x_large), fp64.neg(y_small)))
        records.append((key, x_small, y_large))
    script.send(records)
    script.finalize()
    script.drain()
    script.counters()

    # m2_x * m2_y is 1e-320 and flushes to zero, so a correlation taken from the product would be infinite
    script.comment("correlation with m2_x = m2_y = 1e-160")
    tiny = fp64.from_float(1e-160)
    assert fp64.is_zero(fp64.fma(tiny, tiny, fp64.NEG_ZERO))
    merged = script.new_key()
    state = agg.pack_merge(merged, 4, fp64.from_float(0.5), fp64.from_float(-0.25), tiny, tiny,
                           fp64.from_float(0.6e-160))
    script.send(merges=[script.framed(state)])
    half = fp64.from_float((0.5e-160) ** 0.5)
    same = script.new_key()
    opposite = script.new_key()
    records = [(same, half, half), (same, fp64.neg(half), fp64.neg(half)),
               (opposite, half, fp64.neg(half)), (opposite, fp64.neg(half), half)]
    script.send(records)
    for key, correlation in ((merged, 0.6), (same, 1.0), (opposite, -1.0)):
        slot = script.model.slots[script.model.slot_of(key)]
        assert fp64.is_zero(fp64.fma(slot.m2_x, slot.m2_y, fp64.NEG_ZERO))
        product = fp64.fma(fp64.sqrt(slot.m2_x), fp64.sqrt(slot.m2_y), fp64.NEG_ZERO)
        assert abs(fp64.to_float(fp64.div(slot.c_xy, product)) - correlation) < 1e-12
    script.finalize()
    script.drain()
    script.counters()
    return script


def alternate_run():
    script = Script("alternate", 600000)
    generator = script.random
    slots, keys, records = script.blockers(8)
    script.send(records)

    script.comment("both inputs saturated, every operation spills")
    records = script.colliders(slots, 48)
    merges = [script.framed(script.partial_state(script.key_in_slot(generator.choice(slots))))
              for _ in range(16)]
    script.emit(ALTERNATE, arg=1)
    script.send(records, merges, FULL, FULL)
    script.emit(ALTERNATE, arg=0)
    script.counters()

    script.comment("merges saturated alone, then records alone")
    merges = [script.framed(script.partial_state(script.key_in_slot(generator.choice(slots))))
              for _ in range(6)]
    merges += [script.framed(script.partial_state(key)) for key in keys[:4]]
    script.send(merges=merges)
    script.send(script.colliders(slots, 10) + script.random_records(keys, 10))

    script.comment("saturated again")
    records = script.colliders(slots, 30)
    merges = [script.framed(script.partial_state(script.key_in_slot(generator.choice(slots))))
              for _ in range(10)]
    script.emit(ALTERNATE, arg=1)
    script.send(records, merges, FULL, FULL)
    script.emit(ALTERNATE, arg=0)
    script.finalize()
    script.drain()
    script.counters()
    return script


def backpressure_run():
    script = Script("backpressure", 1500000)
    generator = script.random

    script.comment("long result stalls under spills, merges and a finalize")
    script.ready(READY_STRETCHES)
    slots = script.free_slots(24)
    record_owners = [script.key_in_slot(slot) for slot in slots[:12]]
    merge_owners = [script.key_in_slot(slot) for slot in slots[12:]]
    records = []
    for _ in range(140):
        slot_index = generator.randrange(12)
        if generator.random() < 0.5:
            records.append((record_owners[slot_index], normal_value(generator), normal_value(generator)))
        else:
            records.append((script.key_in_slot(slots[slot_index]), normal_value(generator),
                            normal_value(generator)))
    merges = []
    for _ in range(30):
        slot_index = generator.randrange(12, 24)
        choice = generator.random()
        if choice < 0.5:
            key = merge_owners[slot_index - 12]
        else:
            key = script.key_in_slot(slots[slot_index])
        count = 0 if choice > 0.9 else None
        merges.append(script.framed(script.partial_state(key, count)))
    script.send(records, merges, FULL, FULL)
    script.counters()
    script.finalize()
    script.drain()
    script.counters()

    script.comment("records and a complete partial state waiting at the command")
    script.ready(READY_HIGH)
    slots, keys, records = script.blockers(6)
    script.send(records)
    script.ready(READY_LOW)
    script.fillers(slots, 40)
    script.emit(FILL, word=64)
    script.send(merges=[script.framed(script.partial_state(keys[0]))], drain=False)
    script.emit(WAIT_SENT)
    script.emit(WAIT, word=20)
    script.finalize()
    script.poll(0, COMMAND_PENDING)
    script.ready(READY_STRETCHES)
    script.drain()
    script.counters()

    for held in (1, 2):
        script.comment("records and a partial state of %d beats waiting at the command" % held)
        script.ready(READY_HIGH)
        slots, keys, records = script.blockers(5)
        script.send(records)
        script.ready(READY_LOW)
        script.fillers(slots, 40)
        script.emit(FILL, word=64)
        state = script.partial_state(keys[1] if held == 1 else script.new_key())
        beats = script.framed(state)
        for data, last in beats[:held]:
            script.emit(MERGE, flags=int(last), data=data)
        script.emit(GO, flags=FULL, arg=FULL)
        script.emit(WAIT_SENT)
        script.finalize()
        script.poll(0, COMMAND_PENDING)
        outputs, _, _ = script.apply_merge_beats(beats)
        script.expect(outputs)
        for data, last in beats[held:]:
            script.emit(MERGE, flags=int(last), data=data)
        script.ready(READY_STRETCHES)
        script.drain()
        script.finalize()
        script.drain()
        script.counters()

    script.comment("a walk over 12 occupied slots with result_ready low, so that it waits for room")
    script.ready(READY_HIGH)
    keys = [script.new_key() for _ in range(12)]
    script.send(script.random_records(keys, 24))
    script.ready(READY_LOW)
    script.finalize()
    script.emit(WAIT, word=3000)
    script.read(ADDRESS["STATUS"], BUSY | FINALIZING, BUSY | FINALIZING)
    script.ready(READY_HIGH)
    script.drain()
    script.counters()
    return script


def seed_run():
    script = Script("seed", 1500000)
    generator = script.random

    script.comment("seed writes in consecutive ring cycles on an empty table, the last one wins")
    values = [generator.getrandbits(32) for _ in range(8)]
    for value in values:
        script.emit(RING_FRAME, flags=1, data=ring_frame(1, 0, 0, ADDRESS["SEED"], value))
    script.emit(RING_BURST)
    script.seeds.update(values)
    script.ring_seed = values[-1]
    script.model.set_seed(values[-1])
    script.poll(0, ALL_STATUS)
    script.read(ADDRESS["SEED"], values[-1])
    script.probe()

    for phase in range(2):
        script.comment("seed writes in every ring cycle around records and merges")
        slots = script.free_slots(60)
        record_keys = [script.key_in_slot(slot) for slot in slots[:30]]
        merge_keys = [script.key_in_slot(slot) for slot in slots[30:]]
        records = script.random_records(record_keys, 300)
        merges = [script.framed(script.partial_state(generator.choice(merge_keys))) for _ in range(30)]
        script.send(records, merges, FULL, RANDOM, drain=False)

        # the storm starts once the first records hold slots, so every value waits
        script.emit(WAIT, word=40)
        for storm in range(3):
            values = [generator.getrandbits(32) for _ in range(12)]
            for value in values:
                script.emit(RING_FRAME, flags=1, data=ring_frame(1, 0, 0, ADDRESS["SEED"], value))
            script.emit(RING_FRAME, flags=3, word=values[-1], data=ring_frame(0, 0, 0, ADDRESS["SEED"], 0))
            script.emit(RING_BURST)
            script.seeds.update(values)
            script.emit(WAIT, word=300)
        script.ring_seed = values[-1]
        script.pending_seed = values[-1]
        script.drain()
        script.read(ADDRESS["STATUS"], BUSY | SEED_WAITING, ALL_STATUS)
        script.counters()

        script.comment("seed writes while the walk runs")
        script.expect(script.model.finalize())
        values = [generator.getrandbits(32) for _ in range(10)]
        script.emit(RING_FRAME, flags=1, data=ring_frame(1, 0, 0, ADDRESS["COMMAND"], 1))
        for value in values:
            script.emit(RING_FRAME, flags=1, data=ring_frame(1, 0, 0, ADDRESS["SEED"], value))
        script.emit(RING_BURST)
        script.seeds.update(values)
        script.ring_seed = values[-1]
        script.pending_seed = None
        script.model.set_seed(values[-1])
        script.drain()
        script.read(ADDRESS["SEED"], values[-1])
        script.counters()

    script.comment("probe the last seed")
    script.probe()
    script.finalize()
    script.drain()
    script.counters()
    return script


def ring_run():
    script = Script("ring", 1000000)
    generator = script.random
    script.startup_checks()

    script.comment("frames for other nodes and frames already done pass unchanged")
    for index in range(64):
        choice = generator.random()
        write = generator.getrandbits(1)
        address = generator.getrandbits(8)
        data = generator.getrandbits(32)
        if choice < 0.4:
            frame = ring_frame(write, 0, generator.randint(1, 63), address, data)
            script.emit(RING_FRAME, flags=1, data=frame)
        elif choice < 0.7:
            frame = ring_frame(write, 1, generator.getrandbits(6), address, data)
            script.emit(RING_FRAME, flags=1, data=frame)
        elif choice < 0.85:
            frame = ring_frame(1, 0, 0, ADDRESS["SEED"], data)
            script.emit(RING_FRAME, flags=0, data=frame)
        else:
            frame = ring_frame(0, 0, 0, generator.choice(UNUSED_ADDRESSES), data)
            script.emit(RING_FRAME, flags=3, word=0, data=frame)
    script.emit(RING_BURST)
    script.read(ADDRESS["SEED"], 0)

    script.comment("read-only and unused registers ignore writes")
    for address in list(range(0x01, 0x0B)) + list(UNUSED_ADDRESSES):
        if address == ADDRESS["COMMAND"]:
            continue
        script.emit(RING_WRITE, arg=address, word=generator.getrandbits(32))
    script.startup_checks()

    script.comment("back-to-back seed writes, last one wins")
    values = [generator.getrandbits(32) for _ in range(3)]
    for value in values:
        script.emit(RING_FRAME, flags=1, data=ring_frame(1, 0, 0, ADDRESS["SEED"], value))
    script.emit(RING_FRAME, flags=3, word=values[-1], data=ring_frame(0, 0, 0, ADDRESS["SEED"], 0))
    script.emit(RING_BURST)
    script.seeds.update(values)
    script.ring_seed = values[-1]
    script.model.set_seed(values[-1])
    script.poll(0, ALL_STATUS)
    kept = script.probe()
    keys = [script.new_key() for _ in range(40)]
    script.send(script.random_records(keys + [kept], 120))
    script.counters()

    script.comment("seed, command, status poll and a second command in consecutive ring cycles")
    seed = generator.getrandbits(32)
    pending = BUSY | SEED_PENDING | COMMAND_PENDING
    script.expect(script.model.finalize())
    script.emit(RING_FRAME, flags=1, data=ring_frame(1, 0, 0, ADDRESS["SEED"], seed))
    script.emit(RING_FRAME, flags=1, data=ring_frame(1, 0, 0, ADDRESS["COMMAND"], 1))
    script.emit(RING_FRAME, flags=7, arg=pending, word=pending, data=ring_frame(0, 0, 0, ADDRESS["STATUS"], 0))
    script.emit(RING_FRAME, flags=1, data=ring_frame(1, 0, 0, ADDRESS["COMMAND"], 1))
    script.emit(RING_BURST)
    script.ring_seed = seed
    script.model.set_seed(seed)
    script.ignored += 1
    script.read(ADDRESS["IGNORED"], script.ignored)

    script.comment("a command during the walk is ignored")
    script.poll(FINALIZING, FINALIZING | COMMAND_PENDING)
    script.emit(RING_WRITE, arg=ADDRESS["COMMAND"], word=1)
    script.ignored += 1
    script.read(ADDRESS["IGNORED"], script.ignored)
    script.read(ADDRESS["COMMAND"], 0)
    script.drain()
    script.read(ADDRESS["SEED"], seed)
    script.counters()
    script.probe()

    script.comment("accesses between frames for other nodes")
    for index in range(40):
        if index % 3 == 0:
            script.emit(RING_FRAME, flags=1,
                        data=ring_frame(generator.getrandbits(1), 0, generator.randint(1, 63),
                                        generator.getrandbits(8), generator.getrandbits(32)))
        elif index % 3 == 1:
            name = generator.choice(agg.COUNTERS)
            script.emit(RING_FRAME, flags=3, word=script.model.counters[name],
                        data=ring_frame(0, 0, 0, ADDRESS[name], generator.getrandbits(32)))
        else:
            script.emit(RING_FRAME, flags=1,
                        data=ring_frame(generator.getrandbits(1), 1, 0, ADDRESS["SEED"],
                                        generator.getrandbits(32)))
    script.emit(RING_BURST)
    script.read(ADDRESS["SEED"], seed)
    script.emit(RING_WRITE, arg=ADDRESS["IGNORED"], word=0)
    script.read(ADDRESS["IGNORED"], script.ignored)
    script.finalize()
    script.drain()
    script.counters()
    return script


def core_reset_run():
    script = Script("core_reset", 2000000)
    generator = script.random
    script.set_seed(generator.getrandbits(32))

    script.comment("reset in each cycle of the issue frame, same-key records in flight")
    for cycle in range(10):
        key = script.new_key()
        others = [script.new_key() for _ in range(2)]
        records = script.random_records([key], 12) + script.random_records(others + [key], 6)
        script.send(records, drain=False)
        slot = script.model.slot_of(key)
        script.core_reset(12 + cycle, generator.randint(40, 960))
        newcomer = script.key_in_slot(slot)
        script.send([(newcomer, normal_value(generator), normal_value(generator)),
                     (key, normal_value(generator), normal_value(generator))])
        script.counters()

    script.comment("the slot clear shows in status")
    script.send(script.random_records([script.new_key()], 20), drain=False)
    script.core_reset(30, 400)
    script.emit(WAIT, word=128)
    script.read(ADDRESS["STATUS"], CLEARING | BUSY, CLEARING | BUSY)
    script.drain()
    script.counters()

    script.comment("reset in each phase of a seed crossing")
    for cycle in range(0, 64, 3):
        value = generator.getrandbits(32)
        script.emit(RING_WRITE, flags=1, arg=ADDRESS["SEED"], word=value)
        script.ring_seed = value
        script.core_reset(cycle, generator.randint(40, 960))
        script.probe()
        script.counters()

    script.comment("reset in each phase of a command crossing")
    for cycle in range(0, 64, 6):
        script.probe()
        script.expect(script.model.finalize())
        script.emit(RING_WRITE, flags=1, arg=ADDRESS["COMMAND"], word=1)
        script.core_reset(cycle, generator.randint(40, 960))
        script.poll(0, ALL_STATUS)
        script.probe()
        script.finalize()
        script.drain()
        script.counters()

    script.comment("reset from random points of mixed traffic")
    for round_index in range(3):
        slots = script.free_slots(40)
        record_keys = [script.key_in_slot(slot) for slot in slots[:20]]
        merge_keys = [script.key_in_slot(slot) for slot in slots[20:]]
        records = script.random_records(record_keys, 150)
        merges = [script.framed(script.partial_state(generator.choice(merge_keys))) for _ in range(25)]
        script.ready(READY_RANDOM)
        script.send(records, merges, FULL, RANDOM, drain=False)
        script.core_reset(generator.randint(40, 900), generator.randint(40, 960), flags=RESET_KEEP)
        slots = script.free_slots(20)
        record_keys = [script.key_in_slot(slot) for slot in slots[:10]]
        merge_keys = [script.key_in_slot(slot) for slot in slots[10:]]
        records = script.random_records(record_keys, 40)
        merges = [script.framed(script.partial_state(generator.choice(merge_keys))) for _ in range(6)]
        script.send(records, merges, FULL, FULL)
        script.ready(READY_HIGH)
        script.counters()
    script.finalize()
    script.drain()
    script.counters()
    return script


def merge_reset_run():
    script = Script("merge_reset", 1500000)
    generator = script.random

    for hold in (1, 0):
        for beat in range(3):
            script.comment("reset after beat %d of a partial state, valid %s" %
                           (beat, "dropped" if hold else "held"))
            keys = [script.new_key() for _ in range(4)]
            merges = [script.framed(script.partial_state(key)) for key in keys]
            script.send(merges=merges, drain=False)

            # the trigger counts beats sent since this operation
            flags = RESET_KEEP | RESET_MERGE_TRIGGER | (RESET_HOLD if hold else 0)
            script.core_reset(6 + beat, generator.randint(40, 960), flags=flags)

            slot = script.free_slots(1)[0]
            owner = script.key_in_slot(slot)
            other = script.key_in_slot(slot)
            merges = [
                script.framed(script.partial_state(owner)),
                script.framed(script.partial_state(other)),
                script.framed(script.partial_state(script.new_key(), 0)),
                script.framed(script.partial_state(owner)),
            ]
            script.send(merges=merges)
            script.counters()

    script.comment("misframed stream as the first access after a reset")
    script.send(merges=[script.framed(script.partial_state(script.new_key())) for _ in range(3)], drain=False)
    script.core_reset(20, 333, flags=RESET_KEEP)
    good = [script.partial_state(script.new_key()) for _ in range(3)]
    beats = [
        (good[0][0], False), (good[0][1], False), (good[0][2], False),
        (good[1][0], False), (good[1][1], True),
        (good[2][0], False), (good[2][1], False), (good[2][2], True),
    ]
    script.send(merges=[beats])
    script.counters()
    script.finalize()
    script.drain()
    script.counters()
    return script


def ring_reset_run():
    script = Script("ring_reset", 2000000)
    generator = script.random

    for cycle in range(8):
        script.comment("ring reset %d ring cycles into a seed crossing" % cycle)
        value = generator.getrandbits(32)
        script.emit(RING_WRITE, flags=1, arg=ADDRESS["SEED"], word=value)
        script.ring_reset(cycle, generator.randint(20, 980))
        script.ring_settled()
        script.read(ADDRESS["SEED"], 0)
        script.read(ADDRESS["IGNORED"], 0)
        script.poll(0, ALL_STATUS)
        script.set_seed(value)
        script.probe()

        script.comment("ring reset %d ring cycles into a command crossing" % cycle)
        script.expect(script.model.finalize())
        script.emit(RING_WRITE, flags=1, arg=ADDRESS["COMMAND"], word=1)
        script.ring_reset(cycle, generator.randint(20, 980))
        script.ring_settled()
        script.poll(0, FINALIZING | COMMAND_PENDING | WORK)
        script.emit(RING_WRITE, arg=ADDRESS["COMMAND"], word=1)
        script.apply_pending_seed()
        script.drain()
        script.counters()

    script.comment("ring reset while records and merges stream, and a command just after it")
    slots = script.free_slots(40)
    record_keys = [script.key_in_slot(slot) for slot in slots[:20]]
    merge_keys = [script.key_in_slot(slot) for slot in slots[20:]]
    records = script.random_records(record_keys, 200)
    merges = [script.framed(script.partial_state(generator.choice(merge_keys))) for _ in range(25)]
    script.send(records, merges, FULL, RANDOM, drain=False)
    script.ring_reset(generator.randint(5, 40), generator.randint(20, 980),
                      flags=RESET_STREAM | RESET_STATUS | RESET_COMMAND)
    script.ring_settled()
    script.drain()
    script.read(ADDRESS["SEED"], 0)
    script.counters()
    script.finalize()
    script.drain()
    script.counters()

    for ring_delay_ps in (0, 17300, 0):
        script.comment("both resets, ring reset %d ps after the core reset" % ring_delay_ps)
        slots = script.free_slots(30)
        record_keys = [script.key_in_slot(slot) for slot in slots[:15]]
        merge_keys = [script.key_in_slot(slot) for slot in slots[15:]]
        records = script.random_records(record_keys, 120)
        merges = [script.framed(script.partial_state(generator.choice(merge_keys))) for _ in range(20)]
        script.send(records, merges, FULL, FULL, drain=False)
        script.both_reset(generator.randint(30, 600), ring_delay_ps)
        slots = script.free_slots(10)
        record_keys = [script.key_in_slot(slot) for slot in slots[:5]]
        merge_keys = [script.key_in_slot(slot) for slot in slots[5:]]
        records = script.random_records(record_keys, 30)
        merges = [script.framed(script.partial_state(generator.choice(merge_keys))) for _ in range(4)]
        script.send(records, merges, FULL, FULL)
        script.read(ADDRESS["SEED"], 0)
        script.counters()
    script.probe()
    script.finalize()
    script.drain()
    script.counters()
    return script


def reset_sweep_run():
    script = Script("reset_sweep", 2000000)
    generator = script.random

    script.set_seed(generator.getrandbits(32))
    for core_only, delay in ((True, 20), (True, 37), (False, 29), (False, 44)):
        script.comment("scan shift of %s chains %d cycles after same-key records, then %s" %
                       ("the core" if core_only else "all", delay, "rst_n" if core_only else "both resets"))
        key = script.new_key()
        others = [script.new_key() for _ in range(2)]
        records = script.random_records([key], 12) + script.random_records(others + [key], 6)
        taken = {script.model.slot_of(item) for item in [key] + others}
        merges = [script.framed(script.partial_state(script.new_key(taken))) for _ in range(3)]
        script.send(records, merges, FULL, FULL, drain=False)
        script.scan_reset(delay, 100, core_only, generator.randint(0, 9999))
        slot = script.model.slot_of(key)
        newcomer = script.key_in_slot(slot)
        script.send([(newcomer, normal_value(generator), normal_value(generator)),
                     (key, normal_value(generator), normal_value(generator))])
        script.counters()
        script.probe()
    script.finalize()
    script.drain()
    script.counters()

    # The status transfer starts as the core leaves reset, and the ring sends SEED again once a
    # snapshot shows no seed loaded. SEED reaches the core 40 to 100 cycles after the release, so
    # these resets meet every cycle of both transfers.
    script.set_seed(generator.getrandbits(32))
    for group in range(0, 128, 16):
        script.comment("rst_n %d to %d cycles after the core leaves reset" % (group, group + 15))
        script.core_reset(generator.randint(0, 20), generator.randint(40, 960))
        for cycles in range(group, group + 16):
            script.core_reset(cycles, generator.randint(40, 960))
        script.probe()
        script.counters()
    script.finalize()
    script.drain()

    # the seed written just before the core reset is the one sent after it, unless the ring reset
    # comes first and sends 0
    for cycles in range(14):
        script.comment("ring_rst_n %d ring cycles after the core leaves reset" % cycles)
        value = generator.getrandbits(32)
        script.emit(RING_WRITE, flags=1, arg=ADDRESS["SEED"], word=value)
        script.ring_seed = value
        script.core_reset(generator.randint(0, 20), generator.randint(40, 960))
        script.ring_reset(cycles, generator.randint(20, 980), flags=RESET_STATUS)
        script.ring_settled()
        script.probe()
        script.counters()

    for ring_delay_ps in (0, 1300, 4100, 7700, 9400):
        script.comment("both resets at their minimum length, ring reset %d ps after the core reset" % ring_delay_ps)
        slots = script.free_slots(20)
        record_keys = [script.key_in_slot(slot) for slot in slots[:10]]
        merge_keys = [script.key_in_slot(slot) for slot in slots[10:]]
        records = script.random_records(record_keys, 60)
        merges = [script.framed(script.partial_state(generator.choice(merge_keys))) for _ in range(8)]
        script.send(records, merges, FULL, FULL, drain=False)
        script.both_reset(generator.randint(30, 300), ring_delay_ps)
        script.probe()
        script.read(ADDRESS["SEED"], 0)
        script.counters()
    script.finalize()
    script.drain()
    script.counters()
    return script


def load_run(name, count, mode, window_kind, first, last, pool):
    script = Script(name, 2000000, pass_mode=0)
    generator = script.random
    keys = [script.new_key() for _ in range(pool)]
    records = script.random_records(keys, count, -30, 30)
    script.emit(WINDOW, arg=window_kind, word=first, data=last)
    script.send(records, record_mode=mode)
    script.counters()
    script.finalize()
    script.drain()
    script.counters()
    return script


def idle_run():
    script = Script("idle", 100000, pass_mode=0)
    script.emit(WINDOW, arg=1, word=0, data=6000)
    script.counters()
    script.read(ADDRESS["STATUS"], 0)
    return script


RUNS = {
    "arith": arith_run,
    "alternate": alternate_run,
    "backpressure": backpressure_run,
    "seed": seed_run,
    "ring": ring_run,
    "core_reset": core_reset_run,
    "merge_reset": merge_reset_run,
    "ring_reset": ring_reset_run,
    "reset_sweep": reset_sweep_run,
    "workload": lambda: load_run("workload", 2500, FULL, 0, 200, 2300, 200),
    "quarter": lambda: load_run("quarter", 600, QUARTER, 2, 50, 550, 120),
    "idle": idle_run,
}


def main(arguments):
    names = arguments or list(RUNS)
    os.makedirs(CASES, exist_ok=True)
    for name in names:
        script = RUNS[name]()
        path = script.write()
        print("%s: %d lines" % (os.path.relpath(path, ROOT), len(script.lines)))


if __name__ == "__main__":
    main(sys.argv[1:])

"""Tick-level reference model of Lockyer-SHP.

The model keeps the architectural state of the block (queue, VF and group
buckets, pending and recheck bits, calendar, held lists, immediate path,
power controller) and advances it one tick at a time. It has no pipeline,
no credits and no divider timing, so it gives what the RTL must produce
whatever its latency, together with the window in which the RTL may differ.

Use from Python::

    model = Shaper(powered=True)          # slices ON at tick 0
    model.write_queue(5, tokens=0, rate=64, burst=4, vf=2)
    model.debit(5, group=1, length=1500)  # in the current tick
    model.advance_to(400)                 # run ticks, pops are produced
    model.pops                            # list of Pop, in send order
    model.read_queue(5)                   # 64-bit entry word, no refill

Every call acts in the current tick (``model.tick``), in the order of the
calls, and port 0's debit of a cycle is called before port 1's. A tick ends
with ``step()``: the power controller moves, then pops are chosen, then the
tick advances and every group gains its rate. The register view is also
given (``reg_write``, ``reg_read``) with the offsets of the interface.

From the command line::

    python3 -m model.shp_model CASE_IN CASE_OUT

reads a JSON case and writes CASE_OUT for ``$readmemh``. The case is
``{"start": "on" | "off", "end_tick": N, "events": [...]}``; each event has
a ``tick`` and an ``op``:

=================  =========================================================
op                 fields
=================  =========================================================
``debit``          ``queue``, ``group``, ``length``, optional ``port``
``queue_write``    ``queue``, ``tokens``, ``rate``, ``burst``, ``vf``
``vf_write``       ``slice``, ``vf``, ``tokens``, ``rate``, ``burst``
``group_cfg``      ``group``, ``rate``, ``burst``
``group_tokens``   ``group``, ``tokens``
``queue_read``     ``queue``
``vf_read``        ``slice``, ``vf``
``counters_read``  ``slice``
``reg_write``      ``offset``, ``value``
``reg_read``       ``offset``
``power``          ``command`` (1 power-down, 2 power-up, or any value)
``pwr_good``       ``value``
=================  =========================================================

After the last event the model runs to ``end_tick``, or until nothing is
owed when ``end_tick`` is absent.

CASE_OUT holds one 128-bit word per line, 32 hex digits:

===========  ==============================================================
bits         content
===========  ==============================================================
[127:120]    kind: 0xFF header, 0x01 pop, 0x02 indirect read, 0x03 register
             read, 0x04 debit refused, 0x05 debit, 0x00 end
[119:112]    flags: bit 0 loose, bit 1 drain pop, bit 2 held pop, bit 3
             ambiguous, bit 4 ERROR response
[111:96]     tick mod 2^16: send tick of a pop, tick of a read or debit
[95:64]      pop: [95:80] earliest tick, [79:64] due tick; indirect read:
             IND_ADDR; register read: offset; debit or refused debit:
             debit index
[63:0]       pop: [11:0] queue, [27:16] debits coalesced (saturating at
             4,095), [63:32] index of the debit that opened it; reads: the
             expected value; debit: [31:0] ordinal of its pop record among
             the pop records, [43:32] queue; refused debit: [11:0] queue
===========  ==============================================================

The header word carries the record count in [31:0], ``LATENCY_TICKS`` in
[47:32] and ``LATENCY_CYCLES`` in [63:48]. Debits are numbered from 0 in
case order. Pop records come in send order (send tick, then oldest due, then
lower slice), the others in case order at their tick.

Exact figures and windows
-------------------------

The stated input timing is this: a debit of tick T is accepted at the port
within the first ``CYCLES_PER_TICK - LATENCY_CYCLES`` cycles of top tick T,
so the slice processes it in tick T, and configuration writes land in the
tick given. Under that timing:

* Token counts of queues, VFs and groups, stamps and saturation counters
  read back are exact, unless the record is flagged loose.
* A loose token count may differ from the model by at most
  rate x ``LATENCY_TICKS`` and a loose stamp by at most ``LATENCY_TICKS``
  (mod 2^15). A value is loose when it rests on a recheck refresh, whose
  tick depends on the pop latency, or on a configuration write with tokens
  below the cap and a non-zero rate, whose tick depends on the AHB crossing.
  It is exact again once the bucket has been refilled to its cap with
  ``LATENCY_TICKS`` to spare, or (for a refresh) once a debit follows more
  than ``LATENCY_TICKS`` ticks later.
* The number of pops, their queues and the debits each one covers are
  exact, except where flagged ambiguous: a debit that reached its queue
  within ``LATENCY_TICKS`` of a pop that the RTL may send earlier or later
  than the model can coalesce differently.
* A pop's send tick on the ports lies in [earliest, send +
  ``LATENCY_TICKS``], or in [earliest - ``LATENCY_TICKS``, send +
  ``LATENCY_TICKS``] when loose. Earliest is the first tick at or after
  which the queue's bucket and the VF's bucket, as they stood at the
  queue's last operation, are non-negative after refill and the group was
  eligible at the start of the tick. Due is the calendar's tick, or the
  release tick of a held pop. Drain pops have no lower bound beyond the
  power-down command and must each appear once.
* Register reads of ``TICK``, ``POWER_STATUS``, ``POP_COUNT`` and the
  state code are loose in time: the power controller's ticks in the model
  are one per state, not its cycles.

The model refills with the true elapsed ticks and leaves out the scrub. The
RTL starts a scrub sweep each time tick bit 12 falls (ticks 8,192, 16,384
and so on), and the first sweep after a slice reset skips every bucket, so
nothing is scrubbed before the RTL's tick reaches 16,384. After that a
read-back of a bucket that no operation wrote between two sweeps may show
a scrubbed word: refill the model's word to the read stamp before
comparing.
"""

import heapq
import json
import sys
from dataclasses import dataclass, field

SLICES = 8
SLICE_QUEUES = 512
SLICE_VFS = 32
GROUPS = 16
CYCLES_PER_TICK = 16
HORIZON = 255
QUOTIENT_MAX = 65535
QUEUE_FLOOR = -(1 << 21)
WIDE_FLOOR = -(1 << 31)
STAMP_MASK = (1 << 15) - 1
TICK_MASK = (1 << 16) - 1
SLICE_SLOTS_PER_TICK = 16
POPS_PER_TICK = 32
LATENCY_CYCLES = 8
LATENCY_TICKS = 2
WAKE_TICKS = 10
ID_VALUE = 0x53485001

OFF, WAIT_LOW, WAIT_GOOD, WAKE, ON, DRAIN, ISOLATE, SLEEP = range(8)
FAULT_STATES = (WAKE, ON, DRAIN, ISOLATE, SLEEP)

FLAG_LOOSE = 0x01
FLAG_DRAIN = 0x02
FLAG_HELD = 0x04
FLAG_AMBIGUOUS = 0x08
FLAG_ERROR = 0x10

KIND_END = 0x00
KIND_POP = 0x01
KIND_INDIRECT = 0x02
KIND_REGISTER = 0x03
KIND_REFUSED = 0x04
KIND_DEBIT = 0x05
KIND_HEADER = 0xFF

SELECT_QUEUE, SELECT_VF, SELECT_COUNTERS = 0, 1, 2


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def refill(tokens, rate, burst, elapsed):
    cap = burst << 12
    if tokens >= cap:
        return tokens
    return min(cap, tokens + rate * elapsed)


def charge(tokens, length, floor):
    result = tokens - length * 16
    if result < floor:
        return floor, True
    return result, False


def non_negative(tokens, rate):
    return tokens >= 0 or rate == 0


def wait_ticks(tokens, rate):
    return -(tokens // rate)


def quotient(tokens, rate):
    return min(QUOTIENT_MAX, wait_ticks(tokens, rate))


@dataclass
class Bucket:
    tokens: int = 0
    rate: int = 0
    burst: int = 0
    written: int = 0
    loose_config: bool = False
    loose_stamp: bool = False
    refresh_tick: int | None = None

    def refill_to(self, tick):
        elapsed = tick - self.written
        if self.loose_config:
            margin = refill(self.tokens, self.rate, self.burst, max(0, elapsed - LATENCY_TICKS))
            if margin >= self.burst << 12:
                self.loose_config = False
        self.tokens = refill(self.tokens, self.rate, self.burst, elapsed)
        self.written = tick
        self.loose_stamp = False

    def configure(self, tokens, rate, burst, tick):
        self.tokens = tokens
        self.rate = rate
        self.burst = burst
        self.written = tick
        self.loose_config = rate != 0 and tokens < burst << 12
        self.loose_stamp = True
        self.refresh_tick = None

    def loose(self):
        return self.loose_config or self.loose_stamp or self.refresh_tick is not None

    def note_debit(self, tick):
        if self.refresh_tick is not None and tick > self.refresh_tick + LATENCY_TICKS:
            self.refresh_tick = None

    def note_refresh(self, tick):
        self.refresh_tick = tick


@dataclass
class QueueState(Bucket):
    vf: int = 0


@dataclass
class Pop:
    queue: int
    send: int
    due: int
    earliest: int
    flags: int
    debits: int
    first_debit: int

    @property
    def slice(self):
        return self.queue >> 9


@dataclass
class Debit:
    index: int
    tick: int
    queue: int
    group: int
    length: int
    accepted: bool
    ambiguous: bool = False
    pop: Pop | None = None


@dataclass
class Owed:
    group: int
    first_debit: int
    debits: int = 1
    ready: int = 0
    loose: bool = False
    ambiguous: bool = False
    members: list = field(default_factory=list)


class Slice:
    def __init__(self, number, tick):
        self.number = number
        self.reset(tick)

    def reset(self, tick):
        self.queues = [QueueState(written=tick, refresh_tick=tick) for _ in range(SLICE_QUEUES)]
        self.vfs = [Bucket(written=tick, refresh_tick=tick) for _ in range(SLICE_VFS)]
        self.owed = {}
        self.recheck = set()
        self.immediate = []
        self.calendar = {}
        self.held = [[] for _ in range(GROUPS)]
        self.queue_saturations = 0
        self.vf_saturations = 0
        self.last_pop = {}

    def busy(self):
        return bool(self.owed)

    def clear_lists(self):
        self.immediate = []
        self.calendar = {}
        self.held = [[] for _ in range(GROUPS)]

    def buckets(self, local):
        state = self.queues[local]
        return state, self.vfs[state.vf]

    def ready_tick(self, local, tick):
        state, vf = self.buckets(local)
        waits = [0]
        if not non_negative(state.tokens, state.rate):
            waits.append(wait_ticks(state.tokens, state.rate))
        if not non_negative(vf.tokens, vf.rate):
            waits.append(wait_ticks(vf.tokens, vf.rate))
        return tick + max(waits)

    def evaluate(self, local, tick, order):
        state, vf = self.buckets(local)
        owed = self.owed[local]
        owed.ready = self.ready_tick(local, tick)
        owed.loose = owed.loose or state.loose_config or vf.loose_config
        queue_ok = non_negative(state.tokens, state.rate)
        vf_ok = non_negative(vf.tokens, vf.rate)
        if queue_ok and vf_ok:
            self.immediate.append((tick, order, local))
            return

        if not queue_ok:
            wait = quotient(state.tokens, state.rate)
            if not vf_ok:
                self.recheck.add(local)
        else:
            wait = quotient(vf.tokens, vf.rate)
        if wait > HORIZON:
            self.recheck.add(local)
        self.calendar.setdefault(tick + min(wait, HORIZON), []).append((order, local))

    def debit(self, local, group, length, tick, debit, order):
        state, vf = self.buckets(local)
        state.refill_to(tick)
        vf.refill_to(tick)
        state.tokens, saturated = charge(state.tokens, length, QUEUE_FLOOR)
        self.queue_saturations += saturated
        vf.tokens, saturated = charge(vf.tokens, length, WIDE_FLOOR)
        self.vf_saturations += saturated
        state.note_debit(tick)
        vf.note_debit(tick)

        owed = self.owed.get(local)
        if owed is not None:
            if owed.ready <= tick:
                owed.ambiguous = True
                debit.ambiguous = True
            owed.debits += 1
            owed.members.append(debit)
            if not (non_negative(state.tokens, state.rate) and non_negative(vf.tokens, vf.rate)):
                self.recheck.add(local)
            owed.ready = max(owed.ready, self.ready_tick(local, tick))
            return

        owed = Owed(group=group, first_debit=debit.index, members=[debit])
        previous = self.last_pop.get(local)
        if previous is not None and tick <= previous.send + LATENCY_TICKS:
            owed.ambiguous = True
            debit.ambiguous = True
            previous.flags |= FLAG_AMBIGUOUS
        self.owed[local] = owed
        self.evaluate(local, tick, order)

    def refresh(self, local, tick, order):
        state, vf = self.buckets(local)
        state.refill_to(tick)
        vf.refill_to(tick)
        state.note_refresh(tick)
        vf.note_refresh(tick)
        if local in self.owed:
            self.evaluate(local, tick, order)

    def configure_queue(self, local, tokens, rate, burst, vf, tick):
        state = self.queues[local]
        state.configure(tokens, rate, burst, tick)
        state.vf = vf
        if local in self.owed:
            self.recheck.add(local)
            self.owed[local].loose = self.owed[local].loose or state.loose_config

    def queue_word(self, local):
        state = self.queues[local]
        return ((state.tokens & 0x3FFFFF)
                | (state.rate << 22)
                | (state.burst << 36)
                | (state.vf << 44)
                | ((state.written & STAMP_MASK) << 49))

    def vf_word(self, vf):
        bucket = self.vfs[vf]
        return (bucket.tokens & 0xFFFFFFFF) | (bucket.rate << 32) | (bucket.burst << 46)

    def counters_word(self):
        return (self.queue_saturations & 0xFFFFFFFF) | ((self.vf_saturations & 0xFFFFFFFF) << 32)


class Shaper:
    def __init__(self, powered=True, tick=0):
        self.tick = tick
        self.slices = [Slice(number, tick) for number in range(SLICES)]
        self.groups = [Bucket(written=tick) for _ in range(GROUPS)]
        self.group_cap_ticks = [0] * GROUPS
        self.state = ON if powered else OFF
        self.pwr_req = powered
        self.pwr_good = powered
        self.fault = False
        self.ignored = False
        self.state_ticks = 0
        self.drain_tick = None
        self.debit_count = 0
        self.pop_count = 0
        self.group_saturations = 0
        self.ind_addr = 0
        self.ind_data = 0
        self.order = 0
        self.debits = []
        self.pops = []
        self.records = []
        self.lost = []
        self.merge_backlog = []
        self.eligible_history = {tick: self.eligible_mask()}

    def next_order(self):
        self.order += 1
        return self.order

    def group_eligible(self, group):
        bucket = self.groups[group]
        return non_negative(bucket.tokens, bucket.rate)

    def eligible_mask(self):
        return sum(1 << group for group in range(GROUPS) if self.group_eligible(group))

    def record(self, kind, flags, tick, key, data):
        self.records.append((kind, flags, tick, key, data))

    # debits

    def debit(self, queue, group, length, port=0):
        index = len(self.debits)
        accepted = self.state == ON
        debit = Debit(index, self.tick, queue, group, length, accepted)
        self.debits.append(debit)
        if not accepted:
            self.record(KIND_REFUSED, 0, self.tick, index, queue)
            return index

        self.debit_count += 1
        bucket = self.groups[group]
        bucket.tokens, saturated = charge(bucket.tokens, length, WIDE_FLOOR)
        self.group_saturations += saturated
        slice_ = self.slices[queue >> 9]
        slice_.debit(queue & 0x1FF, group, length, self.tick, debit, self.next_order())
        return index

    # configuration

    def slices_on(self):
        return self.state == ON

    def write_queue(self, queue, tokens, rate, burst, vf):
        if not self.slices_on():
            return False
        self.slices[queue >> 9].configure_queue(queue & 0x1FF, tokens, rate, burst, vf, self.tick)
        return True

    def write_vf(self, slice_number, vf, tokens, rate, burst):
        if not self.slices_on():
            return False
        self.slices[slice_number].vfs[vf].configure(tokens, rate, burst, self.tick)
        return True

    def read_queue(self, queue):
        slice_ = self.slices[queue >> 9]
        return slice_.queue_word(queue & 0x1FF)

    def read_vf(self, slice_number, vf):
        return self.slices[slice_number].vf_word(vf)

    def read_counters(self, slice_number):
        return self.slices[slice_number].counters_word()

    def queue_tokens(self, queue):
        return self.slices[queue >> 9].queues[queue & 0x1FF].tokens

    def vf_tokens(self, slice_number, vf):
        return self.slices[slice_number].vfs[vf].tokens

    def group_tokens(self, group):
        return self.groups[group].tokens

    def write_group_cfg(self, group, rate, burst):
        bucket = self.groups[group]
        bucket.rate = rate
        bucket.burst = burst
        bucket.loose_config = bucket.loose_config or (rate != 0 and bucket.tokens < burst << 12)
        self.group_cap_ticks[group] = 0
        self.note_group_write(group)

    def write_group_tokens(self, group, tokens):
        bucket = self.groups[group]
        bucket.tokens = tokens
        bucket.loose_config = bucket.rate != 0 and tokens < bucket.burst << 12
        self.group_cap_ticks[group] = 0
        self.note_group_write(group)

    def note_group_write(self, group):
        mask = self.eligible_history[self.tick] & ~(1 << group)
        self.eligible_history[self.tick] = mask | self.group_eligible(group) << group

    def indirect_loose(self, select, index):
        if select == SELECT_QUEUE:
            state, vf = self.slices[index >> 9].buckets(index & 0x1FF)
            return state.loose()
        if select == SELECT_VF:
            return self.slices[(index >> 5) & 7].vfs[index & 31].loose()
        return False

    def indirect(self, write):
        select = (self.ind_addr >> 16) & 3
        index = self.ind_addr & 0xFFF
        if not self.slices_on() or select == 3:
            return None
        if write:
            data = self.ind_data
            if select == SELECT_QUEUE:
                self.write_queue(index, signed(data, 22), (data >> 22) & 0x3FFF,
                                 (data >> 36) & 0xFF, (data >> 44) & 0x1F)
            elif select == SELECT_VF:
                self.write_vf((index >> 5) & 7, index & 31, signed(data, 32),
                              (data >> 32) & 0x3FFF, (data >> 46) & 0xFF)
            return 0
        if select == SELECT_QUEUE:
            value = self.read_queue(index)
        elif select == SELECT_VF:
            value = self.read_vf((index >> 5) & 7, index & 31)
        else:
            value = self.read_counters(index & 7)
        self.ind_data = value
        return value

    # registers

    def power_status(self):
        return (self.state
                | (self.fault << 8)
                | (self.ignored << 9)
                | (self.pwr_req << 10)
                | (self.pwr_good << 11))

    def reg_write(self, offset, value):
        value &= 0xFFFFFFFF
        if offset == 0x004:
            self.power_command(value & 3)
        elif offset == 0x008:
            if value & 0x100:
                self.fault = False
            if value & 0x200:
                self.ignored = False
        elif 0x040 <= offset < 0x080:
            self.write_group_cfg((offset - 0x040) >> 2, value & 0x3FFF, (value >> 16) & 0xFF)
        elif 0x080 <= offset < 0x0C0:
            self.write_group_tokens((offset - 0x080) >> 2, signed(value, 32))
        elif offset == 0x100:
            self.ind_addr = value & 0x30FFF
        elif offset == 0x104:
            return self.indirect(value & 1) is not None
        elif offset == 0x108:
            self.ind_data = (self.ind_data & ~0xFFFFFFFF) | value
        elif offset == 0x10C:
            self.ind_data = (self.ind_data & 0xFFFFFFFF) | (value << 32)
        return True

    def reg_read(self, offset):
        if offset == 0x000:
            return ID_VALUE
        if offset == 0x008:
            return self.power_status()
        if offset == 0x00C:
            return self.tick & TICK_MASK
        if 0x040 <= offset < 0x080:
            bucket = self.groups[(offset - 0x040) >> 2]
            return bucket.rate | (bucket.burst << 16)
        if 0x080 <= offset < 0x0C0:
            return self.groups[(offset - 0x080) >> 2].tokens & 0xFFFFFFFF
        if offset == 0x100:
            return self.ind_addr
        if offset == 0x108:
            return self.ind_data & 0xFFFFFFFF
        if offset == 0x10C:
            return self.ind_data >> 32
        if offset == 0x200:
            return self.debit_count & 0xFFFFFFFF
        if offset == 0x204:
            return self.pop_count & 0xFFFFFFFF
        if offset == 0x208:
            return self.group_saturations & 0xFFFFFFFF
        return 0

    def reg_loose(self, offset):
        if offset in (0x008, 0x00C, 0x204):
            return True
        if 0x080 <= offset < 0x0C0:
            return self.groups[(offset - 0x080) >> 2].loose_config
        return False

    # power controller

    def power_command(self, command):
        if command == 2 and self.state == OFF:
            self.enter(WAIT_LOW)
        elif command == 1 and self.state == ON:
            self.enter(DRAIN)
            self.drain_tick = self.tick
            for slice_ in self.slices:
                slice_.clear_lists()
        else:
            self.ignored = True

    def set_pwr_good(self, value):
        self.pwr_good = bool(value)

    def enter(self, state):
        self.state = state
        self.state_ticks = 0

    def reset_slices(self):
        for slice_ in self.slices:
            for local, owed in slice_.owed.items():
                self.lost.append((slice_.number << 9) | local)
            slice_.reset(self.tick)
        self.merge_backlog = []

    def power_step(self):
        self.state_ticks += 1
        if self.state in FAULT_STATES and not self.pwr_good:
            self.fault = True
            self.reset_slices()
            self.pwr_req = False
            self.enter(OFF)
            return

        if self.state == WAIT_LOW and not self.pwr_good:
            self.pwr_req = True
            self.enter(WAIT_GOOD)
        elif self.state == WAIT_GOOD and self.pwr_good:
            self.reset_slices()
            self.enter(WAKE)
        elif self.state == WAKE and self.state_ticks >= WAKE_TICKS:
            for slice_ in self.slices:
                slice_.reset(self.tick)
            self.enter(ON)
        elif self.state == DRAIN and self.state_ticks > 1:
            if not any(slice_.busy() for slice_ in self.slices) and not self.merge_backlog:
                self.enter(ISOLATE)
        elif self.state == ISOLATE:
            self.enter(SLEEP)
        elif self.state == SLEEP:
            self.reset_slices()
            self.pwr_req = False
            self.enter(OFF)

    # pops

    def earliest(self, ready, group, send):
        for tick in range(ready, send + 1):
            mask = self.eligible_history.get(tick)
            if mask is None or mask >> group & 1:
                return tick
        return send

    def make_pop(self, slice_, local, due, flags):
        owed = slice_.owed.pop(local)
        slice_.recheck.discard(local)
        queue = (slice_.number << 9) | local
        if flags & FLAG_DRAIN:
            earliest = self.drain_tick
        else:
            earliest = self.earliest(owed.ready, owed.group, self.tick)
        if owed.loose:
            flags |= FLAG_LOOSE
        if owed.ambiguous:
            flags |= FLAG_AMBIGUOUS
        pop = Pop(queue, self.tick, due, earliest, flags, owed.debits, owed.first_debit)
        for debit in owed.members:
            debit.pop = pop
        slice_.last_pop[local] = pop
        return pop

    def slice_pops(self, slice_):
        tick = self.tick
        emitted = []
        if self.state == DRAIN:
            for local in sorted(slice_.owed)[:SLICE_SLOTS_PER_TICK]:
                emitted.append(self.make_pop(slice_, local, tick, FLAG_DRAIN))
            return emitted
        if self.state != ON:
            return emitted

        candidates = []
        for due, order, local in slice_.immediate:
            candidates.append((due, order, local, -1))
        slice_.immediate = []
        for order, local in slice_.calendar.pop(tick, []):
            candidates.append((tick, order, local, -1))
        for group in range(GROUPS):
            if self.group_eligible(group) and slice_.held[group]:
                for order, local in slice_.held[group]:
                    candidates.append((tick, order, local, group))
                slice_.held[group] = []
        heapq.heapify(candidates)

        # a pop, a refresh and a held-list append each take one emission slot
        slots = 0
        while candidates:
            due, order, local, held_group = heapq.heappop(candidates)
            if local not in slice_.owed:
                continue
            if slots >= SLICE_SLOTS_PER_TICK:
                if held_group >= 0:
                    slice_.held[held_group].append((order, local))
                else:
                    slice_.immediate.append((due, order, local))
                continue

            slots += 1
            if local in slice_.recheck:
                slice_.recheck.discard(local)
                before = len(slice_.immediate)
                slice_.refresh(local, tick, self.next_order())
                for entry in slice_.immediate[before:]:
                    heapq.heappush(candidates, (entry[0], entry[1], entry[2], -1))
                del slice_.immediate[before:]
                continue

            group = slice_.owed[local].group
            if not self.group_eligible(group):
                slice_.held[group].append((order, local))
                continue
            flags = FLAG_HELD if held_group >= 0 else 0
            emitted.append(self.make_pop(slice_, local, due, flags))
        return emitted

    def pop_phase(self):
        offered = list(self.merge_backlog)
        for slice_ in self.slices:
            offered.extend(self.slice_pops(slice_))
        offered.sort(key=lambda pop: (self.tick - pop.due, -pop.slice), reverse=True)
        sent = offered[:POPS_PER_TICK]
        self.merge_backlog = offered[POPS_PER_TICK:]
        for pop in sent:
            pop.send = self.tick
            self.pops.append(pop)
            self.pop_count += 1

    # time

    def step(self):
        self.power_step()
        self.pop_phase()
        self.tick += 1
        for group, bucket in enumerate(self.groups):
            bucket.tokens = refill(bucket.tokens, bucket.rate, bucket.burst, 1)
            if bucket.loose_config and bucket.tokens >= bucket.burst << 12:
                self.group_cap_ticks[group] += 1
                if self.group_cap_ticks[group] > LATENCY_TICKS:
                    bucket.loose_config = False
        self.eligible_history[self.tick] = self.eligible_mask()

    def advance_to(self, tick):
        while self.tick < tick:
            self.step()

    def owes(self):
        if self.merge_backlog:
            return True
        return any(slice_.busy() for slice_ in self.slices)

    def settle(self, limit=1 << 17):
        stop = self.tick + limit
        while self.owes() and self.tick < stop:
            self.step()
        return not self.owes()


def queue_fields(event):
    return (event["queue"], event.get("tokens", 0), event.get("rate", 0),
            event.get("burst", 0), event.get("vf", 0))


def run_case(case):
    powered = case.get("start", "on") == "on"
    model = Shaper(powered=powered, tick=case.get("start_tick", 0))
    events = sorted(enumerate(case.get("events", [])), key=lambda item: (item[1]["tick"], item[0]))
    for _, event in events:
        model.advance_to(event["tick"])
        apply_event(model, event)
    if "end_tick" in case:
        model.advance_to(case["end_tick"])
    else:
        model.settle()
        model.step()
    return model


def apply_event(model, event):
    op = event["op"]
    tick = model.tick
    if op == "debit":
        model.debit(event["queue"], event.get("group", 0), event.get("length", 0), event.get("port", 0))
    elif op == "queue_write":
        queue, tokens, rate, burst, vf = queue_fields(event)
        if not model.write_queue(queue, tokens, rate, burst, vf):
            model.record(KIND_INDIRECT, FLAG_ERROR, tick, queue, 0)
    elif op == "vf_write":
        if not model.write_vf(event["slice"], event["vf"], event.get("tokens", 0),
                              event.get("rate", 0), event.get("burst", 0)):
            model.record(KIND_INDIRECT, FLAG_ERROR, tick, 1 << 16 | event["slice"] << 5 | event["vf"], 0)
    elif op == "group_cfg":
        model.write_group_cfg(event["group"], event.get("rate", 0), event.get("burst", 0))
    elif op == "group_tokens":
        model.write_group_tokens(event["group"], event["tokens"])
    elif op in ("queue_read", "vf_read", "counters_read"):
        if op == "queue_read":
            select, index = SELECT_QUEUE, event["queue"]
        elif op == "vf_read":
            select, index = SELECT_VF, event["slice"] << 5 | event["vf"]
        else:
            select, index = SELECT_COUNTERS, event["slice"]
        model.ind_addr = select << 16 | index
        value = model.indirect(False)
        key = model.ind_addr
        if value is None:
            model.record(KIND_INDIRECT, FLAG_ERROR, tick, key, 0)
        else:
            flags = FLAG_LOOSE if model.indirect_loose(select, index) else 0
            model.record(KIND_INDIRECT, flags, tick, key, value)
    elif op == "reg_write":
        if not model.reg_write(event["offset"], event["value"]):
            model.record(KIND_INDIRECT, FLAG_ERROR, tick, model.ind_addr, 0)
    elif op == "reg_read":
        offset = event["offset"]
        flags = FLAG_LOOSE if model.reg_loose(offset) else 0
        model.record(KIND_REGISTER, flags, tick, offset, model.reg_read(offset))
    elif op == "power":
        command = event["command"]
        command = {"down": 1, "up": 2}.get(command, command)
        model.power_command(command & 3)
    elif op == "pwr_good":
        model.set_pwr_good(event["value"])
    else:
        raise ValueError(f"unknown op {op!r}")


def word(kind, flags, tick, key, data):
    return ((kind & 0xFF) << 120
            | (flags & 0xFF) << 112
            | (tick & TICK_MASK) << 96
            | (key & 0xFFFFFFFF) << 64
            | (data & ((1 << 64) - 1)))


def expected_words(model):
    pop_words = []
    ordinal = {}
    for number, pop in enumerate(model.pops):
        ordinal[id(pop)] = number
        key = (pop.earliest & TICK_MASK) << 16 | (pop.due & TICK_MASK)
        data = pop.queue | min(pop.debits, 4095) << 16 | pop.first_debit << 32
        pop_words.append((pop.send, 0, word(KIND_POP, pop.flags, pop.send, key, data)))

    other = []
    for number, (kind, flags, tick, key, data) in enumerate(model.records):
        other.append((tick, 1 + number, word(kind, flags, tick, key, data)))
    for debit in model.debits:
        if debit.accepted and debit.pop is not None:
            flags = FLAG_AMBIGUOUS if debit.ambiguous else 0
            data = ordinal[id(debit.pop)] | debit.queue << 32
            other.append((debit.tick, 1 + len(model.records) + debit.index,
                          word(KIND_DEBIT, flags, debit.tick, debit.index, data)))

    body = [item[2] for item in sorted(pop_words + other, key=lambda item: (item[0], item[1] > 0, item[1]))]
    header = word(KIND_HEADER, 0, 0, 0, len(body) | LATENCY_TICKS << 32 | LATENCY_CYCLES << 48)
    return [header] + body + [0]


def write_expected(model, path):
    with open(path, "w") as handle:
        for value in expected_words(model):
            handle.write(f"{value:032x}\n")


def main(argv):
    if len(argv) != 3:
        print("usage: python3 -m model.shp_model CASE_IN CASE_OUT", file=sys.stderr)
        return 2
    with open(argv[1]) as handle:
        case = json.load(handle)
    model = run_case(case)
    write_expected(model, argv[2])
    ambiguous = sum(1 for pop in model.pops if pop.flags & FLAG_AMBIGUOUS)
    print(f"pops {len(model.pops)} ambiguous {ambiguous} records {len(model.records)} "
          f"lost {len(model.lost)} final_tick {model.tick}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

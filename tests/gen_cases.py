#!/usr/bin/env python3
"""Write the stimulus and expected pops of every run of tb/shp_top_tb.sv.

Each run NAME gets tests/cases/NAME.ops.hex (the operations the bench
plays, with the expected register values) and tests/cases/NAME.pops.hex
(the pops of model/shp_model.py in send order). Run it from anywhere:
python3 tests/gen_cases.py
"""

import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import shp_model as m  # noqa: E402

OUT = ROOT / "tests" / "cases"

# operations
OP_END, OP_DEBIT, OP_AHB, OP_SYNC, OP_REBASE = 0x00, 0x01, 0x02, 0x03, 0x04
OP_REGULATOR, OP_RESET, OP_BARRIER, OP_MEASURE, OP_SCAN = 0x05, 0x06, 0x07, 0x08, 0x09
OP_IDLE, OP_CALIBRATE, OP_WAIT, OP_CHECK_FAULT, OP_HEADER = 0x0A, 0x0B, 0x0C, 0x0D, 0xFF

# debit flags
D_REFUSED, D_PACED, D_FREE = 0x01, 0x04, 0x08

# pops whose order across slices the bench checks
FLAG_ORDERED = 0x20

# AHB flags
A_WRITE, A_ERROR, A_EITHER, A_UNTIMED, A_CHECK, A_TRANSLATE, A_MARK, A_AFTER = 1, 2, 4, 8, 16, 32, 64, 128

# regulator flags and triggers
R_DELAYS, R_FORCE_LOW, R_RELEASE = 1, 2, 4
T_NOW, T_AHB, T_GOOD_RISE = 0, 1, 2

# reset flags
X_CORE, X_FAB, X_IN_FLIGHT, X_DURING = 1, 2, 8, 16

# measure flags and figures
M_START, M_INTAKE, M_NOW = 1, 4, 8
FIGURES = {"reschedules_per_kcycle": 0, "slice_reschedules_per_kcycle": 1,
           "slice_debits_per_kcycle": 2, "background_debits_per_kcycle": 3}

ID, POWER_CMD, POWER_STATUS, TICK = 0x000, 0x004, 0x008, 0x00C
GROUP_CFG, GROUP_TOKENS = 0x040, 0x080
IND_ADDR, IND_CMD, IND_DATA_LO, IND_DATA_HI = 0x100, 0x104, 0x108, 0x10C
DEBIT_COUNT, POP_COUNT, GROUP_SAT_COUNT = 0x200, 0x204, 0x208

LAT = m.LATENCY_TICKS
AHB_TICKS = 2
FULL = 0xFFFFFFFF


def field(value, lsb, width):
    return (value & ((1 << width) - 1)) << lsb


def queue_word(tokens, rate, burst, vf):
    return (tokens & 0x3FFFFF) | rate << 22 | burst << 36 | vf << 44


def vf_word(tokens, rate, burst):
    return (tokens & FULL) | rate << 32 | burst << 46


def qid(slice_number, local):
    return slice_number << 9 | local


class Case:
    def __init__(self, name, lmin=2, lmax=24, slack=0, watchdog=200_000):
        self.name = name
        self.lmin, self.lmax, self.slack, self.watchdog = lmin, lmax, slack, watchdog
        self.ops = []
        self.records = []
        self.debit_total = 0
        self.segment = 0
        self.epoch = 0
        self.ordinal = defaultdict(int)
        self.ahb_free = 0
        self.ind_data = 0
        self.transfers = 0
        self.models = []
        self.new_model()

    # model bookkeeping

    def new_model(self):
        self.model = m.Shaper(powered=False)
        self.debit_info = {}
        self.models.append((self.model, self.debit_info))

    @property
    def tick(self):
        return self.model.tick

    def at(self, tick):
        assert tick >= self.model.tick, (self.name, tick, self.model.tick)
        self.model.advance_to(tick)

    def after(self, ticks):
        self.at(self.tick + ticks)

    def emit(self, op, flags=0, offset=0, payload=0):
        word = (op << 248 | flags << 240 | (self.tick & 0xFFFF) << 224
                | (offset & 0xFF) << 216 | (self.segment & 0xFF) << 208 | payload)
        self.ops.append(word)

    # debits

    def debit(self, queue, length, group=0, port=0, offset=0, flags=0):
        index = self.model.debit(queue, group, length, port)
        debit = self.model.debits[index]
        if not debit.accepted:
            flags |= D_REFUSED
            ordinal = 0
        else:
            ordinal = self.ordinal[queue]
            self.ordinal[queue] += 1
        number = self.debit_total
        self.debit_total += 1
        self.debit_info[index] = (number, ordinal, self.segment, self.epoch)
        payload = (queue << 188 | group << 184 | length << 170 | port << 169
                   | number << 128 | ordinal << 96)
        self.emit(OP_DEBIT, flags, offset, payload)
        return debit

    @property
    def last_debit(self):
        return self.debit_total - 1

    # AHB

    def ahb(self, address, data=0, write=False, size=2, timed=True, expect=None, mask=FULL,
            lsb=0, width=0, tolerance=0, translate=False, error=None, either=False, mark=False,
            after=None):
        """after, if given, is (debit number, cycles): the transfer starts that many cycles after
        the debit was accepted, and the stimulus goes on without waiting for it."""
        flags = (A_WRITE if write else 0) | (0 if timed or after else A_UNTIMED)
        flags |= A_TRANSLATE if translate else 0
        flags |= A_MARK if mark else 0
        timing = 0
        if after is not None:
            flags |= A_AFTER
            timing = after[0] << 16 | after[1]
        elif timed:
            assert self.tick >= self.ahb_free, (self.name, hex(address), self.tick, self.ahb_free)
            self.ahb_free = self.tick + AHB_TICKS
        if error is None:
            error = size != 2
            if not error:
                if write:
                    error = not self.model.reg_write(address, data)
                else:
                    value = self.model.reg_read(address)
                    if expect is None:
                        expect = value
        elif error is False and write:
            self.model.reg_write(address, data)
        if error:
            flags |= A_ERROR
        if either:
            flags |= A_EITHER
        if not write and not error and expect is not None:
            flags |= A_CHECK
            data = expect
        self.transfers += 1
        payload = (address << 168 | (data & FULL) << 136 | (mask & FULL) << 104 | lsb << 96
                   | width << 88 | size << 80 | (tolerance & FULL) << 48 | timing)
        self.emit(OP_AHB, flags, 0, payload)

    def write(self, address, data, **options):
        self.ahb(address, data, write=True, **options)

    def read(self, address, **options):
        self.ahb(address, **options)

    def step_ahb(self, timed):
        if timed:
            self.at(max(self.tick, self.ahb_free))

    def set_data(self, word, timed=False, force=False):
        if force or (word & FULL) != (self.ind_data & FULL):
            self.step_ahb(timed)
            self.write(IND_DATA_LO, word & FULL, timed=timed)
        if force or (word >> 32) != (self.ind_data >> 32):
            self.step_ahb(timed)
            self.write(IND_DATA_HI, word >> 32, timed=timed)
        self.ind_data = word

    def write_queue(self, queue, tokens, rate, burst, vf=0, timed=False):
        self.set_data(queue_word(tokens, rate, burst, vf), timed)
        self.step_ahb(timed)
        self.write(IND_ADDR, queue, timed=timed)
        self.step_ahb(timed)
        self.write(IND_CMD, 1, timed=timed)

    def write_vf(self, slice_number, vf, tokens, rate, burst, timed=False):
        self.set_data(vf_word(tokens, rate, burst), timed)
        self.step_ahb(timed)
        self.write(IND_ADDR, 1 << 16 | slice_number << 5 | vf, timed=timed)
        self.step_ahb(timed)
        self.write(IND_CMD, 1, timed=timed)

    def read_entry(self, select, index, timed=True, error=None, stamp=True, during=None):
        """Indirect read with its expected words and the tolerance of a loose entry. during, if
        given, adds stimulus from the command's tick on, before the data registers are read."""
        self.step_ahb(timed)
        self.write(IND_ADDR, select << 16 | index, timed=timed)
        self.step_ahb(timed)
        loose = self.model.indirect_loose(select, index)
        self.write(IND_CMD, 0, timed=timed, error=error)
        word = self.model.ind_data
        if during is not None:
            during()
        self.ind_data = word
        if error:
            return
        rate = (word >> 22) & 0x3FFF if select == 0 else (word >> 32) & 0x3FFF
        self.step_ahb(timed)
        if select == 0:
            self.read(IND_DATA_LO, timed=timed, lsb=0, width=22, tolerance=rate * LAT if loose else 0)
            self.step_ahb(timed)
            if stamp:
                self.read(IND_DATA_HI, timed=timed, lsb=17, width=15, translate=True,
                          tolerance=LAT if loose else 1)
            else:
                self.read(IND_DATA_HI, timed=timed, mask=0x1FFFF)
        elif select == 1:
            self.read(IND_DATA_LO, timed=timed, lsb=0, width=32, tolerance=rate * LAT if loose else 0)
            self.step_ahb(timed)
            self.read(IND_DATA_HI, timed=timed)
        else:
            self.read(IND_DATA_LO, timed=timed)
            self.step_ahb(timed)
            self.read(IND_DATA_HI, timed=timed)

    def group_cfg(self, group, rate, burst, timed=False):
        self.step_ahb(timed)
        self.write(GROUP_CFG + 4 * group, rate | burst << 16, timed=timed)

    def group_tokens(self, group, tokens, timed=False):
        self.step_ahb(timed)
        self.write(GROUP_TOKENS + 4 * group, tokens & FULL, timed=timed)

    # control

    def calibrate(self):
        self.emit(OP_CALIBRATE)

    def rebase(self, gap=1):
        self.after(gap)
        self.segment += 1
        self.ahb_free = 0
        self.emit(OP_REBASE)

    def sync(self, state, gap=1, rebase=True):
        self.after(gap)
        if rebase:
            self.segment += 1
            self.ahb_free = 0
        self.emit(OP_SYNC, 0 if rebase else 1, 0, state << 192)

    def regulator(self, rise=None, fall=None, force_low=False, release=False, trigger=T_NOW, delay=0):
        flags = (R_DELAYS if rise is not None else 0) | (R_FORCE_LOW if force_low else 0)
        flags |= R_RELEASE if release else 0
        payload = ((rise or 0) << 168 | (fall or 0) << 136 | (delay & FULL) << 104 | trigger << 96)
        self.emit(OP_REGULATOR, flags, 0, payload)

    def barrier(self, check):
        self.epoch += 1
        self.ordinal = defaultdict(int)
        self.emit(OP_BARRIER, 1 if check else 0)

    def wait_ports(self):
        """Wait until every debit has been taken, without waiting for the pops."""
        self.emit(OP_IDLE, 1)
        self.rebase()

    def wait_idle(self, limit=20_000):
        self.model.settle()
        self.emit(OP_IDLE, 0, 0, limit << 168)
        self.rebase()

    def wait(self, cycles):
        self.emit(OP_WAIT, 0, 0, cycles << 168)

    def measure(self, figure, length, slices=0xFF, least=False, intake=False, now=False):
        flags = M_START | (M_INTAKE if intake else 0) | (M_NOW if now else 0)
        payload = FIGURES[figure] << 192 | slices << 184 | (1 if least else 0) << 176 | length << 144
        self.emit(OP_MEASURE, flags, 0, payload)

    def scan(self, mode, toggle):
        self.emit(OP_SCAN, (1 if mode else 0) | (2 if toggle else 0))

    def reset(self, core=False, fab=False, cycles=40, in_flight=False, delay=2, during=False):
        """A core reset loses every owed pop and restarts the top, so a fresh model follows."""
        flags = (X_CORE if core else 0) | (X_FAB if fab else 0) | (X_IN_FLIGHT if in_flight else 0)
        flags |= X_DURING if during else 0
        self.transfers = 0
        self.emit(OP_RESET, flags, 0, cycles << 168 | delay << 136)
        if fab and not core:
            self.after(cycles // m.CYCLES_PER_TICK + 4)
        if core:
            # pops that fall due around the reset may still leave before it, so they are kept
            self.model.advance_to(self.tick + LAT + 3)
            self.epoch += 1
            self.ordinal = defaultdict(int)
            self.new_model()
            self.ind_data = 0
            self.ahb_free = 0

    def check_fault(self):
        self.emit(OP_CHECK_FAULT)

    # power sequences as the model sees them

    def power_up(self, timed=False):
        self.step_ahb(timed)
        self.write(POWER_CMD, 2, timed=timed)
        self.settle_power_up()

    def settle_power_up(self, low_after=None):
        model = self.model
        while model.state in (m.WAIT_LOW, m.OFF):
            if low_after is not None and self.tick >= low_after:
                model.set_pwr_good(False)
            model.step()
        model.set_pwr_good(True)
        while model.state != m.ON:
            model.step()
        self.sync(m.ON)

    def power_down(self, after=None):
        """Command at the current tick, or after a debit as for ahb, then follow the model to OFF."""
        if after is None:
            self.step_ahb(True)
        self.write(POWER_CMD, 1, after=after)
        while self.model.state != m.OFF:
            self.model.step()
        self.model.set_pwr_good(False)
        self.sync(m.OFF)
        self.barrier(check=True)

    # output

    def finish(self):
        self.emit(OP_END)
        records = []
        for model, info in self.models:
            for pop in model.pops:
                number, ordinal, segment, epoch = info[pop.first_debit]
                records.append((pop, number, ordinal, segment, epoch))
        records.sort(key=lambda item: (item[3], item[0].send))
        pop_words = []
        for pop, number, ordinal, segment, epoch in records:
            pop_words.append(1 << 248 | pop.flags << 240 | (pop.send & 0xFFFF) << 224
                             | (pop.earliest & 0xFFFF) << 208 | (pop.due & 0xFFFF) << 192
                             | pop.queue << 180 | ordinal << 160 | (ordinal + pop.debits) << 144
                             | number << 112 | segment << 104 | epoch << 96)
        header = (OP_HEADER << 248 | self.lmin << 176 | self.lmax << 160 | self.slack << 144
                  | LAT << 128 | self.watchdog << 96 | len(self.ops) << 64
                  | len(pop_words) << 32 | self.debit_total)
        OUT.mkdir(parents=True, exist_ok=True)
        self.write_file(f"{self.name}.ops.hex", [header] + self.ops)
        self.write_file(f"{self.name}.pops.hex", pop_words)
        ambiguous = sum(1 for item in records if item[0].flags & m.FLAG_AMBIGUOUS)
        lost = sum(len(model.lost) for model, _ in self.models)
        print(f"{self.name}: {len(self.ops)} ops, {self.debit_total} debits, {len(pop_words)} pops, "
              f"{ambiguous} ambiguous, {lost} lost")

    def write_file(self, name, words):
        with open(OUT / name, "w") as handle:
            handle.write("// made by tests/gen_cases.py from model/shp_model.py\n")
            for value in words:
                handle.write(f"{value:064x}\n")


def start(case, timed_up=False):
    case.calibrate()
    case.power_up(timed=timed_up)


def config_pool(case, queues, tokens, rate, burst, vf=0):
    for queue in queues:
        case.write_queue(queue, tokens, rate, burst, vf)


def workload():
    case = Case("workload", lmax=64, slack=1)
    start(case)
    pool = 32
    queues = [qid(s, local) for s in range(8) for local in range(pool)]
    config_pool(case, queues, tokens=0, rate=342, burst=0)
    case.rebase()

    warm, window, tail = 1024, 8000, 256
    slots = []
    used = [0] * 8
    for cycle in range(warm + window + tail):
        for port in range(2):
            slice_number = (2 * cycle + port) % 8
            local = used[slice_number] % pool
            used[slice_number] += 1
            slots.append((cycle, port, qid(slice_number, local), 64, 0))
    origin = case.tick
    paced_stream_with_measure(case, slots, origin, warm, window, "reschedules_per_kcycle")
    case.wait_idle()
    case.finish()


def paced_stream_with_measure(case, slots, origin, warm, window, figure, slices=0xFF, least=False,
                              intake=False, flags=D_PACED):
    base = origin * m.CYCLES_PER_TICK
    started = False
    for cycle, port, queue, length, group in sorted(slots, key=lambda item: (item[0], item[1])):
        if not started and cycle >= warm:
            case.at((base + warm) // m.CYCLES_PER_TICK)
            case.measure(figure, window, slices, least, intake)
            started = True
        absolute = base + cycle
        case.at(absolute // m.CYCLES_PER_TICK)
        case.debit(queue, length, group, port, absolute % m.CYCLES_PER_TICK, flags)


def saturate():
    case = Case("saturate", lmax=160, slack=6)
    start(case)
    pool = 40
    queues = [qid(s, local) for s in range(4) for local in range(pool)]
    config_pool(case, queues, tokens=0, rate=342, burst=0)
    case.rebase()
    order = ([0, 1, 2, 3], [2, 3, 0, 1])
    used = [0] * 4
    slots = []
    for index in range(1800):
        for port in range(2):
            slice_number = order[port][index % 4]
            local = used[slice_number] % pool
            used[slice_number] += 1
            slots.append((2 * index + port, port, qid(slice_number, local), 64, 0))
    emit_free(case, slots, warm=600, window=2000, figure="slice_reschedules_per_kcycle",
              slices=0x0F, least=True)
    case.wait_idle()
    case.finish()


def emit_free(case, slots, warm, window, figure, slices, least):
    """Free-running debits: the model sees them at their nominal cycle, the bench offers them at once."""
    base = case.tick * m.CYCLES_PER_TICK
    started = False
    for count, (cycle, port, queue, length, group) in enumerate(sorted(slots)):
        if not started and count >= warm:
            case.measure(figure, window, slices, least, now=True)
            started = True
        absolute = base + cycle
        case.at(absolute // m.CYCLES_PER_TICK)
        case.debit(queue, length, group, port, absolute % m.CYCLES_PER_TICK, D_FREE)


def single():
    case = Case("single", lmax=96, slack=2)
    start(case)
    pool = 64
    cap = 255 << 12
    queues = [qid(5, local) for local in range(pool)]
    config_pool(case, queues, tokens=cap, rate=1000, burst=255)
    case.rebase()
    slots = [(index, index % 2, queues[index % pool], 64, 0) for index in range(2600)]
    emit_free(case, slots, warm=300, window=2000, figure="slice_debits_per_kcycle",
              slices=1 << 5, least=False)
    case.wait_idle()
    case.finish()


def background():
    """Line rate over 32 backlogged queues a slice, with the other 480 waiting beyond the horizon."""
    case = Case("background", lmax=160, slack=6)
    start(case)
    backlogged = 32
    slow = m.SLICE_QUEUES - backlogged
    for s in range(8):
        case.write_vf(s, 0, tokens=-(1 << 30), rate=1, burst=0)
    queues = [qid(s, local) for local in range(backlogged) for s in range(8)]
    config_pool(case, queues, tokens=0, rate=128, burst=0, vf=1)
    case.rebase()

    # the slow queues are debited once, spread over one horizon, while the backlog runs below
    # line rate; then the backlog runs at line rate against their refreshes
    horizon = m.HORIZON * m.CYCLES_PER_TICK
    fill = [qid(s, backlogged + local) for local in range(slow) for s in range(8)]
    slots = []
    for index, queue in enumerate(fill):
        slots.append((index * horizon // len(fill), index % 2, queue, 64, 0))
    cycle = 0
    period = 256
    while cycle < horizon:
        for index, queue in enumerate(queues):
            slots.append((cycle + index * period // len(queues), 1 - index % 2, queue, 64, 0))
        cycle += period
    line_period = 192
    window = 2000
    warm = horizon + 320
    while cycle < warm + window + 400:
        for index, queue in enumerate(queues):
            slots.append((cycle + index * line_period // len(queues), index % 2, queue, 64, 0))
        cycle += line_period
    slots = dedupe_ports(slots)
    origin = case.tick
    paced_stream_with_measure(case, slots, origin, warm, window, "background_debits_per_kcycle",
                              intake=True)
    case.wait_ports()
    case.after(20)
    case.power_down()
    case.finish()


def dedupe_ports(slots):
    """Move a debit to the next free cycle of its port, so each port carries one a cycle."""
    taken = set()
    result = []
    for cycle, port, queue, length, group in sorted(slots):
        while (cycle, port) in taken:
            cycle += 1
        taken.add((cycle, port))
        result.append((cycle, port, queue, length, group))
    return result


def timed_debits(case, items):
    """items: (offset, port, queue, length, group) within the current tick."""
    for offset, port, queue, length, group in sorted(items, key=lambda item: (item[0], item[1])):
        case.debit(queue, length, group, port, offset)


def background_traffic(case, ticks, queues, length=64, every=2, phase=0):
    """A debit on each port every other tick, spread over the given queues in turn."""
    turn = phase
    for _ in range(ticks):
        if case.tick % every == 0:
            items = []
            for port in range(2):
                items.append((port * 3, port, queues[turn % len(queues)], length, 0))
                turn += 1
            timed_debits(case, items)
        case.after(1)
    return turn



def walker_backlog(case, slice_number, locals_, lead=44, per_tick=5, recheck_from=0, setup=None,
                   held_group=0, recheck_every=2):
    """Debits that bring every queue of the list due at one of two neighbouring ticks (rate 8
    halves the wait). From recheck_from on every recheck_every-th queue gets a second debit,
    which sets its recheck. Every tenth queue names held_group."""
    queues = [qid(slice_number, local) for local in locals_]
    config_pool(case, queues, tokens=0, rate=8, burst=0)
    case.rebase()
    if setup is not None:
        setup()
    case.after(1)
    due = case.tick + lead
    for start in range(0, len(queues), per_tick):
        items = []
        for slot, queue in enumerate(queues[start:start + per_tick]):
            group = held_group if (start + slot) % 10 == 5 else 0
            items.append((slot, 0, queue, (due - case.tick + 1) // 2, group))
            if start + slot >= recheck_from and (start + slot) % recheck_every == 0:
                items.append((slot + 1, 1, queue, 16, 0))
        timed_debits(case, items)
        case.after(1)
    return due


def merge_pair_queues(low, high, fillers=216):
    others = [s for s in range(2, 8) if s != high][:2]
    fills = [[qid(s, 40 + local) for local in range(fillers)] for s in others]
    low_queues = [qid(low, 470 + local) for local in range(8)]
    high_queues = [qid(high, 490 + local) for local in range(5)]
    return fills, low_queues, high_queues


def merge_pair_order(case, low, high):
    """Two other slices fill both pop ports with older pops at one a cycle each, while low and
    high queue pops behind them in the order L L H L H L L H L H L L H, one due tick apart
    except within a pair of low. The fillers end within a cycle or two of each other, so on
    either parity low later sends two pops in one cycle, and the next cycle's pop1 must be its
    new head, which is older than the second entry of high. The queues must be idle at rate 16
    with an empty bucket."""
    fills, low_queues, high_queues = merge_pair_queues(low, high)
    fillers = len(fills[0])
    case.after(1)

    # rate 16 makes the wait exactly the length in ticks
    due = case.tick + fillers // 4 + 2
    order = "LLHLHLLHLHLLH"
    leads = {"L": [], "H": []}
    lead = 1
    for index, side in enumerate(order):
        if index == 0 or order[index - 1:index + 1] != "LL":
            lead += 1
        leads[side].append(due + lead)
    streams = [[(queue, due) for queue in fill] for fill in fills]
    streams.append(list(zip(low_queues, leads["L"])))
    streams.append(list(zip(high_queues, leads["H"])))

    # every slice takes at most four reschedules a tick
    debits = []
    while any(streams):
        chunk = []
        for stream in streams:
            chunk += stream[:4]
            del stream[:4]
        items = [(index // 2, index % 2, queue, at - case.tick, 0) for index, (queue, at) in enumerate(chunk)]
        timed_debits(case, items)
        debits.extend(case.model.debits[-len(items):])
        case.after(1)

    # the last pops leave about 14 ticks after the fillers' due. The next pair waits for them,
    # so that it finds its queues idle with an empty bucket and its dues fall as planned.
    case.after(due + 30 - case.tick)

    watched = set(low_queues + high_queues)
    for debit in debits:
        if debit.pop is not None and debit.pop.queue in watched:
            debit.pop.flags |= FLAG_ORDERED


def debit_every_cycle(case, queue, first, last, length=64, port=0):
    """Cycles first to last are counted from the start of the current tick."""
    base = case.tick * m.CYCLES_PER_TICK
    for cycle in range(first, last + 1):
        absolute = base + cycle
        case.at(absolute // m.CYCLES_PER_TICK)
        case.debit(queue, length, 0, port, absolute % m.CYCLES_PER_TICK)


def wait_slice(case, slice_number):
    while case.model.slices[slice_number].busy():
        case.after(1)
    case.after(2)


def immediate_head_stream(case, slice_number):
    """Queue 500 waits at the immediate head behind 64 older dues of the walker, with queues 501
    and 502 behind it in the buffer. From the fourth cycle on, queue 500 takes a debit every cycle
    for 12 ticks, and from the first of these it is negative, so every write-back sets its
    recheck. Queues 501 and 502 must leave once the walker's dues are out, while the head is
    refreshed and waits for its bucket."""
    head, first, second = (qid(slice_number, local) for local in (500, 501, 502))
    backlog = [qid(slice_number, 100 + local) for local in range(64)]
    config_pool(case, backlog, tokens=0, rate=16, burst=0)
    case.write_queue(head, 1024, 4096, 1)
    config_pool(case, [first, second], tokens=0, rate=0, burst=0)
    case.rebase()
    case.after(1)

    # rate 16 makes the wait exactly the length in ticks, four reschedules a tick
    due = case.tick + 20
    for start in range(0, len(backlog), 4):
        timed_debits(case, [(2 * index, index % 2, queue, due - case.tick, 0)
                            for index, queue in enumerate(backlog[start:start + 4])])
        case.after(1)
    case.at(due + 1)
    timed_debits(case, [(0, 0, head, 64, 0), (1, 1, first, 64, 0), (2, 1, second, 64, 0)])
    debit_every_cycle(case, head, 3, 12 * m.CYCLES_PER_TICK)
    wait_slice(case, slice_number)


def list_head_stream(case, slice_number):
    """Queue 503 is due alone in one calendar bucket and queues 504 to 511 in the next. Queue 503
    takes a debit every cycle from the tick before its due for 14 ticks, so the walker stages it
    with its recheck set while every write-back sets the bit again. The eight behind it must
    leave at their due."""
    head = qid(slice_number, 503)
    behind = [qid(slice_number, 504 + local) for local in range(8)]
    case.write_queue(head, 0, 4096, 0)
    config_pool(case, behind, tokens=0, rate=16, burst=0)
    case.rebase()
    case.after(1)

    # at rate 4096 a wait of one tick costs 256 bytes
    due = case.tick + 20
    timed_debits(case, [(0, 0, head, 256 * (due - case.tick), 0)])
    case.after(1)
    for start in range(0, len(behind), 4):
        timed_debits(case, [(2 * index, index % 2, queue, due + 1 - case.tick, 0)
                            for index, queue in enumerate(behind[start:start + 4])])
        case.after(1)
    case.at(due - 1)
    debit_every_cycle(case, head, 0, 14 * m.CYCLES_PER_TICK)
    wait_slice(case, slice_number)


def flush_sweep(case, delay):
    """Queue 0 of slice s takes a debit in cycle s of a tick and leaves on the immediate path,
    and the power-down command starts delay cycles after the debit of slice 0."""
    case.after(1)
    timed_debits(case, [(s, s % 2, qid(s, 0), 100, 0) for s in range(8)])
    command = case.tick
    case.power_down(after=(case.last_debit - 7, delay))
    loosen_before(case, command - LAT - 1)
    case.power_up()


def loosen_before(case, tick):
    """Pops the model sends from this tick on may leave in the flush, at any point of its scan."""
    for pop in case.model.pops:
        if pop.send >= tick:
            pop.flags |= m.FLAG_DRAIN


def resets():
    case = Case("resets", lmax=24)
    start(case)
    queues = [qid(s, 8 + local) for s in range(8) for local in range(2)]
    config_pool(case, queues, tokens=0, rate=512, burst=0)
    case.write_queue(qid(3, 100), tokens=4096, rate=1000, burst=1)
    case.group_cfg(2, rate=100, burst=4)
    case.rebase()
    turn = background_traffic(case, 12, queues)

    # fab reset with a read in flight, then an access in its first cycle
    case.at(case.tick + 1)
    case.read(ID, mark=True, either=True)
    case.reset(fab=True, cycles=60, in_flight=True, delay=2)
    case.read(ID, timed=False, either=True)
    case.read(GROUP_CFG + 8, timed=False)
    turn = background_traffic(case, 12, queues, phase=turn)

    # fab reset just after a queue write, at both parities of the handshake
    for parity in range(2):
        if case.transfers % 2 != parity:
            case.step_ahb(True)
            case.read(ID)
        case.step_ahb(True)
        case.write_queue(qid(3, 100), tokens=4096, rate=1000, burst=1, timed=True)
        case.reset(fab=True, cycles=200)
        turn = background_traffic(case, 20, queues, phase=turn)
        case.read_entry(0, qid(3, 100))
        turn = background_traffic(case, 4, queues, phase=turn)

    # core reset with the power-up command in flight
    background_traffic(case, 4, queues, phase=turn)
    case.step_ahb(True)
    case.write(POWER_CMD, 2, mark=True, either=True, error=False)
    case.reset(core=True, cycles=120, in_flight=True, delay=1, during=True)
    case.read(ID, timed=False, error=True)
    case.read(ID, timed=False, either=True)
    case.read(ID, timed=False)
    case.wait(200)
    case.read(POWER_STATUS, timed=False, expect=0, mask=~(1 << 11) & FULL)

    # core reset with no transfer in flight, the last one the power-up command
    case.calibrate()
    case.power_up()
    config_pool(case, queues, tokens=0, rate=512, burst=0)
    case.rebase()
    turn = background_traffic(case, 10, queues)
    if case.transfers % 2 == 0:
        case.step_ahb(True)
        case.read(ID)
    case.step_ahb(True)
    case.write(POWER_CMD, 2)
    case.after(AHB_TICKS)
    case.reset(core=True, cycles=120)
    case.read(ID, timed=False, either=True)
    case.wait(200)
    case.read(POWER_STATUS, timed=False, expect=0, mask=~(1 << 11) & FULL)

    # traffic again
    case.calibrate()
    case.power_up()
    config_pool(case, queues, tokens=0, rate=512, burst=0)
    case.rebase()
    background_traffic(case, 16, queues)
    case.wait_idle()
    case.finish()


def power():
    case = Case("power", lmax=24)
    start(case)
    shaped = [qid(s, 20 + local) for s in range(7) for local in range(3)]
    config_pool(case, shaped, tokens=0, rate=200, burst=0)
    case.rebase()
    turn = background_traffic(case, 16, shaped, length=200)

    # power-down with debits just accepted for the otherwise empty slice 7
    case.at(case.tick + 1)
    timed_debits(case, [(offset, port, qid(7, 40 + 2 * offset + port), 100, 0)
                        for offset in range(3) for port in range(2)])
    case.power_down()
    case.power_up()
    case.read_entry(0, shaped[0], stamp=False)
    config_pool(case, shaped, tokens=0, rate=200, burst=0)
    case.rebase()
    turn = background_traffic(case, 16, shaped, length=200, phase=turn)

    # power-down while slice 4 walks 100 dues, the immediate buffer is full, more debits wait
    # for slots and list heads with recheck wait for a pipeline slot. The buffer holds the even
    # queues 30 down to 0, so the scanner, which starts at queue 0 and idles on odd ones, meets
    # them halfway
    due = walker_backlog(case, 4, range(102, 202), lead=30)
    case.at(due + 1)
    extra = [qid(4, 30 - 2 * local) for local in range(16)]
    timed_debits(case, [(offset, port, extra[2 * offset + port], 64, 0) for offset in range(8) for port in range(2)])
    case.after(1)
    turn = drain_and_restart(case, shaped, turn)

    # power-down while slice 6 walks 100 older dues, so that its immediate buffer holds the even
    # queues 30 down to 0 when the flush starts, and the scanner reaches low queues that are
    # still in the buffer. Nine debits to queues 40 up follow in the next tick
    due = walker_backlog(case, 6, range(102, 202), lead=30, recheck_from=100)
    case.at(due + 2)
    timed_debits(case, [(offset, 0, qid(6, 30 - 2 * offset), 64, 0) for offset in range(16)])
    case.after(1)
    timed_debits(case, [(offset, 1, qid(6, 40 + offset), 64, 0) for offset in range(9)])
    case.after(1)
    turn = drain_and_restart(case, shaped, turn)

    # power-down while the merge still sends about 400 held pops of the other slices, all
    # released in one tick and older than anything slice 6 offers. Slice 6 runs out of pop
    # credits, its immediate buffer and input FIFO fill, and its last debits wait in the port 0
    # skid buffer at the command
    case.group_cfg(13, rate=1, burst=0)
    case.group_tokens(13, -(1 << 30))
    case.rebase()
    others = [qid(s, 360 + local) for local in range(58) for s in (0, 1, 2, 3, 4, 5, 7)]
    for first in range(0, len(others), 32):
        timed_debits(case, [(k // 2, k % 2, queue, 64, 13) for k, queue in enumerate(others[first:first + 32])])
        case.after(1)
    case.after(2)
    case.group_tokens(13, 0, timed=True)
    case.after(1)
    for tick in range(2):
        timed_debits(case, [(offset, 0, qid(6, 360 + 16 * tick + offset), 64, 0) for offset in range(16)])
        case.after(1)
    turn = drain_and_restart(case, shaped, turn)

    # power-downs that meet queue 0 of every slice on its way out, one slice a cycle over 32
    # cycles in all. Every flush scanner starts at queue 0, so in one slice the pop leaves in the
    # cycle before the first flush cycle and must not be sent again by the scanner
    for delay in (4, 12, 20, 28):
        flush_sweep(case, delay)

    # quick power-up while a slow regulator still holds pwr_good high
    case.regulator(rise=40, fall=900)
    case.after(2)
    case.step_ahb(True)
    case.write(POWER_CMD, 1)
    while case.model.state != m.OFF:
        case.model.step()
    case.sync(m.OFF)
    case.barrier(check=True)
    case.write(POWER_CMD, 2, timed=False)
    case.read(POWER_STATUS, timed=False, expect=1 | 1 << 11, mask=0x0F07)
    case.settle_power_up(low_after=case.tick + 4)
    case.regulator(rise=40, fall=20)
    config_pool(case, shaped, tokens=0, rate=200, burst=0)
    case.rebase()
    background_traffic(case, 16, shaped, length=200, phase=turn)
    case.wait_idle()
    case.finish()


def drain_and_restart(case, shaped, turn):
    """Power-down command now, power-up, then traffic again. Pops the model sends from just
    before the command may leave in the flush."""
    command = case.tick
    case.power_down()
    loosen_before(case, command - LAT - 1)
    case.power_up()
    config_pool(case, shaped, tokens=0, rate=200, burst=0)
    case.rebase()
    return background_traffic(case, 8, shaped, length=200, phase=turn)


def lose_power(case, trigger, delay):
    case.regulator(force_low=True, trigger=trigger, delay=delay)
    case.check_fault()
    case.regulator(release=True)
    case.barrier(check=False)
    restart_slices(case)


def restart_slices(case):
    """The slices lose their state with pwr_good; the always-on top keeps groups and counters."""
    old = case.model
    case.new_model()
    new = case.model
    new.groups = old.groups
    new.debit_count = old.debit_count
    new.pop_count = old.pop_count
    new.group_saturations = old.group_saturations
    new.ind_addr = old.ind_addr
    new.ind_data = old.ind_data
    case.ahb_free = 0


def pwrgood():
    case = Case("pwrgood", lmax=96, slack=4)
    start(case)
    victims = [qid(2, local) for local in range(24)]
    config_pool(case, victims, tokens=0, rate=64, burst=0)
    case.rebase()

    # ON: slice 2 backed up, an indirect read waiting for it
    for _ in range(2):
        items = [(offset, port, victims[(2 * offset + port) % len(victims)], 64, 0)
                 for offset in range(8) for port in range(2)]
        for offset, port, queue, length, group in items:
            case.debit(queue, length, group, port, offset, D_FREE)
        case.after(1)
    case.step_ahb(True)
    case.write(IND_ADDR, qid(2, 3))
    case.after(AHB_TICKS)
    case.write(IND_CMD, 0, mark=True, error=True)
    lose_power(case, T_AHB, 3)
    case.power_up()
    config_pool(case, victims, tokens=0, rate=64, burst=0)
    case.rebase()
    for _ in range(12):
        items = [(offset, port, victims[(2 * offset + port + 8 * (case.tick % 3)) % len(victims)], 64, 0)
                 for offset in range(2) for port in range(2)]
        timed_debits(case, items)
        case.after(4)
    case.wait_idle()

    # WAKE: drop pwr_good shortly after it rose
    case.power_down()
    case.write(POWER_CMD, 2, timed=False)
    lose_power(case, T_GOOD_RISE, 40)
    case.power_up()
    case.rebase()

    # DRAIN: many long waits owed when the power-down starts
    long_queues = [qid(s, 200 + local) for s in range(8) for local in range(6)]
    config_pool(case, long_queues, tokens=0, rate=20, burst=0)
    case.rebase()
    for index in range(0, len(long_queues), 2):
        timed_debits(case, [(1, 0, long_queues[index], 1000, 0), (1, 1, long_queues[index + 1], 1000, 0)])
        case.after(1)
    case.after(4)
    case.step_ahb(True)
    case.write(POWER_CMD, 1, mark=True)
    # the model drains everything before the loss, the bench discards what was still owed
    while case.model.state != m.OFF:
        case.model.step()
    lose_power(case, T_AHB, 60)
    case.power_up()
    case.rebase()

    # the short states after DRAIN: the loss follows the power-down command by a few cycles more each time
    for delay in (3, 5, 7, 9, 12, 16, 22):
        case.step_ahb(True)
        case.write(POWER_CMD, 1, mark=True)
        while case.model.state != m.OFF:
            case.model.step()
        lose_power(case, T_AHB, delay)
        case.power_up()
        case.rebase()

    # traffic again
    config_pool(case, victims, tokens=0, rate=64, burst=0)
    case.rebase()
    for _ in range(8):
        timed_debits(case, [(0, 0, victims[case.tick % 24], 64, 0), (0, 1, victims[(case.tick + 5) % 24], 64, 0)])
        case.after(3)
    case.wait_idle()
    case.finish()


def regs():
    case = Case("regs", lmax=24)
    case.calibrate()

    # reset values before power-up
    case.read(ID, timed=False)
    case.read(POWER_CMD, timed=False)
    case.read(POWER_STATUS, timed=False)
    for group in range(16):
        case.read(GROUP_CFG + 4 * group, timed=False)
        case.read(GROUP_TOKENS + 4 * group, timed=False)
    for offset in (IND_ADDR, IND_DATA_LO, IND_DATA_HI, DEBIT_COUNT, POP_COUNT, GROUP_SAT_COUNT):
        case.read(offset, timed=False)
    for offset in (0x010, 0x03C, 0x0C0, 0x0FC, 0x110, 0x1FC, 0x20C, 0xFFC):
        case.read(offset, timed=False)
    case.write(IND_CMD, 0, timed=False)

    # read and write
    case.write(GROUP_CFG + 4 * 5, FULL, timed=False)
    case.read(GROUP_CFG + 4 * 5, timed=False)
    case.write(GROUP_CFG + 4 * 5, 0, timed=False)
    case.write(GROUP_TOKENS + 4 * 9, 0xA5A55A5A, timed=False)
    case.read(GROUP_TOKENS + 4 * 9, timed=False)
    case.write(GROUP_TOKENS + 4 * 9, 0x5A5AA5A5, timed=False)
    case.read(GROUP_TOKENS + 4 * 9, timed=False)
    case.write(IND_ADDR, FULL, timed=False)
    case.read(IND_ADDR, timed=False)
    case.write(IND_DATA_LO, 0x12345678, timed=False)
    case.write(IND_DATA_HI, 0x9ABCDEF0, timed=False)
    case.read(IND_DATA_LO, timed=False)
    case.read(IND_DATA_HI, timed=False)
    for offset in (ID, DEBIT_COUNT, POP_COUNT, GROUP_SAT_COUNT, 0x010, 0x0C0, 0x1FC):
        case.write(offset, FULL, timed=False)
        case.read(offset, timed=False)

    # every group's own count, while the refill walks the groups
    for group in range(16):
        case.write(GROUP_TOKENS + 4 * group, 0x01010101 * group + 0x1000, timed=False)
    for group in range(16):
        case.read(GROUP_TOKENS + 4 * group, timed=False)

    # sizes other than a word
    for size in (0, 1, 3):
        case.write(GROUP_TOKENS + 4 * 9, 0x11111111, size=size, timed=False)
        case.read(GROUP_TOKENS + 4 * 9, size=size, timed=False)
    case.read(GROUP_TOKENS + 4 * 9, timed=False)
    case.write(GROUP_TOKENS + 4 * 9, 0, timed=False)

    # W1C: ignored commands
    case.write(POWER_CMD, 1, timed=False)
    case.read(POWER_STATUS, timed=False)
    case.write(POWER_STATUS, 0, timed=False)
    case.read(POWER_STATUS, timed=False)
    case.write(POWER_STATUS, 0x200, timed=False)
    case.read(POWER_STATUS, timed=False)
    case.write(POWER_CMD, 3, timed=False)
    case.write(POWER_CMD, 0, timed=False)
    case.read(POWER_STATUS, timed=False)
    case.write(POWER_STATUS, 0x200, timed=False)
    case.read(POWER_STATUS, timed=False)

    # power-up and indirect access
    case.power_up()
    case.read(POWER_STATUS)
    case.after(AHB_TICKS)
    case.write(POWER_CMD, 2)
    case.after(AHB_TICKS)
    case.read(POWER_STATUS)
    case.after(AHB_TICKS)
    case.write(POWER_STATUS, 0x200)
    case.after(AHB_TICKS)
    case.read(POWER_STATUS)
    case.after(AHB_TICKS)
    case.read(TICK, lsb=0, width=16, translate=True, tolerance=LAT)
    case.read_entry(0, qid(6, 311), stamp=False)
    case.read_entry(1, 3 << 5 | 17)
    case.read_entry(2, 4)
    entries = [(qid(0, 0), 4096, 1, 1, 0), (qid(7, 511), (1 << 21) - 1, 0x3FFF, 0xFF, 31),
               (qid(4, 257), -(1 << 21), 0x2AAA, 0x55, 21), (qid(2, 128), 0, 0, 0, 10)]
    for queue, tokens, rate, burst, vf in entries:
        case.write_queue(queue, tokens, 0 if rate == 0x3FFF else rate, burst, vf, timed=True)
        case.after(AHB_TICKS)
    for queue, *_ in entries:
        case.read_entry(0, queue)
        case.after(AHB_TICKS)
    vfs = [(0, 0, 0x7FFFFFFF, 0, 0xFF), (5, 31, -(1 << 31), 0, 0x01), (3, 17, 12345, 0, 7)]
    for slice_number, vf, tokens, rate, burst in vfs:
        case.write_vf(slice_number, vf, tokens, rate, burst, timed=True)
        case.after(AHB_TICKS)
    for slice_number, vf, *_ in vfs:
        case.read_entry(1, slice_number << 5 | vf)
        case.after(AHB_TICKS)
    for slice_number in range(8):
        case.read_entry(2, slice_number)
        case.after(AHB_TICKS)
    case.write(IND_ADDR, 2 << 16 | 3)
    case.after(AHB_TICKS)
    case.write(IND_CMD, 1)
    case.after(AHB_TICKS)
    case.read_entry(2, 3)

    # counters after traffic
    case.after(AHB_TICKS)
    for index in range(6):
        timed_debits(case, [(0, 0, qid(index, 9), 64, 1), (1, 1, qid(index + 1, 10), 64, 2)])
        case.after(1)
    case.after(8)
    case.read(DEBIT_COUNT)
    case.after(AHB_TICKS)
    case.read(POP_COUNT)
    case.after(AHB_TICKS)
    case.read(GROUP_TOKENS + 4)
    case.after(AHB_TICKS)

    # fault bit, W1C
    lose_power(case, T_NOW, 0)
    case.read(POWER_STATUS, timed=False, expect=0, mask=0x0F07)
    case.wait_idle()
    case.finish()


def directed():
    case = Case("directed", lmax=24)
    start(case)
    cap1 = 1 << 12

    # queues of each case
    spacing_queues = [qid(s % 8, 300 + s) for s in range(7)]
    both_queue = qid(1, 400)
    long_queue = qid(2, 401)
    sat_queue = qid(3, 402)
    vf_sat_queue = qid(4, 403)
    group_sat_queue = qid(5, 404)
    backlog_queues = [qid(0, 410 + local) for local in range(20)]
    other_queues = [qid(s, 410) for s in range(1, 8)]
    held_queues = [qid(s, 430) for s in range(8)]
    walker_queues = [qid(s, 440) for s in range(8)]
    rate0_queue = qid(6, 450)
    rate0_vf_queue = qid(7, 451)
    full_queues = [qid(s, 460 + local) for s in range(8) for local in range(4)]

    # one debit to every queue of the block while all are unshaped, the slices in turn
    case.rebase()
    order = [qid(index % 8, index // 8) for index in range(4096)]
    for start_index in range(0, 4096, 16):
        timed_debits(case, [(k // 2, k % 2, order[start_index + k], 64, 0) for k in range(16)])
        case.after(1)
    case.after(4)

    config_pool(case, spacing_queues, tokens=cap1, rate=1000, burst=1)
    case.write_queue(both_queue, 0, 400, 0, vf=3)
    case.write_vf(1, 3, tokens=0, rate=100, burst=0)
    case.write_queue(long_queue, 0, 89, 0)
    case.write_queue(vf_sat_queue, 0, 0, 0, vf=9)
    case.write_queue(group_sat_queue, 0, 0, 0)
    case.group_cfg(7, rate=0, burst=0)
    case.group_tokens(7, -(1 << 31) + 5000)
    config_pool(case, backlog_queues + other_queues, tokens=0, rate=512, burst=0)
    case.group_cfg(4, rate=2000, burst=1)
    config_pool(case, walker_queues, tokens=0, rate=1000, burst=0)
    case.write_queue(rate0_queue, 0, 50, 0)
    case.write_queue(rate0_vf_queue, 0, 0, 0, vf=6)
    case.write_vf(7, 6, tokens=0, rate=30, burst=0)
    case.group_cfg(9, rate=40, burst=0)
    config_pool(case, full_queues, tokens=0, rate=30, burst=0)
    for s in range(8):
        case.write_queue(qid(s, 0), cap1, 1000, 1, vf=13)
        case.write_queue(qid(s, 1), 0, 0, 0, vf=13)
        case.write_vf(s, 13, tokens=2 * cap1, rate=2000, burst=2)
    for s in range(8):
        for local in (320, 321):
            case.write_queue(qid(s, local), 0, 0, 0, vf=12)
        for local in [323] + list(range(370, 375)):
            case.write_queue(qid(s, local), 0, 0, 0, vf=7)
        case.write_queue(qid(s, 324), 0, 0, 0, vf=23)
        case.write_queue(qid(s, 325), 1000, 300, 2, vf=1)
        case.write_vf(s, 12, tokens=0, rate=64, burst=0)
        case.write_vf(s, 23, tokens=0, rate=64, burst=0)
    case.rebase()

    # long wait first, it runs under everything else
    case.at(case.tick + 1)
    timed_debits(case, [(0, 0, long_queue, 1500, 0)])
    case.after(2)

    # VF forwarding in every slice. Queues 320 and 321 share VF 12 and are followed by a queue
    # of VF 0 in the next cycle, so 321 must see the charge of 320 from one stage ahead while
    # the operation behind it hits nothing (321 waits 100 ticks, 50 without that charge). Queue
    # 323 of the unshaped VF 7 is debited twice back to back, and queues 370 to 374 of VF 7
    # twice at 2 to 6 cycles, so a VF is forwarded from every stage. No second debit may reach
    # VF 23, which queue 324 then finds at 0.
    timed_debits(case, [(3 * (s // 2) + k, s % 2, qid(s, local), length, 0)
                        for s in range(8) for k, (local, length) in enumerate(((320, 200), (321, 200), (322, 64)))])
    case.after(1)
    timed_debits(case, [(2 * (s // 2) + k, s % 2, qid(s, 323), length, 0)
                        for s in range(8) for k, length in enumerate((100, 1000))])
    case.after(1)
    for spacing in range(2, 7):
        timed_debits(case, [(s, 0, qid(s, 368 + spacing), 100, 0) for s in range(8)]
                     + [(s + spacing, 1, qid(s, 368 + spacing), 1000, 0) for s in range(8)])
        case.after(1)
    case.after(2)
    timed_debits(case, [(s // 2, s % 2, qid(s, 324), 16, 0) for s in range(8)])
    case.after(2)

    # two debits of one queue, the second driving it negative
    for spacing, queue in enumerate(spacing_queues):
        if spacing == 0:
            timed_debits(case, [(0, 0, queue, 100, 0), (0, 1, queue, 1000, 0)])
        else:
            timed_debits(case, [(0, 0, queue, 100, 0), (spacing, spacing % 2, queue, 1000, 0)])
        case.after(3)

    # the same pairs in every slice at 0 to 8 cycles, two slices a tick. The second debit drives
    # queue 0, queue 0 and VF 13, or VF 13 alone (under the unshaped queue 1) negative, and at
    # one spacing its write-back meets the first debit's pop at the immediate head, which has
    # to wait a cycle for the recheck bit
    for spacing in range(9):
        for local, second in ((0, 400), (0, 1000), (1, 1000)):
            for first_slice in range(0, 8, 2):
                pair = (qid(first_slice, local), qid(first_slice + 1, local))
                if spacing == 0:
                    items = [(index, port, queue, length, 0) for index, queue in enumerate(pair)
                             for port, length in enumerate((100, second))]
                else:
                    items = [(offset, port, queue, length, 0) for port, queue in enumerate(pair)
                             for offset, length in ((0, 100), (spacing, second))]
                timed_debits(case, items)
                case.after(1)
            case.after(6)

    # queue and VF both negative
    timed_debits(case, [(0, 0, both_queue, 300, 0)])
    case.after(30)

    # saturation of queue, VF and group
    case.write_queue(sat_queue, -2_000_000, 16383, 0, timed=True)
    case.write_vf(4, 9, tokens=-(1 << 31) + 1000, rate=16383, burst=0, timed=True)
    case.step_ahb(True)
    timed_debits(case, [(0, 0, sat_queue, 16000, 0), (2, 1, vf_sat_queue, 16000, 0)])
    case.after(1)
    timed_debits(case, [(0, 0, group_sat_queue, 16000, 7)])
    case.after(2)
    case.read_entry(0, sat_queue)
    case.read_entry(1, 4 << 5 | 9)
    case.read_entry(2, 3)
    case.read_entry(2, 4)
    case.step_ahb(True)
    case.read(GROUP_SAT_COUNT)
    case.step_ahb(True)
    case.read(GROUP_TOKENS + 4 * 7)
    case.step_ahb(True)
    case.group_tokens(7, 0, timed=True)

    # merge order with slice 0 holding a backlog
    case.after(2)
    for half in range(2):
        items = [(offset, port, backlog_queues[half * 10 + 2 * offset + port], 64, 0)
                 for offset in range(5) for port in range(2)]
        timed_debits(case, items)
        case.after(1)
    timed_debits(case, [(offset, port, other_queues[2 * offset + port], 64, 0)
                        for offset in range(4) for port in range(2) if 2 * offset + port < 7])
    case.after(6)

    # held pops released by their group
    case.group_tokens(4, -12000, timed=True)
    case.after(AHB_TICKS)
    timed_debits(case, [(offset, port, held_queues[2 * offset + port], 64, 4)
                        for offset in range(4) for port in range(2)])
    case.after(14)

    # dues that land at or behind the walker
    for offset in range(8):
        timed_debits(case, [(offset, offset % 2, walker_queues[offset], 50, 0)])
        case.after(1)
    case.after(6)

    # indirect reads of every slice while debits pass through its pipeline ahead of the read,
    # whose completions must not be taken for the read's answer
    def stream(slice_number):
        def add():
            for tick in range(3):
                timed_debits(case, [(2 * k, 0, qid(slice_number, 330 + 8 * tick + k), 64, 0) for k in range(8)])
                case.after(1)
        return add

    for s in range(8):
        case.read_entry(0, qid(s, 325), stamp=False, during=stream(s))
        case.after(AHB_TICKS)

    # rate 0 written to negative queue, VF and group buckets
    timed_debits(case, [(0, 0, rate0_queue, 1500, 0), (0, 1, rate0_vf_queue, 1500, 9)])
    case.after(1)
    case.group_tokens(9, -30000, timed=True)
    case.after(AHB_TICKS)
    case.write_queue(rate0_queue, -24000, 0, 0, timed=True)
    case.after(AHB_TICKS)
    case.write_vf(7, 6, tokens=-24000, rate=0, burst=0, timed=True)
    case.after(AHB_TICKS)
    case.group_cfg(9, rate=0, burst=0, timed=True)
    case.after(4)

    # VFs 21 and 10 of every slice shaped, VFs 5 and 26 left unshaped. Queue 21 is negative with
    # its VF, queue 10 waits for its VF alone, and each cycle both ports name different slices
    # with different lengths
    for s in range(8):
        case.write_queue(qid(s, 21), 0, 100, 0, vf=21)
        case.write_queue(qid(s, 10), 0, 0, 0, vf=10)
    for s in range(8):
        case.write_vf(s, 21, tokens=0, rate=40, burst=0)
        case.write_vf(s, 10, tokens=0, rate=60, burst=0)
    # a count above the cap, and one that saturates at the floor
    case.write_queue(qid(3, 30), 100000, 100, 0)
    case.write_queue(qid(3, 31), -(1 << 21) + 2000, 1, 0)
    case.rebase()
    case.after(1)
    timed_debits(case, [(k, 0, qid(k, 21), 100, 0) for k in range(8)]
                 + [(k, 1, qid((k + 1) % 8, 10), 40, 0) for k in range(8)])
    case.after(1)
    timed_debits(case, [(0, 0, qid(3, 30), 100, 0), (1, 1, qid(3, 31), 1000, 0)])
    case.after(45)

    # a walker backlog of 200 dues in slice 0, then one immediate debit a cycle behind it. The
    # buffer fills and intake stops, the head X carries a recheck from its VF, and group 11
    # holds pops both in its held list and in the buffer until a write releases it
    x_queue = qid(0, 492)
    case.write_queue(x_queue, 0, 0, 0, vf=5, timed=False)
    case.write_vf(0, 5, tokens=2000, rate=50, burst=1)

    def hold_group():
        case.group_cfg(11, rate=1, burst=0, timed=True)
        case.group_tokens(11, -(1 << 30), timed=True)

    due = walker_backlog(case, 0, range(2, 202), recheck_from=200, setup=hold_group, held_group=11)
    case.at(due - 3)
    timed_debits(case, [(0, 0, qid(0, 493), 64, 11), (1, 1, qid(0, 494), 64, 11)])
    case.at(due + 1)
    timed_debits(case, [(0, 0, x_queue, 64, 0), (1, 0, x_queue, 200, 0)])
    fill = [qid(0, local) for local in list(range(202, 300)) + list(range(470, 492))]
    base = case.tick * m.CYCLES_PER_TICK
    for index, queue in enumerate(fill):
        absolute = base + 2 + index
        case.at(absolute // m.CYCLES_PER_TICK)
        group = 11 if index < 12 and index % 3 == 0 else 0
        case.debit(queue, 16, group, 0, absolute % m.CYCLES_PER_TICK, D_FREE)

    # the group is released by a write once every debit has been charged
    case.at(due + 30)
    case.group_tokens(11, 0, timed=True)
    case.after(40)

    # a walker backlog in slice 5 whose heads all carry a recheck and are still short at their
    # due, so the walker injects a refresh a cycle and each refresh needs a division. The
    # reschedule queue fills and must keep its last place for one refresh only
    walker_backlog(case, 5, range(102, 162), lead=30, recheck_every=1)
    case.after(60)

    # recheck bits of 16 neighbouring queues share one strobe. Queues 4, 436 and 443 of slice 0
    # must keep their recheck through the refreshes of queues 8 and 440 and pop well after
    # their first due
    late = [qid(0, local) for local in (4, 436, 443)]
    early = [qid(0, local) for local in (8, 440)]
    config_pool(case, late + early, tokens=0, rate=8, burst=0)
    case.rebase()
    case.after(1)
    for _ in range(2):
        items = [(2 * index, 0, queue, 20, 0) for index, queue in enumerate(late)]
        items += [(2 * index + 1, 1, queue, 4, 0) for index, queue in enumerate(early)]
        timed_debits(case, items)
        case.after(1)
    case.after(100)

    # pair order of the merge for slice 1 against every higher slice, the 686 queues written
    # once. Each pair leaves every queue idle at 0 tokens, as the write would.
    pair_queues = []
    for high in range(2, 8):
        fills, low_queues, high_queues = merge_pair_queues(1, high)
        for queue in fills[0] + fills[1] + low_queues + high_queues:
            if queue not in pair_queues:
                pair_queues.append(queue)
    config_pool(case, pair_queues, tokens=0, rate=16, burst=0)
    case.rebase()
    for high in range(2, 8):
        merge_pair_order(case, 1, high)

    # heads that take a debit every cycle must not hold the pops behind them
    immediate_head_stream(case, 0)
    list_head_stream(case, 0)

    # power-down with full calendars, held lists and recheck bits
    case.group_tokens(9, -(1 << 30), timed=True)
    case.after(AHB_TICKS)
    case.group_cfg(9, rate=1, burst=0, timed=True)
    case.after(AHB_TICKS)
    for index in range(0, len(full_queues), 2):
        group = 9 if index % 8 == 0 else 0
        timed_debits(case, [(0, 0, full_queues[index], 1500, group), (4, 1, full_queues[index + 1], 1500, 0)])
        case.after(1)
    for index in range(0, len(full_queues), 4):
        timed_debits(case, [(0, 0, full_queues[index + 1], 500, 0)])
        case.after(1)
    case.after(2)
    case.power_down()
    case.finish()


def scanmode():
    case = Case("scanmode", lmax=24)
    start(case)
    queues = [qid(s, 50) for s in range(8)]
    config_pool(case, queues, tokens=0, rate=400, burst=0)
    case.rebase()
    background_traffic(case, 12, queues)
    case.wait_idle()
    case.scan(mode=True, toggle=True)
    case.wait(300)
    case.scan(mode=True, toggle=False)
    case.wait(50)
    case.scan(mode=False, toggle=False)
    case.reset(core=True, fab=True, cycles=40)
    case.calibrate()
    case.power_up()
    config_pool(case, queues, tokens=0, rate=400, burst=0)
    case.rebase()
    background_traffic(case, 12, queues)
    case.wait_idle()
    case.finish()


def busy_queues(case):
    """One unshaped queue of slice 0 debited every 1 to 7 cycles for 1,200 cycles, on port 0 alone
    and on both ports in turn. Later debits coalesce into the owed pop or open the next one."""
    local = 1
    for spacing in range(1, 8):
        for ports in (1, 2):
            case.after(2)
            base = case.tick * m.CYCLES_PER_TICK
            for index, cycle in enumerate(range(0, 1200, spacing)):
                absolute = base + cycle
                case.at(absolute // m.CYCLES_PER_TICK)
                case.debit(qid(0, local), 100, 0, index % ports, absolute % m.CYCLES_PER_TICK, D_PACED)
            local += 1
    case.after(4)


def mixed_intake(case):
    """One debit a cycle into slice 0, every third to queue 7 and the others to queues 8 to 511
    in turn, all unshaped. Intake must keep up with the offer."""
    case.after(2)
    others = [qid(0, local) for local in range(8, 512)]
    slots = []
    for cycle in range(1600):
        queue = qid(0, 7) if cycle % 3 == 0 else others[(cycle - cycle // 3 - 1) % len(others)]
        slots.append((cycle, cycle % 2, queue, 64, 0))
    paced_stream_with_measure(case, slots, case.tick, 300, 1000, "slice_debits_per_kcycle",
                              slices=1, intake=True)


def busy():
    case = Case("busy", lmax=64, slack=1)
    start(case)
    busy_queues(case)
    mixed_intake(case)
    case.wait_idle()
    case.finish()


def config_behind_debits(case, queue, backlog, write):
    """A debit of an unshaped queue in the middle of a backlog of shaped queues of slice 0, which
    keeps the input FIFO occupied while the divisions drain it, and an indirect access of that
    queue sent while the debit waits there. The access must act on the
    entry after the debit: a write replaces the charge, a read returns it."""
    config_pool(case, backlog, tokens=0, rate=342, burst=0)
    case.write_queue(queue, 0, 0, 0)
    if write:
        case.set_data(queue_word(50_000, 0, 0, 0))
    case.rebase()
    base = case.tick * m.CYCLES_PER_TICK
    half = len(backlog) // 2
    items = [(3 * index, index % 2, local, 64) for index, local in enumerate(backlog[:half])]
    items.append((3 * half, 0, queue, 1000))
    items += [(3 * (half + 1 + index), index % 2, local, 64) for index, local in enumerate(backlog[half:])]
    # the second debit behind the queue's on its port is taken only once the queue's has left
    # the port's skid buffer, so the access is timed from it
    behind = None
    for cycle, port, target, length in items:
        absolute = base + cycle
        case.at(absolute // m.CYCLES_PER_TICK)
        case.debit(target, length, 0, port, absolute % m.CYCLES_PER_TICK, D_FREE)
        if target == queue:
            behind = 0
        elif behind is not None and port == 0:
            behind += 1
            if behind == 2:
                case.write(IND_CMD, 1 if write else 0, after=(case.last_debit, 0))
    case.wait_ports()
    case.after(4)
    if write:
        case.read_entry(0, queue, stamp=False)
    else:
        case.read(IND_DATA_LO, timed=False, lsb=0, width=22)
        case.read(IND_DATA_HI, timed=False, mask=0x1FFFF)
        case.ind_data = case.model.ind_data
    case.wait_idle()


def held_release(case):
    """A pop held on group 1 while slice 0 takes one debit a cycle of unshaped queues 0 to 199 on
    group 0. Group 1 is made eligible again 8 ticks later with the stream still running, and
    the held pop must leave within the latency of its release."""
    case.group_cfg(1, rate=1, burst=0)
    case.group_tokens(1, -(1 << 30))
    case.rebase()
    base = case.tick * m.CYCLES_PER_TICK
    release = case.tick + 12
    for cycle in range(40 * m.CYCLES_PER_TICK):
        absolute = base + cycle
        case.at(absolute // m.CYCLES_PER_TICK)
        if case.tick == release and absolute % m.CYCLES_PER_TICK == 0:
            case.group_tokens(1, 0, timed=True)
        case.debit(qid(0, cycle % 200), 64, 0, cycle % 2, absolute % m.CYCLES_PER_TICK, D_PACED)
        if cycle == 4 * m.CYCLES_PER_TICK + 1:
            case.debit(qid(0, 300), 100, 1, 1 - cycle % 2, absolute % m.CYCLES_PER_TICK, D_PACED)
    case.wait_idle()


def ordering_sections(case):
    # the access reaches the slice 9 to 11 cycles after the debit and 5 to 15 cycles before its issue
    config_behind_debits(case, qid(0, 8), [qid(0, 256 + index) for index in range(60)], True)
    config_behind_debits(case, qid(0, 9), [qid(0, 320 + index) for index in range(60)], False)
    held_release(case)


def ordering():
    case = Case("ordering", lmax=160, slack=4)
    start(case)
    ordering_sections(case)
    case.finish()


def busy_ordering():
    """Both runs above in one, for a bench that has room for one run more."""
    case = Case("busy_ordering", lmax=160, slack=4)
    start(case)
    busy_queues(case)
    mixed_intake(case)
    case.wait_idle()
    ordering_sections(case)
    case.finish()


def powerdown():
    """Short enough for the final netlist in Icarus: one queue a slice, shaped traffic, one
    power-down with pops still owed, power-up and traffic again."""
    case = Case("powerdown", lmax=24)
    start(case)
    queues = [qid(s, 12) for s in range(8)]
    config_pool(case, queues, tokens=0, rate=512, burst=0)
    case.rebase()
    turn = background_traffic(case, 16, queues)
    command = case.tick
    case.power_down()
    loosen_before(case, command - LAT - 1)
    case.power_up()
    case.read_entry(0, queues[0], stamp=False)
    config_pool(case, queues, tokens=0, rate=512, burst=0)
    case.rebase()
    background_traffic(case, 16, queues, phase=turn)
    case.wait_idle()
    case.finish()


RUNS = [workload, saturate, single, background, resets, power, pwrgood, regs, directed, scanmode,
        busy, ordering, busy_ordering, powerdown]


def main(argv):
    wanted = set(argv[1:])
    for run in RUNS:
        if not wanted or run.__name__ in wanted:
            run()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

import json
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.shp_model import (DRAIN, FLAG_AMBIGUOUS, FLAG_DRAIN, FLAG_HELD, OFF, ON, QUEUE_FLOOR,
                             WAIT_GOOD, WAIT_LOW, WAKE, WAKE_TICKS, WIDE_FLOOR, Shaper, main,
                             refill)


def pops_of(model, queue):
    return [pop for pop in model.pops if pop.queue == queue]


def test_r1_second_debit_turns_queue_negative():
    model = Shaper()
    model.write_queue(5, tokens=4096, rate=16, burst=1, vf=0)
    model.debit(5, 1, 100)
    model.debit(5, 1, 200)
    assert model.queue_tokens(5) == 4096 - 1600 - 3200
    model.settle()

    pops = pops_of(model, 5)
    assert len(pops) == 1
    assert pops[0].debits == 2
    assert pops[0].send == 44
    assert pops[0].earliest == 44
    assert pops[0].flags & FLAG_AMBIGUOUS


def test_r1_no_pop_while_negative():
    model = Shaper()
    model.write_queue(9, tokens=0, rate=32, burst=2, vf=1)
    debit_ticks = set(range(0, 40, 3))
    while model.tick < 40 or (model.owes() and model.tick < 2000):
        if model.tick in debit_ticks:
            model.debit(9, 0, 64)
        sent = len(model.pops)
        model.step()
        state = model.slices[0].queues[9]
        for pop in model.pops[sent:]:
            assert refill(state.tokens, state.rate, state.burst, pop.send - state.written) >= 0
            assert pop.earliest <= pop.send
    assert not model.owes()
    assert sum(pop.debits for pop in pops_of(model, 9)) == len(debit_ticks)


def test_r2_both_buckets_negative():
    model = Shaper()
    model.write_queue(7, tokens=-1000, rate=10, burst=1, vf=3)
    model.write_vf(0, 3, tokens=-5000, rate=10, burst=1)
    model.debit(7, 0, 0)
    assert model.settle()

    pops = pops_of(model, 7)
    assert [pop.send for pop in pops] == [500]
    assert pops[0].due == 500


def test_r2_wait_beyond_horizon():
    model = Shaper()
    model.write_queue(20, tokens=-3000, rate=1, burst=1, vf=0)
    model.write_queue(21, tokens=-70000, rate=1, burst=1, vf=1)
    model.debit(20, 0, 0)
    model.debit(21, 0, 0)
    assert model.settle()

    assert [pop.send for pop in pops_of(model, 20)] == [3000]
    assert [pop.send for pop in pops_of(model, 21)] == [70000]


def test_r5_saturation():
    model = Shaper()
    model.write_queue(600, tokens=QUEUE_FLOOR + 100, rate=1, burst=1, vf=4)
    model.write_vf(1, 4, tokens=WIDE_FLOOR + 10, rate=1, burst=1)
    model.write_group_tokens(3, WIDE_FLOOR + 5)
    model.debit(600, 3, 1500)
    assert model.queue_tokens(600) == QUEUE_FLOOR
    assert model.vf_tokens(1, 4) == WIDE_FLOOR
    assert model.read_counters(1) == 1 | 1 << 32

    for queue in range(88):
        model.debit(1024 + queue, 3, 1500)
    assert model.group_tokens(3) == WIDE_FLOOR
    assert model.reg_read(0x208) == 89


def test_r7_rate_zero_counts_non_negative():
    model = Shaper()
    model.write_group_tokens(6, -40000)
    model.write_queue(30, tokens=-50000, rate=0, burst=0, vf=2)
    model.write_vf(0, 2, tokens=-50000, rate=0, burst=0)
    model.debit(30, 6, 1500)
    model.step()
    assert [pop.send for pop in pops_of(model, 30)] == [0]

    model.reg_write(0x004, 1)
    model.advance_to(model.tick + 5)
    assert model.state == OFF
    assert model.pwr_req is False


def test_r8_wait_of_one_tick():
    model = Shaper()
    model.advance_to(12)
    model.write_queue(40, tokens=0, rate=16, burst=1, vf=0)
    model.debit(40, 0, 1)
    model.settle()
    pops = pops_of(model, 40)
    assert len(pops) == 1
    assert (pops[0].send, pops[0].due, pops[0].earliest) == (13, 13, 13)


def test_r11_drain_pops_each_owed_queue_once():
    model = Shaper()
    for queue in (3, 7, 9):
        model.write_queue(queue, tokens=0, rate=16, burst=1, vf=0)
        model.debit(queue, 0, 40)
    model.write_group_tokens(2, -160000)
    model.write_group_cfg(2, 1, 1)
    model.write_queue(11, tokens=4096, rate=16, burst=1, vf=1)
    model.debit(11, 2, 10)
    model.advance_to(5)
    model.debit(7, 0, 1)
    model.step()
    assert all(pop.queue != 11 for pop in model.pops)

    model.power_command(1)
    assert model.state == DRAIN
    model.settle()
    model.advance_to(model.tick + 4)

    queues = sorted(pop.queue for pop in model.pops)
    assert queues == [3, 7, 9, 11]
    assert all(pop.flags & FLAG_DRAIN for pop in model.pops)
    assert model.state == OFF
    assert model.lost == []


def test_r13_held_pop_reports_release():
    model = Shaper()
    model.write_group_cfg(2, 16, 1)
    model.write_group_tokens(2, -1600)
    model.debit(3, 2, 0)
    model.settle()
    pop = pops_of(model, 3)[0]
    assert pop.flags & FLAG_HELD
    assert (pop.send, pop.due, pop.earliest) == (100, 100, 100)


def test_r13_oldest_due_first():
    model = Shaper()
    model.advance_to(10)
    for queue in range(20):
        model.debit(queue, 0, 0)
    model.step()
    model.debit(512 + 1, 0, 0)
    model.step()

    sent = [(pop.send, pop.due, pop.queue) for pop in model.pops]
    assert len([item for item in sent if item[0] == 10]) == 16
    assert sent[16:] == [(11, 10, 16), (11, 10, 17), (11, 10, 18), (11, 10, 19), (11, 11, 513)]


def test_appends_and_refreshes_take_emission_slots():
    model = Shaper()
    model.write_group_cfg(3, 16, 1)
    model.write_group_tokens(3, -160000)
    model.advance_to(9)
    model.write_queue(4, tokens=-16, rate=16, burst=1, vf=0)
    model.debit(4, 0, 0)
    model.write_queue(4, tokens=0, rate=16, burst=1, vf=0)
    model.step()
    for queue in range(4):
        model.debit(queue, 3, 0)
    for queue in range(5, 20):
        model.debit(queue, 0, 0)
    model.step()
    model.step()

    # tick 10: the refresh of 4, four appends and 11 pops fill the 16 slots
    sent = [(pop.send, pop.queue) for pop in model.pops]
    assert sent == [(10, queue) for queue in range(5, 16)] + [(11, queue) for queue in range(16, 20)] + [(11, 4)]
    assert [local for order, local in model.slices[0].held[3]] == [0, 1, 2, 3]


def test_quick_power_up_waits_for_low():
    model = Shaper()
    model.power_command(1)
    model.advance_to(6)
    assert model.state == OFF and model.pwr_good

    model.power_command(2)
    model.advance_to(10)
    assert model.state == WAIT_LOW and not model.pwr_req

    model.set_pwr_good(0)
    model.step()
    assert model.state == WAIT_GOOD and model.pwr_req

    model.set_pwr_good(1)
    model.step()
    assert model.state == WAKE
    model.advance_to(model.tick + WAKE_TICKS)
    assert model.state == ON


def test_loss_of_power_good_sets_fault():
    model = Shaper()
    model.write_queue(1, tokens=-1600, rate=1, burst=1, vf=0)
    model.debit(1, 0, 0)
    model.set_pwr_good(0)
    model.step()
    assert model.state == OFF
    assert model.reg_read(0x008) & 0x100
    assert model.lost == [1]
    assert model.debit(1, 0, 0) == 1
    assert not model.debits[1].accepted


def test_configuration_write_sets_recheck():
    model = Shaper()
    model.write_queue(50, tokens=-1600, rate=16, burst=1, vf=0)
    model.debit(50, 0, 0)
    model.advance_to(20)
    model.write_queue(50, tokens=-16000, rate=16, burst=1, vf=0)
    model.settle()
    assert [pop.send for pop in pops_of(model, 50)] == [1020]


def test_command_line_case():
    case = {
        "start": "on",
        "events": [
            {"tick": 0, "op": "queue_write", "queue": 100, "tokens": 0, "rate": 16, "burst": 1, "vf": 0},
            {"tick": 2, "op": "debit", "queue": 100, "group": 0, "length": 2},
            {"tick": 8, "op": "queue_read", "queue": 100},
            {"tick": 8, "op": "reg_read", "offset": 0},
        ],
    }
    with tempfile.TemporaryDirectory() as folder:
        case_in = Path(folder) / "case.json"
        case_out = Path(folder) / "case.hex"
        case_in.write_text(json.dumps(case))
        assert main(["shp_model", str(case_in), str(case_out)]) == 0
        lines = case_out.read_text().split()

    assert all(len(line) == 32 for line in lines)
    words = [int(line, 16) for line in lines]
    header = words[0]
    assert header >> 120 == 0xFF
    assert header & 0xFFFFFFFF == len(words) - 2
    assert words[-1] == 0
    kinds = [value >> 120 for value in words[1:-1]]
    assert kinds == [0x01, 0x05, 0x02, 0x03]
    pop = words[1]
    assert pop & 0xFFF == 100
    assert (pop >> 96) & 0xFFFF == 2
    assert (pop >> 80) & 0xFFFF == 2
    read = words[3] & ((1 << 64) - 1)
    assert read & 0x3FFFFF == 0
    assert (read >> 22) & 0x3FFF == 16
    assert read >> 49 == 2
    assert words[4] & 0xFFFFFFFF == 0x53485001


if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"PASS {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL {name} {error}")
    sys.exit(1 if failures else 0)

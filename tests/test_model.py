"""Scenarios of the interface specification run on the reference model."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import ste_model as m  # noqa: E402


def operand(translation=0, state=0, nat=False):
    return int(nat) << 48 | state << 40 | translation


def keys_sharing_rows(model, key, count, ways=range(m.WAYS), start=1 << 40):
    """Keys, other than key, whose row in one of the given ways equals key's."""
    target = model.rows(key)
    found = []
    candidate = start
    while len(found) < count:
        candidate += 1
        rows = model.rows(candidate)
        if any(rows[w] == target[w] for w in ways):
            found.append(candidate)
    return found


def fill_candidate_rows(model, key, start=1 << 40):
    """Insert sessions until every candidate slot of key is full."""
    target = model.rows(key)
    stored = []
    candidate = start
    while model.free_slot(key) is not None:
        candidate += 1
        rows = model.rows(candidate)
        if any(rows[w] == target[w] and any(s is None for s in model.table[w][rows[w]]) for w in range(m.WAYS)):
            outcome = model.request(m.INSERT, 0, candidate, operand(state=1))
            if outcome.status == m.OK:
                stored.append(candidate)
    return stored


# Hash

@pytest.mark.parametrize("key, rows", [
    (0x1, [0x14, 0x6A, 0x3C, 0x1F]),
    (0x3, [0x1E, 0xDF, 0xA2, 0x90]),
    (1 << 111, [0x74, 0xA3, 0x5B, 0xD8]),
])
def test_hash_hand_computed(key, rows):
    # key 1 picks secret bits 7:0, key 3 their XOR with bits 8:1, and the
    # top key bit picks secret bits 118:111
    assert m.SessionTableModel().rows(key) == rows


# Normal operation

def test_insert_lookup_delete():
    model = m.SessionTableModel()
    key = 0x0511_AC10_0001_C0A8_0001_0050_1F90
    inserted = model.request(m.INSERT, 1, key, operand(0x12_3456_7890, 7))
    assert inserted.status == m.OK
    assert inserted.data == m.result_word(0x12_3456_7890, 7, 0)
    way, row, bank = inserted.location
    assert row == model.rows(key)[way] and bank == 0

    found = model.request(m.LOOKUP, 2, key)
    assert (found.status, found.location, found.data) == (m.OK, inserted.location, inserted.data)

    removed = model.request(m.DELETE, 3, key)
    assert removed.status == m.OK and removed.data == inserted.data
    assert removed.events == [m.Event(m.DELETED, False, 7, key)]
    assert model.request(m.LOOKUP, 4, key).status == m.MISS
    assert model.request(m.DELETE, 5, key).status == m.MISS


def test_insert_existing_key():
    model = m.SessionTableModel()
    first = model.request(m.INSERT, 1, 42, operand(5, 1))
    again = model.request(m.INSERT, 2, 42, operand(6, 2))
    assert again.status == m.EXISTS and again.data == first.data
    assert model.occupancy() == 1


def test_insert_picks_least_occupied_way():
    model = m.SessionTableModel()
    ways = [model.request(m.INSERT, tag, 1000 + tag, 0).location[0] for tag in range(5)]
    # every way is empty at first, so ties go to the lowest way and then round
    assert ways == [0, 1, 2, 3, 0]


def test_reserved_opcode_and_mbist_mode():
    model = m.SessionTableModel()
    assert model.request(9, 1).status == m.ERROR
    bist = m.SessionTableModel(mbist_mode=True)
    assert bist.request(m.LOOKUP, 1, 5).status == m.ERROR
    assert bist.request(m.CONFIG_WRITE, 2, 1, m.MBIST_CONTROL).status == m.OK
    assert bist.request(m.CONFIG_WRITE, 3, 0, m.CONTROL).status == m.REFUSED
    assert bist.request(m.CONFIG_READ, 4, 0, m.STATUS).data == 0x8


# Configuration

def test_config_defaults_and_writes():
    model = m.SessionTableModel()
    assert model.request(m.CONFIG_READ, 1, 0, m.ID).data == 0x04_01_5354
    assert model.request(m.CONFIG_READ, 2, 0, m.EPOCH).data == 0x100000
    assert model.request(m.CONFIG_READ, 3, 0, m.NAT_FREE).data == 16384
    assert model.request(m.CONFIG_WRITE, 4, 3, m.EPOCH).data == 16
    assert model.request(m.CONFIG_WRITE, 5, 0, m.SWEEP_INTERVAL).data == 1
    assert model.request(m.CONFIG_READ, 6, 0, 0x7F).status == m.ERROR
    assert model.request(m.CONFIG_WRITE, 7, 1, m.NOW).status == m.REFUSED


def test_secret_write_refused_unless_empty():
    model = m.SessionTableModel()
    assert model.request(m.CONFIG_WRITE, 1, 0x55, m.SECRET_BASE).status == m.OK
    assert model.rows(1)[0] == 0x55
    model.request(m.INSERT, 2, 77, 0)
    assert model.request(m.CONFIG_WRITE, 3, 0x66, m.SECRET_BASE).status == m.REFUSED
    assert model.request(m.CONFIG_WRITE, 4, 0x0001_0002, m.NAT_RANGE).status == m.REFUSED
    model.request(m.DELETE, 5, 77)
    assert model.request(m.CONFIG_WRITE, 6, 0x0001_0002, m.NAT_RANGE).status == m.REFUSED
    assert model.request(m.CONFIG_WRITE, 7, 0x0002_0001, m.NAT_RANGE).status == m.OK


def test_counters():
    model = m.SessionTableModel()
    model.request(m.INSERT, 1, 9, 0)
    model.request(m.LOOKUP, 2, 9)
    model.request(m.LOOKUP, 3, 10)
    model.request(m.DELETE, 4, 9)
    values = [model.register(a) for a in (m.COUNT_LOOKUP, m.COUNT_HIT, m.COUNT_INSERT, m.COUNT_DELETE, m.COUNT_EVENT)]
    assert values == [2, 1, 1, 1, 1]


# NAT ports

def test_nat_port_allocation_and_return():
    model = m.SessionTableModel()
    model.request(m.CONFIG_WRITE, 1, 0x0001_0000, m.NAT_RANGE)
    first = model.request(m.INSERT, 2, 100, operand(0xAB_0000_0000, 1, nat=True))
    second = model.request(m.INSERT, 3, 101, operand(0, 1, nat=True))
    ports = {first.data & 0xFFFF, second.data & 0xFFFF}
    assert first.port_any and ports == {0xC000, 0xC001}
    assert first.data >> 16 & 0xFF_FFFF == 0xAB_0000
    assert model.request(m.INSERT, 4, 102, operand(nat=True)).status == m.NO_PORT
    removed = model.request(m.DELETE, 5, 100)
    assert removed.events[0].port_owned
    assert model.request(m.INSERT, 6, 102, operand(nat=True)).data & 0xFFFF == first.data & 0xFFFF


def test_nat_observed_port_must_be_free():
    model = m.SessionTableModel()
    taken = model.request(m.INSERT, 1, 100, operand(nat=True)).data & 0xFFFF
    chosen = model.request(m.INSERT, 2, 101, operand(nat=True), observed=(m.OK, None, 0xC123))
    assert chosen.data & 0xFFFF == 0xC123
    with pytest.raises(ValueError):
        model.request(m.INSERT, 3, 102, operand(nat=True), observed=(m.OK, None, taken))


def test_nat_port_returned_on_exists():
    model = m.SessionTableModel()
    model.request(m.INSERT, 1, 100, operand(nat=True))
    free = model.nat_free()
    assert model.request(m.INSERT, 2, 100, operand(nat=True)).status == m.EXISTS
    assert model.nat_free() == free


# Aging

def test_aging_removes_after_timeout():
    model = m.SessionTableModel()
    model.request(m.CONFIG_WRITE, 1, 16, m.EPOCH)
    model.request(m.CONFIG_WRITE, 2, 2, m.TIMEOUT)
    model.request(m.INSERT, 3, 55, operand(state=9))
    model.tick(16)
    assert model.scan_pass() == []
    model.tick(16)
    assert model.register(m.NOW) == 2
    assert model.scan_pass() == [m.Event(m.AGED, False, 9, 55)]


def test_lookup_refresh_keeps_session():
    model = m.SessionTableModel()
    model.request(m.CONFIG_WRITE, 1, 16, m.EPOCH)
    model.request(m.CONFIG_WRITE, 2, 2, m.TIMEOUT)
    model.request(m.INSERT, 3, 55, 0)
    model.tick(16)
    found = model.request(m.LOOKUP, 4, 55)
    assert found.data >> 48 == 0
    assert model.request(m.LOOKUP, 5, 55).data >> 48 == 1
    model.tick(16)
    assert model.scan_pass() == []


# Ordering table

def test_order_insert_then_lookup_sees_write():
    model = m.SessionTableModel()
    model.request(m.INSERT, 1, 8, 0)
    assert model.request(m.LOOKUP, 2, 8).status == m.OK


def test_order_lookup_then_delete_sees_table_before():
    model = m.SessionTableModel()
    model.request(m.INSERT, 1, 8, 0)
    assert model.request(m.LOOKUP, 2, 8).status == m.OK
    assert model.request(m.DELETE, 3, 8).status == m.OK
    assert model.request(m.LOOKUP, 4, 8).status == m.MISS


def test_order_two_inserts_compete_for_one_slot():
    model = m.SessionTableModel(banks=1)
    key = 500
    rows = model.rows(key)
    # fill every way but 3 at key's rows
    for way in range(3):
        other = next(k for k in range(1 << 30, 1 << 31) if model.rows(k)[way] == rows[way])
        model.table[way][rows[way]][0] = m.Session(other, 0, False, None, 0)
    rival = next(k for k in range(1 << 32, 1 << 33) if model.rows(k)[3] == rows[3])
    first = model.request(m.INSERT, 1, key, 0)
    assert first.location == (3, rows[3], 0)
    second = model.request(m.INSERT, 2, rival, 0)
    assert second.status in second.allowed and second.location != first.location


def test_order_lookup_racing_aging_removal():
    model = m.SessionTableModel()
    model.request(m.CONFIG_WRITE, 1, 1, m.TIMEOUT)
    model.request(m.INSERT, 2, 31, 0)
    model.tick(model.epoch)
    raced = model.request(m.LOOKUP, 3, 31)
    assert raced.allowed == {m.OK, m.MISS}
    missed = model.request(m.LOOKUP, 4, 32)
    assert missed.allowed == {m.MISS}


def test_order_lookup_race_settled_by_engine():
    model = m.SessionTableModel()
    model.request(m.CONFIG_WRITE, 1, 1, m.TIMEOUT)
    model.request(m.INSERT, 2, 31, operand(state=4))
    model.tick(model.epoch)
    raced = model.request(m.LOOKUP, 3, 31, observed=(m.MISS, None, 0))
    assert raced.status == m.MISS and raced.events == [m.Event(m.AGED, False, 4, 31)]
    assert model.request(m.DELETE, 4, 31).status == m.MISS


def test_order_insert_during_bulk_delete_is_kept():
    model = m.SessionTableModel()
    model.request(m.CONFIG_WRITE, 1, 0xFF << 40, m.MASK_HI)
    model.request(m.INSERT, 2, 5 << 104 | 1, 0)
    assert model.request(m.BULK_DELETE, 3, 5 << 104).status == m.OK
    model.request(m.INSERT, 4, 5 << 104 | 2, 0)
    events = model.scan_pass()
    assert [e.key for e in events] == [5 << 104 | 1] and events[0].reason == m.BULK
    assert model.find(5 << 104 | 2) is not None


def test_order_second_bulk_busy_while_sweep_runs():
    model = m.SessionTableModel()
    assert model.request(m.BULK_DELETE, 1, 0).status == m.OK
    assert model.request(m.BULK_DELETE, 2, 0).status == m.BUSY
    assert model.register(m.STATUS) & 2
    model.scan_pass()
    assert model.register(m.STATUS) & 2 == 0


def test_order_config_write_seen_by_later_request():
    model = m.SessionTableModel()
    model.request(m.CONFIG_WRITE, 1, 0, m.CONTROL)
    model.request(m.INSERT, 2, 3, 0)
    model.tick(model.epoch * 2000)
    assert model.request(m.LOOKUP, 3, 3).allowed == {m.OK}


def test_order_insert_full_rows_allows_ok_or_full():
    model = m.SessionTableModel(banks=1)
    key = 1234
    stored = fill_candidate_rows(model, key)
    outcome = model.request(m.INSERT, 1, key, 0)
    assert outcome.allowed == {m.OK, m.FULL}
    assert all(model.find(k) is not None for k in stored)
    assert model.find(key) is not None


def test_insert_full_observed_leaves_table_unchanged():
    model = m.SessionTableModel(banks=1)
    key = 1234
    stored = fill_candidate_rows(model, key)
    before = model.occupancy()
    outcome = model.request(m.INSERT, 1, key, 0, observed=(m.FULL, None, 0))
    assert outcome.status == m.FULL and model.occupancy() == before
    assert model.register(m.COUNT_FULL) == 1 and all(model.find(k) for k in stored)


# Cases of the second review

def test_second_bulk_removes_survivors_of_first():
    model = m.SessionTableModel()
    model.request(m.CONFIG_WRITE, 1, 0xFF << 40, m.MASK_HI)
    model.request(m.INSERT, 2, 1 << 104 | 7, 0)
    model.request(m.INSERT, 3, 2 << 104 | 7, 0)
    model.request(m.BULK_DELETE, 4, 1 << 104)
    assert [e.key for e in model.scan_pass()] == [1 << 104 | 7]
    model.request(m.BULK_DELETE, 5, 2 << 104)
    assert [e.key for e in model.scan_pass()] == [2 << 104 | 7]


def test_walk_removes_bulk_victim_instead_of_moving_it():
    model = m.SessionTableModel(banks=1)
    key = 4321
    fill_candidate_rows(model, key)
    victim = model.table[2][model.rows(key)[2]][0].key
    model.request(m.CONFIG_WRITE, 1, (1 << 64) - 1, m.MASK_LO)
    model.request(m.CONFIG_WRITE, 2, (1 << 48) - 1, m.MASK_HI)
    model.request(m.BULK_DELETE, 3, victim)
    outcome = model.request(m.INSERT, 4, key, operand(state=3))
    assert outcome.status == m.OK
    assert [(e.reason, e.key) for e in outcome.events] == [(m.BULK, victim)]
    assert model.find(victim) is None
    assert model.scan_pass() == []


def test_lookup_refresh_survives_displacement():
    model = m.SessionTableModel(banks=1)
    model.request(m.CONFIG_WRITE, 1, 16, m.EPOCH)
    key = 999
    stored = fill_candidate_rows(model, key)
    model.tick(16)
    for tag, k in enumerate(stored):
        model.request(m.LOOKUP, 10 + tag, k)
    assert model.request(m.INSERT, 2, key, 0).status == m.OK
    for k in stored:
        way, row, bank = model.find(k)
        assert model.table[way][row][bank].stamp == 1


def test_delete_emits_deleted_event_with_port():
    model = m.SessionTableModel()
    model.request(m.INSERT, 1, 66, operand(state=0x21, nat=True))
    removed = model.request(m.DELETE, 2, 66)
    assert removed.events == [m.Event(m.DELETED, True, 0x21, 66)]
    assert removed.events[0].word() >> 126 == m.DELETED
    assert model.nat_free() == 16384


def test_sweep_match_may_be_gone_for_delete():
    model = m.SessionTableModel()
    model.request(m.INSERT, 1, 12, 0)
    model.request(m.BULK_DELETE, 2, 0)
    outcome = model.request(m.DELETE, 3, 12)
    assert outcome.allowed == {m.OK, m.MISS}
    assert outcome.events[0].reason == m.DELETED

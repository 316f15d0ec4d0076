# ----------------------------------------------------------------------------
# test_model.py  Unit tests of the engine reference model
# ----------------------------------------------------------------------------

import binascii
import random
import re
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import evpn_model as model  # noqa: E402
import make_vectors  # noqa: E402

VECTORS = REPOSITORY / "tests" / "cases" / "vectors.txt"

ENGINE    = 1
BD        = (ENGINE << 10) | 0x05
BD_FLOOD  = 0x1234
BD_FLAGS  = 0x0ABC
BROADCAST = 0xFFFFFFFFFFFF
HOST_A    = 0x00AA00000001
HOST_B    = 0x00BB00000002
HOST_C    = 0x00CC00000003
WINDOW    = 0


# ============================================================================
# Helpers
# ============================================================================


def make_engine(ways=model.BANK_WAYS):
    engine = model.Engine(ways)
    engine.write_register(model.REG_CTRL, ENGINE | 0x4)
    engine.bd_table[BD & 0x3FF] = model.BdEntry(valid=1, learn=1, flood=BD_FLOOD, flags=BD_FLAGS)
    return engine


def send(engine, da, sa, bd=BD, port=1, es=0, remote=0, entropy=0):
    desc = model.Descriptor(tag=0x5A5A, da=da, sa=sa, bd=bd, port=port, es=es, remote=remote, entropy=entropy)
    return engine.descriptor(desc)


def macs_in_one_set(count, bd=BD):
    """MACs whose hash lands in the bank and set of the first one found."""
    found = []
    place = None
    candidate = 0x02AB00000000
    while len(found) < count:
        candidate += 1
        where = model.hash_key(candidate, bd)
        if place is None:
            place = where
        if where == place:
            found.append(candidate)
    return place, found


def bank_row(engine, mac, bd=BD):
    bank, set_index = model.hash_key(mac, bd)
    return engine.banks[bank], set_index


def entry_of(engine, mac, bd=BD):
    bank, set_index = bank_row(engine, mac, bd)
    way = bank.find(set_index, mac, bd)
    return None if way is None else bank.sets[set_index][way]


def es_entry(**fields):
    return model.EsEntry(valid=1, **fields)


def walk_all(engine, grants=(True,) * model.BANKS):
    events = []
    for _ in range(model.SETS):
        events += engine.tick(grants)
    return events


# ============================================================================
# Hash
# ============================================================================


def crc_bitwise(word):
    crc = 0xFFFF
    for bit in range(63, -1, -1):
        feedback = ((crc >> 15) ^ (word >> bit)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def test_crc_matches_bitwise_reference():
    generator = random.Random(7)
    words = [0, (1 << 60) - 1, 1, 1 << 59] + [generator.getrandbits(60) for _ in range(500)]
    for word in words:
        assert model.crc16(word) == crc_bitwise(word)
        assert model.crc16(word) == binascii.crc_hqx(word.to_bytes(8, "big"), 0xFFFF)


def test_crc_known_value():
    # CRC-16/CCITT-FALSE of the eight bytes 00 .. 07, worked bit by bit
    assert crc_bitwise(0x0001020304050607) == binascii.crc_hqx(bytes(range(8)), 0xFFFF)
    assert binascii.crc_hqx(b"123456789", 0xFFFF) == 0x29B1


def test_hash_bank_and_set_fields():
    generator = random.Random(3)
    for _ in range(200):
        mac = generator.getrandbits(48)
        bd = generator.getrandbits(12)
        crc = crc_bitwise((bd << 48) | mac)
        assert model.hash_key(mac, bd) == (crc & 0x3, (crc >> 2) & 0xFF)


# ============================================================================
# Sequence compare and election
# ============================================================================


@pytest.mark.parametrize("a, b, newer", [
    (1, 0, True),
    (0, 0, False),
    (0, 1, False),
    (0x7FFFFFFF, 0, True),
    (0x80000000, 0, False),
    (0, 0xFFFFFFFF, True),
    (0xFFFFFFFF, 1, False),
    (5, 0x80000006, True),
])
def test_serial_number_compare(a, b, newer):
    assert model.seq_newer(a, b) == newer


def test_hrw_weights_by_hand():
    # (1103515245 * x + 12345) mod 2^31 for x = 0, 1, 2, 3
    assert model.hrw_weight(0, 0) == 12345
    assert model.hrw_weight(1, 0) == 1103527590
    assert model.hrw_weight(2, 0) == 59559187
    assert model.hrw_weight(3, 0) == 1163074432
    assert model.hrw_weight(6, 4) == 59559187
    assert model.hrw_weight(0x1FFFFFFF, 0x1FFFFFFF) == 12345


def test_hrw_election_by_hand():
    # BD 0 and ES 1 give the key 1, so digest d weighs as x = d XOR 1
    entry = es_entry(hrw=1, peers=1, digest0=3)
    assert model.elect(entry, 1, 0, local_digest=0) == 1
    entry.digest0 = 2
    assert model.elect(entry, 1, 0, local_digest=0) == 0
    entry.digest0 = 5
    assert model.elect(entry, 1, 0, local_digest=5) == 1


def test_hrw_uses_first_peers_and_caps_at_four():
    entry = es_entry(hrw=1, peers=2, digest0=3, digest1=3, digest2=2, digest3=3)
    assert model.elect(entry, 1, 0, local_digest=0) == 1
    entry.peers = 3
    assert model.elect(entry, 1, 0, local_digest=0) == 0
    entry = es_entry(hrw=1, peers=7, digest0=3, digest1=3, digest2=3, digest3=2)
    assert model.elect(entry, 1, 0, local_digest=0) == 0
    entry.digest3 = 3
    assert model.elect(entry, 1, 0, local_digest=0) == 1


@pytest.mark.parametrize("peers, ordinal, bd, df", [
    (1, 1, 3, 1),
    (1, 1, 4, 0),
    (2, 2, 8, 1),
    (2, 2, 9, 0),
    (0, 0, 77, 1),
    (7, 4, 9, 1),
    (7, 4, 10, 0),
    (1, 5, 5, 0),
    (4, 0, 4095, 1),
    (4, 5, 4095, 0),
    (7, 0, 4095, 1),
    (5, 5, 4095, 0),
    (2, 0, 4095, 1),
    (3, 3, 4095, 1),
])
def test_modulus_election(peers, ordinal, bd, df):
    assert model.elect(es_entry(peers=peers, ordinal=ordinal), 9, bd, local_digest=0) == df


def test_election_gives_df_without_segment():
    lost = es_entry(peers=1, ordinal=1)
    assert model.elect(lost, 0, 4, local_digest=0) == 1
    lost.valid = 0
    assert model.elect(lost, 9, 4, local_digest=0) == 1


# ============================================================================
# Learn rules
# ============================================================================


def test_learn_inserts_new_entry_and_event():
    engine = make_engine()
    result, events = send(engine, BROADCAST, HOST_A, port=0x123, es=0)
    assert result.sa_outcome == model.SA_LEARNED and result.sa_hit == 0
    entry = entry_of(engine, HOST_A)
    assert (entry.valid, entry.local, entry.seq, entry.dest, entry.age, entry.moves, entry.stamp) == (
        1, 1, 0, 0x123, 3, 0, WINDOW)
    assert [event.event for event in events] == [model.EV_LEARN]
    assert events[0].mac == HOST_A and events[0].dest == 0x123 and events[0].way == 0


def test_learn_hit_same_port_refreshes_age():
    engine = make_engine()
    send(engine, BROADCAST, HOST_A, port=7)
    entry_of(engine, HOST_A).age = 0
    result, events = send(engine, BROADCAST, HOST_A, port=7)
    assert result.sa_outcome == model.SA_HIT and result.sa_hit == 1 and events == []
    assert entry_of(engine, HOST_A).age == 3


def test_learn_hit_same_nonzero_es_other_port():
    engine = make_engine()
    send(engine, BROADCAST, HOST_A, port=7, es=5)
    result, events = send(engine, BROADCAST, HOST_A, port=9, es=5)
    assert result.sa_outcome == model.SA_HIT and events == []
    assert entry_of(engine, HOST_A).dest == 7


def test_learn_frozen_entry_pinned():
    engine = make_engine()
    send(engine, BROADCAST, HOST_A, port=1)
    for move in range(5):
        send(engine, BROADCAST, HOST_A, port=2 + move % 2)
    result, events = send(engine, BROADCAST, HOST_A, port=9)
    assert result.sa_outcome == model.SA_PINNED and events == []
    assert entry_of(engine, HOST_A).dest == 2


@pytest.mark.parametrize("static, sticky", [(1, 0), (0, 1)])
def test_learn_static_or_sticky_pinned(static, sticky):
    engine = make_engine()
    engine.mac_install(HOST_A, BD, 10, 0, model.dest_nexthop(44), static=static, sticky=sticky)
    result, events = send(engine, BROADCAST, HOST_A, port=3)
    assert result.sa_outcome == model.SA_PINNED and events == []
    assert entry_of(engine, HOST_A).local == 0


def test_learn_move_then_freeze_on_fifth():
    engine = make_engine()
    send(engine, BROADCAST, HOST_A, port=1)
    for move in range(1, 5):
        result, events = send(engine, BROADCAST, HOST_A, port=1 + move % 2)
        assert result.sa_outcome == model.SA_MOVED
        assert events[0].event == model.EV_MOVE and events[0].moves == move and events[0].seq == move
    result, events = send(engine, BROADCAST, HOST_A, port=4)
    assert result.sa_outcome == model.SA_FROZE
    assert (events[0].event, events[0].frozen, events[0].moves, events[0].dest) == (model.EV_FREEZE, 1, 5, 4)


def test_move_from_remote_entry_wraps_sequence():
    engine = make_engine()
    engine.mac_install(HOST_A, BD, 0xFFFFFFFF, 6, model.dest_nexthop(44))
    result, events = send(engine, BROADCAST, HOST_A, port=3, es=0)
    entry = entry_of(engine, HOST_A)
    assert result.sa_outcome == model.SA_MOVED
    assert (entry.local, entry.seq, entry.es, entry.dest, entry.moves) == (1, 0, 0, 3, 1)


def test_move_in_new_window_restarts_count():
    engine = make_engine()
    send(engine, BROADCAST, HOST_A, port=1)
    send(engine, BROADCAST, HOST_A, port=2)
    send(engine, BROADCAST, HOST_A, port=1)
    engine.window = 3
    result, events = send(engine, BROADCAST, HOST_A, port=2)
    assert events[0].moves == 1
    assert entry_of(engine, HOST_A).stamp == 3


def test_learn_miss_uses_lowest_invalid_way():
    engine = make_engine()
    _, macs = macs_in_one_set(4)
    for mac in macs[:3]:
        send(engine, BROADCAST, mac)
    engine.mac_delete(macs[1], BD)
    result, events = send(engine, BROADCAST, macs[3])
    assert result.sa_outcome == model.SA_LEARNED and events[0].way == 1 and len(events) == 1


def test_learn_evicts_lowest_age_then_lowest_way():
    engine = make_engine()
    _, macs = macs_in_one_set(model.BANK_WAYS + 1)
    for mac in macs[:-1]:
        send(engine, BROADCAST, mac)
    bank, set_index = bank_row(engine, macs[0])
    ages = (3, 2, 1, 3, 1, 2, 3, 3, 3, 3)[:model.BANK_WAYS]
    for way, age in enumerate(ages):
        bank.sets[set_index][way].age = age
    victim = replace_copy(bank.sets[set_index][2])
    result, events = send(engine, BROADCAST, macs[-1], port=9)
    assert result.sa_outcome == model.SA_LEARNED
    assert [event.event for event in events] == [model.EV_LEARN, model.EV_EVICT]
    assert events[1] == model.Notification.of(model.EV_EVICT, victim, 2)


def replace_copy(entry):
    return model.MacEntry.unpack(entry.pack())


def test_learn_full_when_no_local_way():
    engine = make_engine()
    _, macs = macs_in_one_set(model.BANK_WAYS + 1)
    for mac in macs[:-1]:
        engine.mac_install(mac, BD, 1, 0, model.dest_nexthop(1))
    result, events = send(engine, BROADCAST, macs[-1])
    assert result.sa_outcome == model.SA_FULL and result.sa_hit == 0 and events == []


def test_static_local_way_is_not_a_victim():
    engine = make_engine()
    _, macs = macs_in_one_set(model.BANK_WAYS + 1)
    for mac in macs[:-1]:
        engine.mac_install(mac, BD, 1, 0, model.dest_port(5), static=1)
    bank, set_index = bank_row(engine, macs[0])
    for entry in bank.sets[set_index]:
        entry.local = 1
    assert bank.victim(set_index) is None


# ============================================================================
# Install and delete rules
# ============================================================================


def test_install_older_against_local_entry():
    engine = make_engine()
    send(engine, BROADCAST, HOST_A, port=4)
    for seq in (0, 0x80000000, 0xFFFFFFFF):
        response = engine.mac_install(HOST_A, BD, seq, 0, model.dest_nexthop(9))
        assert response.outcome == model.IN_OLDER
    assert entry_of(engine, HOST_A).local == 1
    assert engine.read_register(model.REG_CNT_REFUSED) == 3


def test_install_replaces_local_when_newer():
    engine = make_engine()
    send(engine, BROADCAST, HOST_A, port=4)
    response = engine.mac_install(HOST_A, BD, 1, 3, model.dest_nexthop(9), sticky=1)
    entry = entry_of(engine, HOST_A)
    assert response.outcome == model.IN_REPLACED and response.events == []
    assert (entry.local, entry.seq, entry.es, entry.sticky, entry.age, entry.moves) == (0, 1, 3, 1, 3, 0)


def test_install_replaces_remote_whatever_sequence():
    engine = make_engine()
    engine.mac_install(HOST_A, BD, 100, 0, model.dest_nexthop(9))
    response = engine.mac_install(HOST_A, BD, 50, 0, model.dest_nexthop(10))
    assert response.outcome == model.IN_REPLACED
    assert entry_of(engine, HOST_A).dest == model.dest_nexthop(10)


def test_install_replaces_frozen_entry():
    engine = make_engine()
    send(engine, BROADCAST, HOST_A, port=1)
    for move in range(5):
        send(engine, BROADCAST, HOST_A, port=2 + move % 2)
    assert engine.mac_install(HOST_A, BD, 100, 0, model.dest_nexthop(9)).outcome == model.IN_REPLACED
    assert entry_of(engine, HOST_A).frozen == 0


def test_install_inserts_and_evicts_local():
    engine = make_engine()
    _, macs = macs_in_one_set(model.BANK_WAYS + 1)
    for mac in macs[:-1]:
        send(engine, BROADCAST, mac)
    response = engine.mac_install(macs[-1], BD, 7, 0, model.dest_nexthop(2))
    assert response.outcome == model.IN_INSERTED
    assert [(event.event, event.mac, event.way) for event in response.events] == [(model.EV_EVICT, macs[0], 0)]
    assert engine.read_register(model.REG_CNT_EVICT) == 1


def test_install_full():
    engine = make_engine()
    _, macs = macs_in_one_set(model.BANK_WAYS + 1)
    for mac in macs[:-1]:
        assert engine.mac_install(mac, BD, 1, 0, model.dest_nexthop(1)).outcome == model.IN_INSERTED
    assert engine.mac_install(macs[-1], BD, 1, 0, model.dest_nexthop(1)).outcome == model.IN_FULL
    assert engine.read_register(model.REG_CNT_INSTALL) == model.BANK_WAYS


def test_delete_any_kind_and_absent():
    engine = make_engine()
    engine.mac_install(HOST_A, BD, 1, 0, model.dest_nexthop(1), static=1)
    send(engine, BROADCAST, HOST_B)
    assert engine.mac_delete(HOST_A, BD).outcome == model.IN_DELETED
    assert engine.mac_delete(HOST_B, BD).outcome == model.IN_DELETED
    assert engine.mac_delete(HOST_B, BD).outcome == model.IN_ABSENT
    assert entry_of(engine, HOST_A) is None and entry_of(engine, HOST_B) is None


# ============================================================================
# Walker
# ============================================================================


def test_walker_ages_and_expires_local_entries():
    engine = make_engine()
    engine.write_register(model.REG_CTRL, ENGINE | 0xC)
    send(engine, BROADCAST, HOST_A, port=4)
    engine.mac_install(HOST_B, BD, 1, 0, model.dest_nexthop(1))
    engine.mac_install(HOST_C, BD, 1, 0, model.dest_port(3), static=1)
    events = []
    for visit in range(4):
        events += walk_all(engine)
    assert [(event.event, event.mac, event.seq) for event in events] == [(model.EV_AGE_OUT, HOST_A, 0)]
    assert events[0].dest == 4
    assert entry_of(engine, HOST_A) is None
    assert entry_of(engine, HOST_B).age == 3 and entry_of(engine, HOST_C).age == 3
    assert engine.read_register(model.REG_CNT_AGE_OUT) == 1


def test_window_visit_does_not_age():
    engine = make_engine()
    engine.write_register(model.REG_CTRL, ENGINE | 0xC)
    send(engine, BROADCAST, HOST_A)
    for _ in range(5):
        assert walk_all(engine, grants=(False,) * model.BANKS) == []
    assert entry_of(engine, HOST_A).age == 3


def test_aging_off_keeps_window_and_walker_running():
    engine = make_engine()
    engine.write_register(model.REG_WINDOW, 37)
    send(engine, BROADCAST, HOST_A, port=1)
    for move in range(4):
        send(engine, BROADCAST, HOST_A, port=2 + move % 2)
    assert walk_all(engine) == [] and engine.window == 256 // 37
    assert entry_of(engine, HOST_A).age == 3 and entry_of(engine, HOST_A).moves == 0
    result, events = send(engine, BROADCAST, HOST_A, port=2)
    assert result.sa_outcome == model.SA_MOVED and events[0].moves == 1


def test_walker_and_window_stop_when_period_zero():
    engine = make_engine()
    engine.write_register(model.REG_CTRL, ENGINE | 0xC)
    engine.write_register(model.REG_AGE_PERIOD, 0)
    send(engine, BROADCAST, HOST_A)
    assert walk_all(engine) == [] and engine.window == 0
    assert entry_of(engine, HOST_A).age == 3


def test_window_length_floor():
    engine = make_engine()
    engine.write_register(model.REG_CTRL, ENGINE | 0xC)
    engine.write_register(model.REG_WINDOW, 3)
    for _ in range(36):
        engine.tick()
    assert engine.window == 0
    engine.tick()
    assert engine.window == 1


# ============================================================================
# Resolution
# ============================================================================


ES_SINGLE = 9
ES_ALL    = 5


def resolution_engine():
    engine = make_engine()
    engine.es_table[ES_SINGLE] = es_entry(all_active=0, peers=1, ordinal=1)
    engine.es_table[ES_ALL] = es_entry(all_active=1, peers=1, ordinal=1)
    engine.group_table[20] = model.GroupEntry(count=3, hop0=100, hop1=101, hop2=102)
    engine.group_table[21] = model.GroupEntry(count=0)
    send(engine, BROADCAST, HOST_A, port=0x0A)
    send(engine, BROADCAST, HOST_B, port=0x0B, es=ES_ALL)
    return engine


# BD 0x405 is odd, so ordinal 1 of two PEs is the DF there
BD_EVEN = (ENGINE << 10) | 0x06


@pytest.mark.parametrize("case, setup, frame, expected", [
    ("BD invalid", None, dict(bd=(ENGINE << 10) | 0x07), (model.ACT_DROP, model.WHY_BD_INVALID)),
    ("foreign BD", None, dict(bd=((ENGINE + 1) << 10) | 0x05), (model.ACT_DROP, model.WHY_FOREIGN_BD)),
    ("ingress filter", "even", dict(bd=BD_EVEN, es=ES_SINGLE), (model.ACT_DROP, model.WHY_DF_INGRESS)),
    ("egress DF 0", "even", dict(bd=BD_EVEN, es=ES_SINGLE, port=0x7FF), (model.ACT_DROP, model.WHY_DF_EGRESS)),
    ("egress DF 1", None, dict(es=ES_SINGLE, port=0x7FF), (model.ACT_FORWARD, model.WHY_EGRESS_PASS)),
    ("group DA", None, dict(da=HOST_A | model.MAC_GROUP), (model.ACT_FLOOD, model.WHY_BUM)),
    ("DA miss", None, dict(da=HOST_C), (model.ACT_FLOOD, model.WHY_UNKNOWN)),
    ("split horizon", None, dict(da=HOST_B, remote=1, es=ES_ALL), (model.ACT_DROP, model.WHY_SPLIT_HORIZON)),
    ("core to core", "remote", dict(da=HOST_C, remote=1), (model.ACT_DROP, model.WHY_CORE_TO_CORE)),
    ("group invalid", "group0", dict(da=HOST_C), (model.ACT_DROP, model.WHY_GROUP_INVALID)),
    ("group", "group3", dict(da=HOST_C, entropy=7), (model.ACT_FORWARD, model.WHY_NONE)),
    ("next hop", "remote", dict(da=HOST_C), (model.ACT_FORWARD, model.WHY_NONE)),
    ("port", None, dict(da=HOST_A), (model.ACT_FORWARD, model.WHY_NONE)),
])
def test_result_table_rows(case, setup, frame, expected):
    engine = resolution_engine()
    if setup == "even":
        engine.bd_table[BD_EVEN & 0x3FF] = model.BdEntry(valid=1, learn=1, flood=BD_FLOOD, flags=BD_FLAGS)
    elif setup == "remote":
        engine.mac_install(HOST_C, BD, 1, 0, model.dest_nexthop(0x2ABC))
    elif setup == "group0":
        engine.mac_install(HOST_C, BD, 1, 0, model.dest_group(21))
    elif setup == "group3":
        engine.mac_install(HOST_C, BD, 1, 0, model.dest_group(20))
    fields = dict(da=HOST_A, sa=0x00DD00000009, port=0x33)
    fields.update(frame)
    result, _ = send(engine, **fields)
    assert (result.action, result.reason) == expected, case

    outputs = {
        "DA miss": (model.OUT_FLOOD, BD_FLOOD),
        "group DA": (model.OUT_FLOOD, BD_FLOOD),
        "group": (model.OUT_NEXTHOP, 101),
        "next hop": (model.OUT_NEXTHOP, 0x2ABC),
        "port": (model.OUT_PORT, 0x0A),
    }
    assert (result.out_kind, result.out_index) == outputs.get(case, (model.OUT_NONE, 0))


def test_result_fields_for_group_member():
    engine = resolution_engine()
    engine.mac_install(HOST_C, BD, 1, 4, model.dest_group(20), static=1)
    result, _ = send(engine, HOST_C, HOST_A, port=0x0A, entropy=0xFFFFFFFF)
    assert (result.group, result.count, result.member) == (20, 3, 0xFFFFFFFF % 3)
    assert (result.da_hit, result.da_local, result.da_static, result.da_es) == (1, 0, 1, 4)
    assert (result.sa_hit, result.sa_outcome, result.bd, result.bd_flags, result.tag) == (
        1, model.SA_HIT, BD, BD_FLAGS, 0x5A5A)


def test_invalid_bd_reports_no_flags_and_does_not_learn():
    engine = resolution_engine()
    engine.bd_table[7] = model.BdEntry(valid=0, learn=1, flood=1, flags=0x3FFF)
    result, events = send(engine, BROADCAST, HOST_C, bd=(ENGINE << 10) | 7)
    assert result.bd_flags == 0 and result.sa_outcome == model.SA_MISS and events == []


def test_foreign_bd_does_not_learn():
    engine = resolution_engine()
    result, events = send(engine, BROADCAST, HOST_C, bd=((ENGINE + 2) % 4 << 10) | 0x05)
    assert result.reason == model.WHY_FOREIGN_BD and events == []


def test_learning_disabled_bd_and_ctrl():
    engine = resolution_engine()
    engine.bd_table[5].learn = 0
    result, events = send(engine, HOST_A, HOST_C)
    assert (result.reason, result.sa_outcome, events) == (model.WHY_NONE, model.SA_MISS, [])
    engine.bd_table[5].learn = 1
    engine.write_register(model.REG_CTRL, ENGINE)
    result, events = send(engine, HOST_A, HOST_C)
    assert (result.sa_outcome, events) == (model.SA_MISS, [])


def test_all_active_source_never_filtered_at_ingress():
    engine = resolution_engine()
    engine.bd_table[BD_EVEN & 0x3FF] = model.BdEntry(valid=1, learn=1)
    result, _ = send(engine, BROADCAST, HOST_C, bd=BD_EVEN, es=ES_ALL)
    assert (result.df, result.reason) == (0, model.WHY_BUM)


def test_remote_frame_not_filtered_at_ingress():
    engine = resolution_engine()
    engine.bd_table[BD_EVEN & 0x3FF] = model.BdEntry(valid=1, learn=1)
    result, _ = send(engine, BROADCAST, HOST_C, bd=BD_EVEN, es=ES_SINGLE, remote=1)
    assert (result.df, result.reason) == (0, model.WHY_BUM)


def test_ingress_drop_still_learns():
    engine = resolution_engine()
    engine.bd_table[BD_EVEN & 0x3FF] = model.BdEntry(valid=1, learn=1)
    result, events = send(engine, BROADCAST, HOST_C, bd=BD_EVEN, es=ES_SINGLE)
    assert (result.reason, result.sa_outcome, len(events)) == (model.WHY_DF_INGRESS, model.SA_LEARNED, 1)


def test_egress_copy_never_learns():
    engine = resolution_engine()
    result, events = send(engine, BROADCAST, HOST_C, es=0, port=model.EGRESS_PORT)
    assert (result.reason, result.df, result.sa_outcome, events) == (model.WHY_EGRESS_PASS, 1, model.SA_MISS, [])


def test_da_lookup_sees_table_before_own_learn():
    engine = make_engine()
    result, events = send(engine, HOST_A, HOST_A, port=3)
    assert (result.reason, result.da_hit, result.sa_outcome) == (model.WHY_UNKNOWN, 0, model.SA_LEARNED)
    result, _ = send(engine, HOST_A, HOST_A, port=3)
    assert (result.reason, result.out_index) == (model.WHY_NONE, 3)


# ============================================================================
# Second plan review cases
# ============================================================================


def test_split_horizon_skips_source_es_zero():
    engine = resolution_engine()
    result, _ = send(engine, HOST_A, HOST_C, remote=1, es=0)
    assert (result.action, result.reason, result.out_kind, result.out_index) == (
        model.ACT_FORWARD, model.WHY_NONE, model.OUT_PORT, 0x0A)


def test_df_not_applied_to_all_active_source_and_checked_on_egress_es():
    engine = make_engine()
    bd = (ENGINE << 10) | 10
    engine.bd_table[10] = model.BdEntry(valid=1, learn=1, flood=3)
    engine.es_table[5] = es_entry(all_active=1, peers=1, ordinal=1)
    result, _ = send(engine, HOST_A, HOST_B, bd=bd, es=5)
    assert (result.df, result.reason, result.action) == (0, model.WHY_UNKNOWN, model.ACT_FLOOD)
    result, _ = send(engine, BROADCAST, HOST_C, bd=bd, es=0, remote=1)
    assert result.reason == model.WHY_BUM
    result, _ = send(engine, BROADCAST, HOST_C, bd=bd, es=5, port=model.EGRESS_PORT)
    assert (result.df, result.reason) == (0, model.WHY_DF_EGRESS)


def test_learn_eviction_is_reported():
    engine = make_engine()
    _, macs = macs_in_one_set(model.BANK_WAYS + 1)
    for mac in macs[:-1]:
        send(engine, BROADCAST, mac)
    _, events = send(engine, BROADCAST, macs[-1])
    assert [(event.event, event.mac) for event in events] == [(model.EV_LEARN, macs[-1]), (model.EV_EVICT, macs[0])]
    assert engine.read_register(model.REG_CNT_EVICT) == 1


def test_window_wrap_does_not_freeze_after_one_move():
    engine = make_engine()
    engine.write_register(model.REG_CTRL, ENGINE | 0xC)
    engine.write_register(model.REG_WINDOW, 37)
    send(engine, BROADCAST, HOST_A, port=1)
    for move in range(4):
        send(engine, BROADCAST, HOST_A, port=2 + move % 2)
    assert entry_of(engine, HOST_A).moves == 4 and entry_of(engine, HOST_A).stamp == 0

    # Keep the host alive, then come back to window 0 after eight windows
    for _ in range(8 * 37):
        engine.tick(grants=(False,) * model.BANKS)
        send(engine, BROADCAST, HOST_A, port=3)
    assert engine.window == 0 and entry_of(engine, HOST_A).stamp == 0
    assert entry_of(engine, HOST_A).moves == 0
    result, events = send(engine, BROADCAST, HOST_A, port=2)
    assert result.sa_outcome == model.SA_MOVED and events[0].moves == 1


# ============================================================================
# Plan review findings
# ============================================================================


def test_back_to_back_learns_into_one_free_way():
    engine = make_engine()
    _, macs = macs_in_one_set(model.BANK_WAYS + 1)
    for mac in macs[:model.BANK_WAYS - 1]:
        send(engine, BROADCAST, mac)
    _, first = send(engine, BROADCAST, macs[-2])
    _, second = send(engine, BROADCAST, macs[-1])
    assert first[0].way == model.BANK_WAYS - 1 and len(first) == 1
    assert second[0].way == 0 and second[1].mac == macs[0]
    assert entry_of(engine, macs[-2]) is not None and entry_of(engine, macs[-1]) is not None


def test_back_to_back_inserts_use_first_and_second_victim_after_walker():
    engine = make_engine()
    engine.write_register(model.REG_CTRL, ENGINE | 0xC)
    place, macs = macs_in_one_set(model.BANK_WAYS + 2)
    for mac in macs[:model.BANK_WAYS]:
        send(engine, BROADCAST, mac)
    walk_all(engine)
    _, first = send(engine, BROADCAST, macs[-2])
    _, second = send(engine, BROADCAST, macs[-1])
    assert (first[0].way, second[0].way) == (0, 1)
    assert {macs[-2], macs[-1]} <= {entry.mac for entry in engine.banks[place[0]].sets[place[1]]}


def test_all_active_host_on_two_pes_never_freezes():
    engine = make_engine()
    engine.mac_install(HOST_A, BD, 40, ES_ALL, model.dest_group(3))
    for round_index in range(12):
        result, events = send(engine, BROADCAST, HOST_A, port=round_index, es=ES_ALL)
        assert result.sa_outcome == model.SA_HIT and events == []
        assert engine.mac_install(HOST_A, BD, 40, ES_ALL, model.dest_group(3)).outcome == model.IN_REPLACED
    entry = entry_of(engine, HOST_A)
    assert (entry.local, entry.seq, entry.frozen, entry.moves) == (0, 40, 0, 0)


@pytest.mark.parametrize("count", range(8))
def test_group_member_counts(count):
    engine = make_engine()
    engine.group_table[12] = model.GroupEntry(count=count, hop0=10, hop1=11, hop2=12, hop3=13)
    engine.mac_install(HOST_C, BD, 1, 0, model.dest_group(12))
    result, _ = send(engine, HOST_C, HOST_A, entropy=1234567)
    if 1 <= count <= 4:
        assert (result.reason, result.member, result.out_index) == (model.WHY_NONE, 1234567 % count,
                                                                    10 + 1234567 % count)
    else:
        assert (result.reason, result.action, result.member) == (model.WHY_GROUP_INVALID, model.ACT_DROP, 0)
    assert result.count == count


# ============================================================================
# Registers and commands
# ============================================================================


def test_register_resets_and_masks():
    engine = model.Engine()
    assert engine.read_register(model.REG_ID) == 0x45564E31
    assert engine.read_register(model.REG_AGE_PERIOD) == 0x10000
    assert engine.read_register(model.REG_WINDOW) == 0x40
    engine.write_register(model.REG_CTRL, 0xFFFFFFFF)
    engine.write_register(model.REG_DIGEST, 0xFFFFFFFF)
    engine.write_register(model.REG_WINDOW, 0xFFFFFFFF)
    assert engine.read_register(model.REG_CTRL) == 0xF
    assert engine.read_register(model.REG_DIGEST) == 0x1FFFFFFF
    assert engine.read_register(model.REG_WINDOW) == 0xFFFF


def test_register_strobes_aliases_and_read_only():
    engine = model.Engine()
    engine.write_register(model.REG_STAGE0, 0x11223344)
    engine.write_register(model.REG_STAGE0, 0xAABBCCDD, strobe=0b0101)
    assert engine.read_register(model.REG_STAGE0) == 0x11BB33DD
    engine.write_register(0x0120, 0x55667788)
    assert engine.read_register(0x20) == 0x55667788
    engine.write_register(model.REG_ID, 0)
    engine.write_register(model.REG_CNT_DESC, 5)
    assert engine.read_register(model.REG_ID) == 0x45564E31
    assert engine.read_register(model.REG_CNT_DESC) == 0
    assert engine.read_register(0x18) == 0 and engine.read_register(0x7C) == 0


def stage(engine, *words):
    for i, word in enumerate(list(words) + [0] * (5 - len(words))):
        engine.write_register(model.REG_STAGE0 + 4 * i, word)


def test_command_decoding():
    engine = make_engine()
    stage(engine, 0x22334455, 0x00AA | BD << 16 | 1 << 28 | 1 << 29, 0xDEADBEEF, 0x07 | 0x4123 << 8)
    response = engine.write_register(model.REG_COMMAND, 1)
    entry = entry_of(engine, 0x00AA22334455)
    assert response.outcome == model.IN_INSERTED
    assert (entry.seq, entry.es, entry.dest, entry.static, entry.sticky) == (0xDEADBEEF, 7, 0x4123, 1, 1)

    es_word = model.EsEntry(valid=1, all_active=1, hrw=1, ordinal=3, peers=2, digest0=0x1ABCDEF,
                            digest3=0x1FFFFFFF).pack()
    stage(engine, *[(es_word >> (32 * i)) & model.MASK32 for i in range(4)], 0x1F7)
    engine.write_register(model.REG_COMMAND, 3)
    assert engine.es_table[0xF7].pack() == es_word

    stage(engine, 0x3FFFFFFF, 0, 0, 0, 0x3FF)
    engine.write_register(model.REG_COMMAND, 4)
    assert engine.bd_table[0x3FF] == model.BdEntry(valid=1, learn=1, flood=0x3FFF, flags=0x3FFF)

    stage(engine, 0x0000C001, 0x05000000 | (0x1FFF << 10), 0, 0, 0x200)
    engine.write_register(model.REG_COMMAND, 5)
    group = engine.group_table[0x200]
    assert (group.count, group.hop0, group.hop1, group.hop3) == (5, 1, 3, 0x1FFF)

    stage(engine, 0x22334455, 0x00AA | BD << 16)
    assert engine.write_register(model.REG_COMMAND, 0xA).outcome == model.IN_DELETED
    for code in (0, 6, 7):
        assert engine.write_register(model.REG_COMMAND, code) is None


def test_counters():
    engine = resolution_engine()
    send(engine, HOST_A, HOST_B, port=0x0C, es=0)
    send(engine, HOST_A, HOST_C, port=0x0C, es=0, remote=1)
    desc = model.Descriptor(da=HOST_A, sa=0x0077, bd=BD, port=1)
    result, events = engine.descriptor(desc, notification_space=False)
    assert (result.sa_outcome, events) == (model.SA_MISS, [])
    assert engine.read_register(model.REG_CNT_DESC) == 5
    assert engine.read_register(model.REG_CNT_LEARN) == 2
    assert engine.read_register(model.REG_CNT_MOVE) == 1
    assert engine.read_register(model.REG_CNT_NO_SPACE) == 1


def test_conflict_counter_counts_same_bank():
    engine = make_engine()
    same = sum(1 for i in range(40) if model.hash_key(HOST_A + i, BD)[0] == model.hash_key(HOST_B, BD)[0])
    for i in range(40):
        send(engine, HOST_A + i, HOST_B)
    assert engine.read_register(model.REG_CNT_CONFLICT) == same


# ============================================================================
# Packing
# ============================================================================


def test_notification_bit_positions():
    entry = model.MacEntry(mac=0x0123456789AB, bd=0xABC, seq=0x89ABCDEF, es=0x5A, dest=0x7001, frozen=1,
                           moves=5, static=0, sticky=1)
    word = model.Notification.of(model.EV_FREEZE, entry, 9).pack()
    assert word >> 125 == 3
    assert (word >> 77) & ((1 << 48) - 1) == 0x0123456789AB
    assert (word >> 65) & 0xFFF == 0xABC
    assert (word >> 33) & model.MASK32 == 0x89ABCDEF
    assert (word >> 25) & 0xFF == 0x5A
    assert (word >> 10) & 0x7FFF == 0x7001
    assert (word >> 7) & 7 == 5 and (word >> 6) & 1 == 1 and (word >> 5) & 1 == 1 and (word >> 4) & 1 == 0
    assert word & 0xF == 9


def test_result_and_descriptor_bit_positions():
    word = model.Result(tag=0xBEEF, action=2, reason=7, out_kind=3, da_es=0x81, group=0x3FF, count=5,
                        member=2, sa_outcome=6, da_frozen=1, df=1, bd=0x9AB, bd_flags=0x2001).pack()
    assert word >> 80 == 0xBEEF and (word >> 78) & 3 == 2 and (word >> 74) & 0xF == 7
    assert (word >> 72) & 3 == 3 and (word >> 50) & 0xFF == 0x81 and (word >> 40) & 0x3FF == 0x3FF
    assert (word >> 37) & 7 == 5 and (word >> 35) & 3 == 2 and (word >> 32) & 7 == 6
    assert (word >> 27) & 1 == 1 and (word >> 26) & 1 == 1 and (word >> 14) & 0xFFF == 0x9AB
    assert word & 0x3FFF == 0x2001

    desc = model.Descriptor.unpack((0x1234 << 160) | (0xFFFFFFFFFFFF << 112) | (0x7FF << 41) | (1 << 32))
    assert (desc.tag, desc.da, desc.sa, desc.port, desc.remote) == (0x1234, 0xFFFFFFFFFFFF, 0, 0x7FF, 1)
    assert (1 << 152) == (model.MAC_GROUP << 112)


def test_entry_bit_positions():
    entry = model.MacEntry(mac=1, bd=1, seq=1, es=1, dest=1, valid=1, age=3, stamp=7)
    word = entry.pack()
    assert word == (1 << 80) | (1 << 68) | (1 << 36) | (1 << 28) | (1 << 13) | (1 << 12) | (3 << 3) | 7


# ============================================================================
# Vector file
# ============================================================================


def test_vector_file_is_fresh():
    text = VECTORS.read_text()
    header = re.match(r"# generated by model/make_vectors.py --seed (\d+); do not edit\n", text)
    assert header, "vector file header missing"
    assert text == make_vectors.generate(int(header.group(1)))


def test_vector_file_format():
    patterns = {
        "R": r"R [0-9a-f]{2} [0-9a-f]{8}",
        "C": r"C [1-5]( [0-9a-f]{8}){5}",
        "D": r"D [0-9a-f]{44} [0-9a-f]{24}",
        "N": r"N [0-9a-f]{32}",
        "W": r"W \d+",
        "#": r"# .*",
    }
    counts = dict.fromkeys(patterns, 0)
    previous = None
    for line in VECTORS.read_text().splitlines():
        kind = line[:1]
        assert kind in patterns and re.fullmatch(patterns[kind], line), line
        if kind == "N":
            assert previous in ("D", "N"), "notification without a descriptor"
        counts[kind] += 1
        previous = kind
    assert 280 <= counts["D"] <= 320
    assert len(VECTORS.read_text().splitlines()) < 2000

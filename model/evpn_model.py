# ----------------------------------------------------------------------------
# evpn_model.py  Reference model of the EVPN MAC lookup engine
# ----------------------------------------------------------------------------

import re
from dataclasses import dataclass, field, replace
from pathlib import Path

# ============================================================================
# Sizes and codes
# ============================================================================

# The way count follows the RTL package, so that the model and the design
# are never built for different banks.
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "evpn_pkg.sv"
BANK_WAYS = int(re.search(r"localparam int BANK_WAYS\s*=\s*(\d+);", PACKAGE.read_text()).group(1))
BANKS        = 4
SETS         = 256
MOVE_LIMIT   = 5
MOVES_MAX    = 7
AGE_FRESH    = 3
WINDOW_MIN   = 37
PEERS_MAX    = 4
GROUP_MAX    = 4
EGRESS_PORT  = 0x7FF
MASK32       = 0xFFFFFFFF
DIGEST_MASK  = (1 << 29) - 1
HRW_MULT     = 1103515245
HRW_ADD      = 12345
CRC_POLY     = 0x1021
CRC_INIT     = 0xFFFF
MAC_GROUP    = 1 << 40

SA_MISS, SA_HIT, SA_LEARNED, SA_MOVED, SA_FROZE, SA_PINNED, SA_FULL = range(7)

IN_INSERTED = 1
IN_REPLACED = 2
IN_OLDER    = 3
IN_FULL     = 4
IN_DELETED  = 5
IN_ABSENT   = 6

EV_LEARN   = 1
EV_MOVE    = 2
EV_FREEZE  = 3
EV_AGE_OUT = 4
EV_EVICT   = 5

ACT_FORWARD = 0
ACT_FLOOD   = 1
ACT_DROP    = 2

OUT_PORT    = 0
OUT_NEXTHOP = 1
OUT_FLOOD   = 2
OUT_NONE    = 3

WHY_NONE          = 0
WHY_BD_INVALID    = 1
WHY_FOREIGN_BD    = 2
WHY_DF_INGRESS    = 3
WHY_DF_EGRESS     = 4
WHY_SPLIT_HORIZON = 5
WHY_GROUP_INVALID = 6
WHY_CORE_TO_CORE  = 7
WHY_BUM           = 8
WHY_UNKNOWN       = 9
WHY_EGRESS_PASS   = 10

# Register offsets
REG_ID           = 0x00
REG_CTRL         = 0x04
REG_STATUS       = 0x08
REG_AGE_PERIOD   = 0x0C
REG_WINDOW       = 0x10
REG_DIGEST       = 0x14
REG_STAGE0       = 0x20
REG_COMMAND      = 0x34
REG_CNT_DESC     = 0x40
REG_CNT_LEARN    = 0x44
REG_CNT_MOVE     = 0x48
REG_CNT_AGE_OUT  = 0x4C
REG_CNT_EVICT    = 0x50
REG_CNT_INSTALL  = 0x54
REG_CNT_REFUSED  = 0x58
REG_CNT_NO_SPACE = 0x5C
REG_CNT_CONFLICT = 0x60

BLOCK_ID = 0x45564E31

# Writable bits of each RW register
REGISTER_MASKS = {
    REG_CTRL:        0x0000000F,
    REG_AGE_PERIOD:  0xFFFFFFFF,
    REG_WINDOW:      0x0000FFFF,
    REG_DIGEST:      DIGEST_MASK,
    REG_STAGE0:      0xFFFFFFFF,
    REG_STAGE0 + 4:  0xFFFFFFFF,
    REG_STAGE0 + 8:  0xFFFFFFFF,
    REG_STAGE0 + 12: 0xFFFFFFFF,
    REG_STAGE0 + 16: 0xFFFFFFFF,
}

REGISTER_RESETS = {
    REG_CTRL:       0x00000000,
    REG_AGE_PERIOD: 0x00010000,
    REG_WINDOW:     0x00000040,
    REG_DIGEST:     0x00000000,
}

COUNTER_OFFSETS = {
    "desc":     REG_CNT_DESC,
    "learn":    REG_CNT_LEARN,
    "move":     REG_CNT_MOVE,
    "age_out":  REG_CNT_AGE_OUT,
    "evict":    REG_CNT_EVICT,
    "install":  REG_CNT_INSTALL,
    "refused":  REG_CNT_REFUSED,
    "no_space": REG_CNT_NO_SPACE,
    "conflict": REG_CNT_CONFLICT,
}

CMD_MAC_INSTALL = 1
CMD_MAC_DELETE  = 2
CMD_ES_WRITE    = 3
CMD_BD_WRITE    = 4
CMD_GROUP_WRITE = 5

# ============================================================================
# Packed records
# ============================================================================


class Packed:
    """Record whose LAYOUT lists (field, low bit, width)."""

    LAYOUT = ()

    def pack(self):
        word = 0
        for name, low, width in self.LAYOUT:
            value = int(getattr(self, name))
            if value < 0 or value >> width:
                raise ValueError(f"{type(self).__name__}.{name} = {value:#x} does not fit {width} bits")
            word |= value << low
        return word

    @classmethod
    def unpack(cls, word):
        values = {name: (word >> low) & ((1 << width) - 1) for name, low, width in cls.LAYOUT}
        return cls(**values)


@dataclass
class MacEntry(Packed):
    mac:    int = 0
    bd:     int = 0
    seq:    int = 0
    es:     int = 0
    dest:   int = 0
    valid:  int = 0
    local:  int = 0
    static: int = 0
    sticky: int = 0
    frozen: int = 0
    moves:  int = 0
    age:    int = 0
    stamp:  int = 0

    LAYOUT = (
        ("mac",    80, 48),
        ("bd",     68, 12),
        ("seq",    36, 32),
        ("es",     28,  8),
        ("dest",   13, 15),
        ("valid",  12,  1),
        ("local",  11,  1),
        ("static", 10,  1),
        ("sticky",  9,  1),
        ("frozen",  8,  1),
        ("moves",   5,  3),
        ("age",     3,  2),
        ("stamp",   0,  3),
    )


@dataclass
class Descriptor(Packed):
    tag:     int = 0
    da:      int = 0
    sa:      int = 0
    bd:      int = 0
    port:    int = 0
    es:      int = 0
    remote:  int = 0
    entropy: int = 0

    LAYOUT = (
        ("tag",     160, 16),
        ("da",      112, 48),
        ("sa",       64, 48),
        ("bd",       52, 12),
        ("port",     41, 11),
        ("es",       33,  8),
        ("remote",   32,  1),
        ("entropy",   0, 32),
    )


@dataclass
class Result(Packed):
    tag:        int = 0
    action:     int = 0
    reason:     int = 0
    out_kind:   int = OUT_NONE
    out_index:  int = 0
    da_es:      int = 0
    group:      int = 0
    count:      int = 0
    member:     int = 0
    sa_outcome: int = 0
    sa_hit:     int = 0
    da_hit:     int = 0
    da_local:   int = 0
    da_static:  int = 0
    da_frozen:  int = 0
    df:         int = 0
    bd:         int = 0
    bd_flags:   int = 0

    LAYOUT = (
        ("tag",        80, 16),
        ("action",     78,  2),
        ("reason",     74,  4),
        ("out_kind",   72,  2),
        ("out_index",  58, 14),
        ("da_es",      50,  8),
        ("group",      40, 10),
        ("count",      37,  3),
        ("member",     35,  2),
        ("sa_outcome", 32,  3),
        ("sa_hit",     31,  1),
        ("da_hit",     30,  1),
        ("da_local",   29,  1),
        ("da_static",  28,  1),
        ("da_frozen",  27,  1),
        ("df",         26,  1),
        ("bd",         14, 12),
        ("bd_flags",    0, 14),
    )


@dataclass
class Notification(Packed):
    event:  int = 0
    mac:    int = 0
    bd:     int = 0
    seq:    int = 0
    es:     int = 0
    dest:   int = 0
    moves:  int = 0
    frozen: int = 0
    sticky: int = 0
    static: int = 0
    way:    int = 0

    LAYOUT = (
        ("event",  125,  3),
        ("mac",     77, 48),
        ("bd",      65, 12),
        ("seq",     33, 32),
        ("es",      25,  8),
        ("dest",    10, 15),
        ("moves",    7,  3),
        ("frozen",   6,  1),
        ("sticky",   5,  1),
        ("static",   4,  1),
        ("way",      0,  4),
    )

    @classmethod
    def of(cls, event, entry, way):
        return cls(event=event, mac=entry.mac, bd=entry.bd, seq=entry.seq, es=entry.es,
                   dest=entry.dest, moves=entry.moves, frozen=entry.frozen,
                   sticky=entry.sticky, static=entry.static, way=way)


@dataclass
class EsEntry(Packed):
    valid:      int = 0
    all_active: int = 0
    hrw:        int = 0
    ordinal:    int = 0
    peers:      int = 0
    digest0:    int = 0
    digest1:    int = 0
    digest2:    int = 0
    digest3:    int = 0

    LAYOUT = (
        ("valid",      124,  1),
        ("all_active", 123,  1),
        ("hrw",        122,  1),
        ("ordinal",    119,  3),
        ("peers",      116,  3),
        ("digest0",      0, 29),
        ("digest1",     29, 29),
        ("digest2",     58, 29),
        ("digest3",     87, 29),
    )

    @property
    def digests(self):
        return (self.digest0, self.digest1, self.digest2, self.digest3)


@dataclass
class BdEntry(Packed):
    valid: int = 0
    learn: int = 0
    flood: int = 0
    flags: int = 0

    LAYOUT = (
        ("valid", 29,  1),
        ("learn", 28,  1),
        ("flood", 14, 14),
        ("flags",  0, 14),
    )


@dataclass
class GroupEntry(Packed):
    count: int = 0
    hop0:  int = 0
    hop1:  int = 0
    hop2:  int = 0
    hop3:  int = 0

    LAYOUT = (
        ("count", 56,  3),
        ("hop0",   0, 14),
        ("hop1",  14, 14),
        ("hop2",  28, 14),
        ("hop3",  42, 14),
    )

    @property
    def hops(self):
        return (self.hop0, self.hop1, self.hop2, self.hop3)


# ============================================================================
# Hash, sequence compare, election
# ============================================================================


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = (crc << 1) ^ CRC_POLY if crc & 0x8000 else crc << 1
        table.append(crc & 0xFFFF)
    return table


CRC_TABLE = _crc_table()


def crc16(word):
    """CRC-16 of a 64-bit word, most significant byte first."""
    crc = CRC_INIT
    for shift in range(56, -8, -8):
        byte = (word >> shift) & 0xFF
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ byte]
    return crc


def hash_key(mac, bd):
    """Bank and set of {4'b0, BD, MAC}."""
    crc = crc16(((bd & 0xFFF) << 48) | (mac & ((1 << 48) - 1)))
    return crc & 0x3, (crc >> 2) & 0xFF


def seq_newer(a, b):
    return 1 <= ((a - b) & MASK32) <= 0x7FFFFFFF


def hrw_weight(digest, key):
    return (HRW_MULT * (digest ^ key) + HRW_ADD) % (1 << 31)


def elect(es_entry, es, bd, local_digest):
    """Designated-forwarder result for ES index es in BD bd."""
    if es == 0 or not es_entry.valid:
        return 1
    peers = min(es_entry.peers, PEERS_MAX)

    if not es_entry.hrw:
        return int(bd % (peers + 1) == es_entry.ordinal)

    key = ((bd & 0xFFF) << 8) | es
    local_weight = hrw_weight(local_digest, key)
    for digest in es_entry.digests[:peers]:
        weight = hrw_weight(digest, key)
        if weight > local_weight or (weight == local_weight and digest > local_digest):
            return 0
    return 1


# ============================================================================
# Destination field
# ============================================================================


def dest_port(port):
    return port & 0x7FF


def dest_nexthop(hop):
    return 0x4000 | (hop & 0x3FFF)


def dest_group(group):
    return 0x2000 | (group & 0x3FF)


def dest_kind(dest):
    if dest & 0x4000:
        return "nexthop"
    if dest & 0x2000:
        return "group"
    return "port"


# ============================================================================
# MAC bank
# ============================================================================


@dataclass
class BankResponse:
    outcome: int
    hit:     int
    entry:   MacEntry = None
    events:  list = field(default_factory=list)


class MacBank:
    def __init__(self, ways=BANK_WAYS):
        if not 6 <= ways <= 10:
            raise ValueError("BANK_WAYS must lie between 6 and 10")
        self.ways = ways
        self.sets = [[MacEntry() for _ in range(ways)] for _ in range(SETS)]
        self.walker_set = 0

    def find(self, set_index, mac, bd):
        for way, entry in enumerate(self.sets[set_index]):
            if entry.valid and entry.mac == mac and entry.bd == bd:
                return way
        return None

    def victim(self, set_index):
        row = self.sets[set_index]
        for way, entry in enumerate(row):
            if not entry.valid:
                return way
        candidates = [(entry.age, way) for way, entry in enumerate(row) if entry.local and not entry.static]
        return min(candidates)[1] if candidates else None

    def lookup(self, set_index, mac, bd):
        way = self.find(set_index, mac, bd)
        if way is None:
            return BankResponse(SA_MISS, 0)
        return BankResponse(SA_HIT, 1, replace(self.sets[set_index][way]))

    # Learn
    def learn(self, set_index, mac, bd, port, es, window):
        row = self.sets[set_index]
        dest = dest_port(port)
        way = self.find(set_index, mac, bd)

        if way is not None:
            entry = row[way]
            same_es = entry.es == es and es != 0
            same_port = entry.es == 0 and es == 0 and entry.dest == dest
            if same_es or same_port:
                entry.age = AGE_FRESH
                return BankResponse(SA_HIT, 1, replace(entry))
            if entry.frozen or entry.static or entry.sticky:
                return BankResponse(SA_PINNED, 1, replace(entry))
            return self._move(entry, way, es, dest, window)

        victim = self.victim(set_index)
        if victim is None:
            return BankResponse(SA_FULL, 0)
        old = row[victim]
        new = MacEntry(mac=mac, bd=bd, seq=0, es=es, dest=dest, valid=1, local=1,
                       age=AGE_FRESH, moves=0, stamp=window)
        row[victim] = new
        events = [Notification.of(EV_LEARN, new, victim)]
        if old.valid:
            events.append(Notification.of(EV_EVICT, old, victim))
        return BankResponse(SA_LEARNED, 0, replace(new), events)

    def _move(self, entry, way, es, dest, window):
        entry.local = 1
        entry.es = es
        entry.dest = dest
        entry.seq = (entry.seq + 1) & MASK32
        entry.age = AGE_FRESH
        if entry.stamp == window:
            entry.moves = min(entry.moves + 1, MOVES_MAX)
        else:
            entry.moves = 1
            entry.stamp = window

        if entry.moves >= MOVE_LIMIT:
            entry.frozen = 1
            return BankResponse(SA_FROZE, 1, replace(entry), [Notification.of(EV_FREEZE, entry, way)])
        return BankResponse(SA_MOVED, 1, replace(entry), [Notification.of(EV_MOVE, entry, way)])

    # Install and delete
    def install(self, set_index, mac, bd, seq, es, dest, static, sticky, window):
        row = self.sets[set_index]
        new = MacEntry(mac=mac, bd=bd, seq=seq, es=es, dest=dest, valid=1, local=0,
                       static=static, sticky=sticky, age=AGE_FRESH, moves=0, stamp=window)
        way = self.find(set_index, mac, bd)

        if way is not None:
            entry = row[way]
            if entry.local and not entry.static and not seq_newer(seq, entry.seq):
                return BankResponse(IN_OLDER, 1, replace(entry))
            row[way] = new
            return BankResponse(IN_REPLACED, 1, replace(new))

        victim = self.victim(set_index)
        if victim is None:
            return BankResponse(IN_FULL, 0)
        old = row[victim]
        row[victim] = new
        events = [Notification.of(EV_EVICT, old, victim)] if old.valid else []
        return BankResponse(IN_INSERTED, 0, replace(new), events)

    def delete(self, set_index, mac, bd):
        way = self.find(set_index, mac, bd)
        if way is None:
            return BankResponse(IN_ABSENT, 0)
        self.sets[set_index][way] = MacEntry()
        return BankResponse(IN_DELETED, 1)

    # Walker
    def visit(self, window, aging):
        """One walker visit of the next set, an aging visit when granted."""
        set_index = self.walker_set
        self.walker_set = (set_index + 1) % SETS
        row = self.sets[set_index]
        events = []

        for way, entry in enumerate(row):
            if not entry.valid:
                continue
            updated = replace(entry)
            if updated.stamp != window:
                updated.moves = 0
            if aging and entry.local and not entry.static:
                if entry.age == 0:
                    row[way] = MacEntry()
                    events.append(Notification.of(EV_AGE_OUT, entry, way))
                    continue
                updated.age -= 1
            if updated != entry:
                row[way] = updated
        return events


# ============================================================================
# Engine
# ============================================================================


class Engine:
    def __init__(self, ways=BANK_WAYS):
        self.banks = [MacBank(ways) for _ in range(BANKS)]
        self.es_table = [EsEntry() for _ in range(256)]
        self.bd_table = [BdEntry() for _ in range(1024)]
        self.group_table = [GroupEntry() for _ in range(1024)]
        self.registers = dict(REGISTER_RESETS)
        self.registers.update({REG_STAGE0 + 4 * i: 0 for i in range(5)})
        self.counters = {name: 0 for name in COUNTER_OFFSETS}
        self.window = 0
        self.ticks_in_window = 0

    # Control fields
    @property
    def engine_number(self):
        return self.registers[REG_CTRL] & 0x3

    @property
    def learn_enable(self):
        return (self.registers[REG_CTRL] >> 2) & 1

    @property
    def aging_enable(self):
        return (self.registers[REG_CTRL] >> 3) & 1

    @property
    def window_ticks(self):
        return max(self.registers[REG_WINDOW] & 0xFFFF, WINDOW_MIN)

    @property
    def digest(self):
        return self.registers[REG_DIGEST] & DIGEST_MASK

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & MASK32

    # Registers
    def write_register(self, address, value, strobe=0xF):
        offset = address & 0xFC
        if offset in REGISTER_MASKS:
            byte_mask = sum(0xFF << (8 * i) for i in range(4) if strobe >> i & 1)
            merged = (self.registers[offset] & ~byte_mask) | (value & byte_mask)
            self.registers[offset] = merged & REGISTER_MASKS[offset]
        elif offset == REG_COMMAND:
            return self.command(value & 0x7)
        return None

    def read_register(self, address):
        offset = address & 0xFC
        if offset == REG_ID:
            return BLOCK_ID
        if offset == REG_STATUS:
            return 0x1
        if offset in REGISTER_MASKS:
            return self.registers[offset]
        for name, counter_offset in COUNTER_OFFSETS.items():
            if offset == counter_offset:
                return self.counters[name]
        return 0

    # Install commands
    def command(self, code):
        """Carry out one command with the staging words; returns a BankResponse for MAC commands."""
        stage = [self.registers[REG_STAGE0 + 4 * i] for i in range(5)]
        if code == CMD_MAC_INSTALL:
            mac = ((stage[1] & 0xFFFF) << 32) | stage[0]
            bd = (stage[1] >> 16) & 0xFFF
            return self.mac_install(mac, bd, seq=stage[2], es=stage[3] & 0xFF,
                                    dest=(stage[3] >> 8) & 0x7FFF,
                                    static=(stage[1] >> 28) & 1, sticky=(stage[1] >> 29) & 1)
        if code == CMD_MAC_DELETE:
            mac = ((stage[1] & 0xFFFF) << 32) | stage[0]
            return self.mac_delete(mac, (stage[1] >> 16) & 0xFFF)
        if code == CMD_ES_WRITE:
            entry = stage[0] | stage[1] << 32 | stage[2] << 64 | stage[3] << 96
            self.es_table[stage[4] & 0xFF] = EsEntry.unpack(entry)
        elif code == CMD_BD_WRITE:
            self.bd_table[stage[4] & 0x3FF] = BdEntry.unpack(stage[0] | stage[1] << 32)
        elif code == CMD_GROUP_WRITE:
            self.group_table[stage[4] & 0x3FF] = GroupEntry.unpack(stage[0] | stage[1] << 32)
        return None

    def mac_install(self, mac, bd, seq, es, dest, static=0, sticky=0):
        bank, set_index = hash_key(mac, bd)
        response = self.banks[bank].install(set_index, mac, bd, seq, es, dest, static, sticky, self.window)
        if response.outcome in (IN_INSERTED, IN_REPLACED):
            self.count("install")
        else:
            self.count("refused")
        self.count("evict", len(response.events))
        return response

    def mac_delete(self, mac, bd):
        bank, set_index = hash_key(mac, bd)
        return self.banks[bank].delete(set_index, mac, bd)

    # Aging
    def tick(self, grants=(True,) * BANKS):
        """One age tick; grants[b] tells whether bank b's walker got its reservation.

        The tick, the window count and the walker run whenever AGE_PERIOD is
        not zero. CTRL bit 3 turns every visit into a window visit.
        """
        if self.registers[REG_AGE_PERIOD] == 0:
            return []
        self.ticks_in_window += 1
        if self.ticks_in_window >= self.window_ticks:
            self.ticks_in_window = 0
            self.window = (self.window + 1) % 8

        events = []
        for bank, granted in zip(self.banks, grants):
            events += bank.visit(self.window, granted and self.aging_enable)
        self.count("age_out", len(events))
        return events

    # Descriptor
    def descriptor(self, desc, notification_space=True):
        """Result and notifications of one descriptor."""
        self.count("desc")
        bd_entry = self.bd_table[desc.bd & 0x3FF]
        foreign = (desc.bd >> 10) != self.engine_number
        egress = desc.port == EGRESS_PORT

        da_bank, da_set = hash_key(desc.da, desc.bd)
        sa_bank, sa_set = hash_key(desc.sa, desc.bd)
        if da_bank == sa_bank:
            self.count("conflict")

        learn = (not desc.remote and not egress and bd_entry.valid and bd_entry.learn
                 and not foreign and self.learn_enable)
        if learn and not notification_space:
            self.count("no_space")
            learn = False

        da = self.banks[da_bank].lookup(da_set, desc.da, desc.bd)
        if learn:
            sa = self.banks[sa_bank].learn(sa_set, desc.sa, desc.bd, desc.port, desc.es, self.window)
        else:
            sa = self.banks[sa_bank].lookup(sa_set, desc.sa, desc.bd)

        for event in sa.events:
            if event.event == EV_LEARN:
                self.count("learn")
            elif event.event in (EV_MOVE, EV_FREEZE):
                self.count("move")
            elif event.event == EV_EVICT:
                self.count("evict")

        df = elect(self.es_table[desc.es], desc.es, desc.bd, self.digest)
        result = self.resolve(desc, bd_entry, foreign, egress, da, sa, df)
        return result, sa.events

    # Resolution
    def resolve(self, desc, bd_entry, foreign, egress, da, sa, df):
        result = Result(tag=desc.tag, sa_outcome=sa.outcome, sa_hit=sa.hit, df=df, bd=desc.bd,
                        bd_flags=bd_entry.flags if bd_entry.valid else 0)

        da_entry = da.entry
        hop = None
        if da.hit:
            result.da_hit = 1
            result.da_es = da_entry.es
            result.da_local = da_entry.local
            result.da_static = da_entry.static
            result.da_frozen = da_entry.frozen
            if dest_kind(da_entry.dest) == "group":
                result.group = da_entry.dest & 0x3FF
                group = self.group_table[result.group]
                result.count = group.count
                if 1 <= group.count <= GROUP_MAX:
                    result.member = desc.entropy % group.count
                    hop = group.hops[result.member]

        es_entry = self.es_table[desc.es]
        single_active = desc.es != 0 and es_entry.valid and not es_entry.all_active

        if not bd_entry.valid:
            decision = (ACT_DROP, WHY_BD_INVALID, OUT_NONE, 0)
        elif foreign:
            decision = (ACT_DROP, WHY_FOREIGN_BD, OUT_NONE, 0)
        elif not desc.remote and not egress and single_active and not df:
            decision = (ACT_DROP, WHY_DF_INGRESS, OUT_NONE, 0)
        elif egress and df:
            decision = (ACT_FORWARD, WHY_EGRESS_PASS, OUT_NONE, 0)
        elif egress:
            decision = (ACT_DROP, WHY_DF_EGRESS, OUT_NONE, 0)
        elif desc.da & MAC_GROUP:
            decision = (ACT_FLOOD, WHY_BUM, OUT_FLOOD, bd_entry.flood)
        elif not da.hit:
            decision = (ACT_FLOOD, WHY_UNKNOWN, OUT_FLOOD, bd_entry.flood)
        elif desc.remote and desc.es != 0 and desc.es == da_entry.es:
            decision = (ACT_DROP, WHY_SPLIT_HORIZON, OUT_NONE, 0)
        elif desc.remote and not da_entry.local:
            decision = (ACT_DROP, WHY_CORE_TO_CORE, OUT_NONE, 0)
        elif dest_kind(da_entry.dest) == "group" and hop is None:
            decision = (ACT_DROP, WHY_GROUP_INVALID, OUT_NONE, 0)
        elif dest_kind(da_entry.dest) == "group":
            decision = (ACT_FORWARD, WHY_NONE, OUT_NEXTHOP, hop)
        elif dest_kind(da_entry.dest) == "nexthop":
            decision = (ACT_FORWARD, WHY_NONE, OUT_NEXTHOP, da_entry.dest & 0x3FFF)
        else:
            decision = (ACT_FORWARD, WHY_NONE, OUT_PORT, da_entry.dest & 0x7FF)

        result.action, result.reason, result.out_kind, result.out_index = decision
        return result

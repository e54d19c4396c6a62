#!/usr/bin/env python3
"""Gorget-L2S slice reference model of what the ports show."""

import argparse
import random
import sys

STATE_I, STATE_S, STATE_E, STATE_O, STATE_M = range(5)
STATE_NAMES = "ISEOM"

READ_SHARED, READ_UNIQUE, UPGRADE, WRITE_BACK, CLEAN_EVICT = range(5)
OPCODE_NAMES = ["ReadShared", "ReadUnique", "Upgrade", "WriteBack", "CleanEvict"]

RSP_DATA, RSP_ACK, RSP_ERROR = range(3)

SECTOR_BYTES = 32
WAYS = 4
SETS = 64
MERGE_ENTRIES_PER_BANK = 8
WRITEBACK_SLOTS_PER_BANK = 28
FULL_MASK = (1 << SECTOR_BYTES) - 1
REVISIONS = ("base", "eco")


def split_address(address):
    """Return (line, sector, bank, set) of a 48-bit byte address."""
    line = address >> 7
    sector = (address >> 5) & 3
    return line, sector, line & 3, (line >> 2) & 63


def merge_bytes(old, new, mask):
    result = bytearray(old)
    for k in range(SECTOR_BYTES):
        if mask >> k & 1:
            result[k] = new[k]
    return bytes(result)


def probe_result(state, inval):
    """State of a sector after a probe that found it in state."""
    if inval or state == STATE_I:
        return STATE_I
    return STATE_O if state in (STATE_M, STATE_O) else STATE_S


# States a probe may find in a sector that the home agent lists in a state
FOUND_ALLOWED = {
    STATE_I: {STATE_I},
    STATE_S: {STATE_S, STATE_I},
    STATE_E: {STATE_E, STATE_M, STATE_I},
    STATE_O: {STATE_O, STATE_I},
    STATE_M: {STATE_M, STATE_I},
}


class ProtocolError(Exception):
    """A message that the home agent's rules do not allow."""


class Park(RuntimeError):
    """The request would park in the bank; the reason names the rule."""

    def __init__(self, reason):
        super().__init__(reason)
        self.reason = reason


class HomeDirectory:
    """The home agent's view of one slice, ordered by the time it receives messages."""

    def __init__(self):
        self.listed = {}
        self.evictions_due = {}
        self.probes = {}

    def state(self, line, sector):
        return self.listed.get((line, sector), STATE_I)

    def grant(self, line, sector, state):
        self.listed[(line, sector)] = state

    def probe_sent(self, line, sectors, inval):
        self.probes[line] = dict(sectors=sectors, inval=inval, evicted={})

    def request(self, opcode, line, sector):
        """Take a ReadShared, ReadUnique or Upgrade."""
        key = (line, sector)
        if key in self.evictions_due:
            raise ProtocolError("request ahead of the eviction that a probe answer promised")
        probe = self.probes.get(line)
        taken = probe is not None and probe["inval"] and probe["sectors"] >> sector & 1
        if opcode != UPGRADE and self.state(line, sector) != STATE_I and not taken:
            raise ProtocolError(f"{OPCODE_NAMES[opcode]} for a sector listed as {STATE_NAMES[self.state(line, sector)]}")

    def eviction(self, opcode, line, sector):
        """Take a WriteBack or CleanEvict; return 'taken' or 'dropped'."""
        key = (line, sector)
        allowed = (STATE_E, STATE_M, STATE_O) if opcode == WRITE_BACK else (STATE_S, STATE_E)
        if key in self.evictions_due:
            if self.evictions_due.pop(key) not in allowed:
                raise ProtocolError(f"{OPCODE_NAMES[opcode]} does not match the state that the probe took")
            return "dropped" if opcode == CLEAN_EVICT else "taken"
        listed = self.state(line, sector)
        if listed not in allowed:
            raise ProtocolError(f"{OPCODE_NAMES[opcode]} for a sector listed as {STATE_NAMES[listed]}")
        probe = self.probes.get(line)
        if probe is not None:
            probe["evicted"][sector] = listed
        self.listed.pop(key, None)
        return "taken"

    def answer(self, line, found, data_mask):
        """Take a probe answer with the states it found."""
        probe = self.probes.pop(line)
        for sector in range(4):
            if not probe["sectors"] >> sector & 1:
                if found[sector] != STATE_I:
                    raise ProtocolError("a state for a sector outside the probe's mask")
                continue
            evicted = sector in probe["evicted"]
            listed = probe["evicted"][sector] if evicted else self.state(line, sector)
            if found[sector] not in FOUND_ALLOWED[listed]:
                raise ProtocolError(f"found {STATE_NAMES[found[sector]]} in a sector listed as {STATE_NAMES[listed]}")
            if bool(data_mask >> sector & 1) != (found[sector] in (STATE_M, STATE_O)):
                raise ProtocolError("data flag does not match the state found")

            # An eviction taken after the probe was sent is newer than the answer
            if evicted:
                continue
            if found[sector] == STATE_I and listed != STATE_I:
                self.evictions_due[(line, sector)] = listed
            after = probe_result(found[sector], probe["inval"])
            if after == STATE_I:
                self.listed.pop((line, sector), None)
            else:
                self.listed[(line, sector)] = after

    def waiting(self, line, sector):
        """True while the home agent must wait for an eviction before serving another cache."""
        return (line, sector) in self.evictions_due


class Line:
    def __init__(self, line):
        self.line = line
        self.states = [STATE_I] * 4
        self.data = [bytes(SECTOR_BYTES)] * 4


class Transaction:
    """A miss or upgrade waiting for its fill."""

    def __init__(self, opcode, line, sector, entry, port, request_id, data, mask):
        self.waits_for_eviction = False
        self.opcode = opcode
        self.line = line
        self.sector = sector
        self.entry = entry
        self.port = port
        self.request_id = request_id
        self.data = data
        self.mask = mask


class Bank:
    """Sets, tree-PLRU and merge entries of one bank."""

    def __init__(self, index):
        self.index = index
        self.ways = [[None] * WAYS for _ in range(SETS)]
        self.plru = [0] * SETS
        self.free_entries = list(range(MERGE_ENTRIES_PER_BANK))

    def find(self, set_index, line):
        for way, held in enumerate(self.ways[set_index]):
            if held is not None and held.line == line:
                return way
        return None

    def touch(self, set_index, way):
        bits = self.plru[set_index]
        bits = (bits | 1) if way < 2 else (bits & ~1)
        if way < 2:
            bits = (bits | 2) if way == 0 else (bits & ~2)
        else:
            bits = (bits | 4) if way == 2 else (bits & ~4)
        self.plru[set_index] = bits

    def victim(self, set_index, busy):
        """Tree-PLRU choice among the ways that no pending transaction uses."""
        free = [way for way in range(WAYS) if way not in busy]
        if not free:
            return None
        for way in free:
            if self.ways[set_index][way] is None:
                return way
        bits = self.plru[set_index]
        preferred = (2 if bits & 4 == 0 else 3) if bits & 1 else (0 if bits & 2 == 0 else 1)
        return preferred if preferred in free else free[0]


class Slice:
    """Port-level behaviour of l2s_slice with the home agent outside.

    The base revision parks a request on any pending transaction of its line.
    The eco revision parks it only on a transaction of its sector, on a fill of
    its line that waits for the eviction of its way, and on an eviction of its
    sector that has not been sent. The model keeps no replay buffer: a request
    that would park raises Park, and the caller sends it again after a fill,
    eviction_sent or request_sent, keeping the order of each line's requests.
    """

    def __init__(self, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.banks = [Bank(b) for b in range(4)]
        self.pending = {}
        self.evictions_open = {}
        self.memory_requests = []
        self.writeback_data = []
        self.counters = dict(REQS=0, HITS=0, MEMREQS=0, FILLS=0, PROBES=0)
        self.error_flag = 0
        self.count_enable = True

    def _count(self, name):
        if self.count_enable:
            self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF

    def _send(self, opcode, line, sector, buffer_index, data=None):
        self.memory_requests.append((opcode, line, sector, buffer_index))
        if data is not None:
            self.writeback_data.append((buffer_index, data))
        self._count("MEMREQS")

    def conflict(self, line, sector):
        """Return the reason why a request to the sector would park on a transaction, or None."""
        if self.revision == "base":
            if any(t.line == line for t in self.pending.values()):
                return "line pending"
            if any(key[0] == line for key in self.evictions_open):
                return "line pending"
            return None
        if any(t.line == line and t.sector == sector for t in self.pending.values()):
            return "sector pending"
        if any(t.line == line and t.waits_for_eviction for t in self.pending.values()):
            return "way vacating"
        if (line, sector) in self.evictions_open:
            return "eviction pending"
        return None

    def _evict(self, bank, set_index, way, entry):
        """Send the victim's evictions; return True when the way held a valid sector."""
        victim = bank.ways[set_index][way]
        if victim is None:
            return False
        slot = 32 * bank.index
        evicted = False
        for sector, state in enumerate(victim.states):
            if state in (STATE_M, STATE_O):
                self._send(WRITE_BACK, victim.line, sector, slot, victim.data[sector])
                slot += 1
            elif state in (STATE_S, STATE_E):
                self._send(CLEAN_EVICT, victim.line, sector, 0)
            else:
                continue
            self.evictions_open[(victim.line, sector)] = entry
            evicted = True
        bank.ways[set_index][way] = None
        return evicted

    def eviction_sent(self, line, sector):
        """The WriteBack or CleanEvict of a victim's sector has left on mem_req."""
        entry = self.evictions_open.pop((line, sector))
        if entry in self.evictions_open.values():
            return

        # End the wait of the fill that took the way at the last eviction request
        transaction = self.pending.get(entry)
        if transaction is not None:
            transaction.waits_for_eviction = False

    def request_sent(self, entry):
        """The miss of an entry has left on mem_req, so every eviction of its allocation has left before it."""
        transaction = self.pending.get(entry)
        if transaction is not None:
            transaction.waits_for_eviction = False
        for key in [key for key, owner in self.evictions_open.items() if owner == entry]:
            del self.evictions_open[key]

    def request(self, port, request_id, opcode, address, data=bytes(SECTOR_BYTES), mask=FULL_MASK):
        """Serve one client request; return its response or None while it waits."""
        self._count("REQS")
        if opcode not in (0, 1):
            self.error_flag = 1
            return (port, RSP_ERROR, request_id, bytes(SECTOR_BYTES))
        line, sector, bank_index, set_index = split_address(address)
        bank = self.banks[bank_index]
        reason = self.conflict(line, sector)
        if reason is not None:
            raise Park(reason)
        way = bank.find(set_index, line)
        write = opcode == 1
        if way is not None:
            held = bank.ways[set_index][way]
            state = held.states[sector]
            bank.touch(set_index, way)
            if not write and state != STATE_I:
                self._count("HITS")
                return (port, RSP_DATA, request_id, held.data[sector])
            if write and state in (STATE_E, STATE_M):
                held.data[sector] = merge_bytes(held.data[sector], data, mask)
                held.states[sector] = STATE_M
                self._count("HITS")
                return (port, RSP_ACK, request_id, bytes(SECTOR_BYTES))
            miss_opcode = UPGRADE if write and state in (STATE_S, STATE_O) else (READ_UNIQUE if write else READ_SHARED)
            if not bank.free_entries:
                raise Park("no merge entry")
            entry = bank.free_entries.pop(0)
            evicted = False
        else:
            busy = {t.way for t in self.pending.values() if t.bank == bank_index and t.set_index == set_index}
            way = bank.victim(set_index, busy)
            if way is None:
                raise Park("every way busy")
            if not bank.free_entries:
                raise Park("no merge entry")
            entry = bank.free_entries.pop(0)
            evicted = self._evict(bank, set_index, way, 8 * bank_index + entry)
            bank.ways[set_index][way] = Line(line)
            bank.touch(set_index, way)
            miss_opcode = READ_UNIQUE if write else READ_SHARED
        transaction = Transaction(miss_opcode, line, sector, 8 * bank_index + entry, port, request_id, data,
                                  mask if write else 0)
        transaction.waits_for_eviction = evicted
        transaction.bank = bank_index
        transaction.set_index = set_index
        transaction.way = way
        self.pending[transaction.entry] = transaction
        self._send(miss_opcode, line, sector, transaction.entry)
        return None

    def fill(self, entry, sector, state, has_data, data):
        """Install a fill; return the response of the waiting request, or None for a dropped fill."""
        self._count("FILLS")
        transaction = self.pending.get(entry)
        if transaction is None or transaction.sector != sector:
            return None
        self.request_sent(entry)
        del self.pending[entry]
        bank = self.banks[transaction.bank]
        bank.free_entries.append(entry - 8 * transaction.bank)
        held = bank.ways[transaction.set_index][transaction.way]
        base = data if has_data else held.data[sector]
        held.data[sector] = merge_bytes(base, transaction.data, transaction.mask)
        write = transaction.opcode != READ_SHARED
        held.states[sector] = STATE_M if write else state
        if write:
            return (transaction.port, RSP_ACK, transaction.request_id, bytes(SECTOR_BYTES))
        return (transaction.port, RSP_DATA, transaction.request_id, held.data[sector])

    def probe(self, inval, line, sectors):
        """Return (states the probe found, sectors with data, their data).

        A sector whose ReadShared or ReadUnique waits for its fill is still I,
        and an absent line is found I in every sector.
        """
        self._count("PROBES")
        bank_index = line & 3
        set_index = (line >> 2) & 63
        bank = self.banks[bank_index]
        way = bank.find(set_index, line)
        found = [STATE_I] * 4
        data_mask = 0
        sent = {}
        held = bank.ways[set_index][way] if way is not None else None
        for sector in range(4):
            if held is None or not sectors >> sector & 1:
                continue
            state = held.states[sector]
            found[sector] = state
            if state in (STATE_M, STATE_O):
                data_mask |= 1 << sector
                sent[sector] = held.data[sector]
            held.states[sector] = probe_result(state, inval)
        return found, data_mask, sent

    def core_reset(self):
        self.__init__(self.revision)

    def hits_identity(self):
        misses = sum(1 for opcode, _, _, _ in self.memory_requests if opcode <= UPGRADE)
        return self.counters["REQS"], self.counters["HITS"] + misses


def served(call):
    """Return the result of a request, or the Park that it raised."""
    try:
        return call()
    except Park as park:
        return park


def sector_test(revision, check, sector_data):
    """Walk the sector-level ordering rule of the eco revision, and its base outcome."""
    eco = revision == "eco"
    model = Slice(revision)

    def address(line, sector):
        return (line << 7) | (sector << 5)

    def last_entry():
        return model.memory_requests[-1][3]

    # A line with sector 1 held in E and sector 0 missing
    line = (200 << 8) | (30 << 2) | 2
    model.request(0, 60, 0, address(line, 1))
    model.fill(last_entry(), 1, STATE_E, 1, sector_data(line, 1))
    check(model.request(0, 61, 0, address(line, 0)) is None, f"{revision}: read of sector 0 of a held line misses")
    first = last_entry()

    # Other sectors of the line while sector 0 is pending
    result = served(lambda: model.request(1, 62, 0, address(line, 1)))
    if eco:
        check(result == (1, RSP_DATA, 62, sector_data(line, 1)), "eco: a read hit of sector 1 is served while sector 0 is pending")
    else:
        check(isinstance(result, Park), "base: a read hit of sector 1 parks while sector 0 is pending")
    partial = bytes([0x3C] * SECTOR_BYTES)
    result = served(lambda: model.request(1, 63, 1, address(line, 1), partial, 0x0000000F))
    if eco:
        check(result is not None and result[1] == RSP_ACK, "eco: a partial write hit of sector 1 is served while sector 0 is pending")
    else:
        check(isinstance(result, Park), "base: a partial write hit of sector 1 parks while sector 0 is pending")
    result = served(lambda: model.request(2, 64, 0, address(line, 2)))
    second = last_entry()
    if eco:
        check(result is None and model.memory_requests[-1][:3] == (READ_SHARED, line, 2) and second != first,
              "eco: a read of sector 2 sends its own ReadShared while sector 0 is pending")
    else:
        check(isinstance(result, Park), "base: a read of sector 2 parks while sector 0 is pending")
    result = served(lambda: model.request(3, 65, 0, address(line, 0)))
    check(isinstance(result, Park), f"{revision}: a read of the pending sector parks")

    # A probe of the whole line answers each sector from its own state
    found, data_mask, _ = model.probe(False, line, 0xF)
    if eco:
        check(found[:3] == [STATE_I, STATE_M, STATE_I] and data_mask == 0b0010,
              "eco: a probe finds the pending sectors I and the written sector M")
    else:
        check(found[:3] == [STATE_I, STATE_E, STATE_I] and data_mask == 0, "base: a probe finds the pending sector I")

    # The fill of another sector leaves the pending sector parked, its own fill releases it
    if eco:
        model.fill(second, 2, STATE_S, 1, sector_data(line, 2))
        check(model.conflict(line, 0) == "sector pending", "eco: the fill of sector 2 leaves sector 0 parked")
    model.fill(first, 0, STATE_S, 1, sector_data(line, 0))
    result = served(lambda: model.request(3, 65, 0, address(line, 0)))
    check(result == (3, RSP_DATA, 65, sector_data(line, 0)), f"{revision}: the parked read is served after its sector's fill")

    # A miss that evicts: its line parks while the way is vacated, and so does the victim's evicted sector
    set_index = 31
    lines = [(t << 8) | (set_index << 2) | 2 for t in range(300, 305)]
    for t, held in enumerate(lines[:4]):
        for sector in (0, 1):
            model.request(0, 70, 1, address(held, sector), bytes([t] * SECTOR_BYTES), FULL_MASK)
            model.fill(last_entry(), sector, STATE_M, 1, sector_data(held, sector))
    before = len(model.memory_requests)
    model.request(0, 71, 0, address(lines[4], 0))
    miss = last_entry()
    victim = model.memory_requests[before][1]
    check([m[0] for m in model.memory_requests[before:]] == [WRITE_BACK, WRITE_BACK, READ_SHARED],
          f"{revision}: the miss writes back both dirty sectors of its victim first")
    reasons = [model.conflict(lines[4], 1), model.conflict(victim, 0), model.conflict(victim, 3)]
    if eco:
        check(reasons == ["way vacating", "eviction pending", None],
              "eco: the new line parks while its way is vacated, the victim's dirty sector parks, its invalid sector is served")
    else:
        check(reasons == ["line pending"] * 3, "base: the new line and every sector of the victim park")

    # Send the victim's sector 0 and hold sector 1 back
    model.eviction_sent(victim, 0)
    reasons = [model.conflict(lines[4], 1), model.conflict(victim, 0), model.conflict(victim, 1)]
    if eco:
        check(reasons == ["way vacating", None, "eviction pending"],
              "eco: the victim's sector is served once its own WriteBack has left, the other still parks")
    else:
        check(reasons == ["line pending"] * 3, "base: the victim parks until its last WriteBack has left")
    model.eviction_sent(victim, 1)
    model.request_sent(miss)
    if eco:
        check(model.conflict(lines[4], 1) is None and model.conflict(victim, 0) is None,
              "eco: both are served once the miss has left after its evictions")
    else:
        check(model.conflict(lines[4], 1) == "line pending" and model.conflict(victim, 0) is None,
              "base: the victim is served once the miss has left, the new line waits for its fill")
    if eco:
        check(model.request(1, 72, 0, address(lines[4], 1)) is None and model.memory_requests[-1][:3] == (READ_SHARED, lines[4], 1),
              "eco: the other sector of the new line then sends its own ReadShared")


def self_test(revision="base"):
    """Walk the interface tables through the model; return the number of failures."""
    failures = []
    checks = [0]

    def check(condition, what):
        checks[0] += 1
        print(("pass  " if condition else "FAIL  ") + what)
        if not condition:
            failures.append(what)

    rng = random.Random(1)
    memory = {}

    def sector_data(line, sector):
        return memory.setdefault((line, sector), bytes(rng.randrange(256) for _ in range(SECTOR_BYTES)))

    model = Slice(revision)
    address = (5 << 15) | (3 << 9) | (1 << 7) | (2 << 5)
    line, sector, bank, set_index = split_address(address)
    check((bank, set_index, sector) == (1, 3, 2), "address fields: bank [8:7], set [14:9], sector [6:5]")

    # Read miss, fill, read hit
    check(model.request(0, 7, 0, address) is None, "read of an absent sector waits for its fill")
    opcode, req_line, req_sector, entry = model.memory_requests[-1]
    check(opcode == READ_SHARED and req_line == line and 8 <= entry < 16, "read miss sends ReadShared with an entry of its bank")
    response = model.fill(entry, sector, STATE_E, 1, sector_data(line, sector))
    check(response == (0, RSP_DATA, 7, sector_data(line, sector)), "fill answers the read with the memory data")
    check(model.request(1, 8, 0, address)[3] == sector_data(line, sector), "second read hits")

    # Write hit on E becomes M
    new = bytes(range(SECTOR_BYTES))
    check(model.request(2, 9, 1, address, new, 0x0000FFFF)[1] == RSP_ACK, "write hit on E is acknowledged")
    expected = merge_bytes(sector_data(line, sector), new, 0x0000FFFF)
    check(model.request(2, 10, 0, address)[3] == expected, "read after write returns the written bytes")

    # Probe shared on M finds M and sends data
    states, data_mask, sent = model.probe(False, line, 1 << sector)
    check(states[sector] == STATE_M and data_mask == 1 << sector and sent[sector] == expected,
          "probe shared on M answers found M with data")
    memory[(line, sector)] = sent[sector]

    # Unprobed sectors answer state 0
    other = sector ^ 1
    model.request(1, 14, 0, (line << 7) | (other << 5))
    _, _, _, entry = model.memory_requests[-1]
    model.fill(entry, other, STATE_E, 1, sector_data(line, other))
    states, _, _ = model.probe(False, line, 1 << sector)
    check(states[other] == STATE_I and states[sector] == STATE_O, "a probe answers state 0 for a valid sector it did not probe")
    check(model.banks[bank].ways[set_index][model.banks[bank].find(set_index, line)].states[sector] == STATE_O,
          "probe shared leaves M as O")

    # Write hit on O sends Upgrade; grant without data keeps the bytes
    upgrade_data = bytes([0xA5] * SECTOR_BYTES)
    check(model.request(3, 11, 1, address, upgrade_data, 0xFF000000) is None, "write on O waits for an Upgrade")
    opcode, _, _, entry = model.memory_requests[-1]
    check(opcode == UPGRADE, "write on O sends Upgrade")
    check(model.fill(entry ^ 1, sector, STATE_M, 1, bytes(SECTOR_BYTES)) is None, "fill for an entry that is not pending is dropped")
    check(model.fill(entry, sector, STATE_M, 0, bytes(SECTOR_BYTES))[1] == RSP_ACK, "grant without data acknowledges the write")
    expected = merge_bytes(expected, upgrade_data, 0xFF000000)
    check(model.request(0, 12, 0, address)[3] == expected, "grant without data installs the stored bytes")

    # Probe invalidate on M finds M and sends data, then a read misses
    states, data_mask, sent = model.probe(True, line, 0xF)
    check(states[sector] == STATE_M and states[other] == STATE_E and data_mask == 1 << sector,
          "probe invalidate answers the states found and sends M data")
    memory[(line, sector)] = sent[sector]
    check(model.request(0, 13, 0, address) is None, "read after an invalidation misses")
    _, _, _, entry = model.memory_requests[-1]
    states, data_mask, _ = model.probe(True, line, 1 << sector)
    check(states[sector] == STATE_I and data_mask == 0, "probe against a pending ReadShared answers I without data")
    model.fill(entry, sector, STATE_S, 1, memory[(line, sector)])

    # A fill and a probe in one cycle: the fill goes first
    check(model.request(1, 15, 1, address, upgrade_data, FULL_MASK) is None, "write on S waits for an Upgrade")
    _, _, _, entry = model.memory_requests[-1]
    model.fill(entry, sector, STATE_M, 1, memory[(line, sector)])
    states, data_mask, sent = model.probe(True, line, 1 << sector)
    check(states[sector] == STATE_M and data_mask == 1 << sector and sent[sector] == upgrade_data,
          "a probe beside a fill finds the filled sector")
    memory[(line, sector)] = sent[sector]

    # Eviction of a dirty victim: WriteBack for M and O, CleanEvict for S and E
    base_set = 9
    lines = [(t << 13) | (base_set << 2) | 2 for t in range(1, 6)]
    for t, victim_line in enumerate(lines[:4]):
        for s in range(4):
            model.request(0, 20 + s, 1, (victim_line << 7) | (s << 5), bytes([t] * SECTOR_BYTES), FULL_MASK)
            _, _, _, entry = model.memory_requests[-1]
            model.fill(entry, s, STATE_M, 1, sector_data(victim_line, s))
    sent_before = len(model.memory_requests)
    model.request(1, 30, 1, (lines[4] << 7), bytes(SECTOR_BYTES), 0x1)
    sent = model.memory_requests[sent_before:]
    writebacks = [m for m in sent if m[0] == WRITE_BACK]
    check(len(writebacks) == 4 and len({m[1] for m in writebacks}) == 1,
          "write miss into a full dirty set writes back all four sectors of one victim")
    check(sent[-1][0] == READ_UNIQUE, "evictions leave before the request of the miss")

    # Illegal opcode
    check(model.request(2, 40, 3, address)[1] == RSP_ERROR and model.error_flag == 1, "illegal opcode answers an error and sets ERROR")

    # Counters at idle
    model.fill(sent[-1][3], 0, STATE_E, 1, sector_data(lines[4], 0))
    requests, accounted = model.hits_identity()
    errors = 1
    check(requests == accounted + errors, "REQS = HITS + errors + ReadShared + ReadUnique + Upgrade at idle")

    # Protocol model cases M2 to M4, the slice model against the home agent's rules
    def serve_read(slice_model, home, request_line, request_sector, state):
        slice_model.request(0, 50, 0, (request_line << 7) | (request_sector << 5))
        for opcode, message_line, message_sector, buffer_index in slice_model.memory_requests[-1:]:
            home.request(opcode, message_line, message_sector)
            slice_model.fill(buffer_index, message_sector, state, 1, sector_data(message_line, message_sector))
            home.grant(message_line, message_sector, state)

    def evict_by_misses(slice_model, home, bank_index, set_index, tags):
        """Miss on new lines of a set; hand every eviction to the home agent; return the victims' requests."""
        evictions = []
        for tag in tags:
            before = len(slice_model.memory_requests)
            new_line = (tag << 8) | (set_index << 2) | bank_index
            slice_model.request(0, 51, 0, new_line << 7)
            for opcode, message_line, message_sector, buffer_index in slice_model.memory_requests[before:]:
                if opcode in (WRITE_BACK, CLEAN_EVICT):
                    evictions.append((opcode, message_line, message_sector))
                else:
                    home.request(opcode, message_line, message_sector)
                    slice_model.fill(buffer_index, message_sector, STATE_S, 1, sector_data(message_line, message_sector))
                    home.grant(message_line, message_sector, STATE_S)
        return evictions

    # M4 (a): written silently, evicted, then probed: found I, and the WriteBack brings the data
    model = Slice(revision)
    home = HomeDirectory()
    owned = (100 << 8) | (20 << 2) | 0
    serve_read(model, home, owned, 0, STATE_E)
    written = bytes([0x5A] * SECTOR_BYTES)
    model.request(0, 52, 1, owned << 7, written, FULL_MASK)
    evictions = evict_by_misses(model, home, 0, 20, [101, 102, 103, 104])
    check(evictions == [(WRITE_BACK, owned, 0)], "M4: the silently written line leaves with a WriteBack")
    home.probe_sent(owned, 1, True)
    found, data_mask, _ = model.probe(True, owned, 1)
    home.answer(owned, found, data_mask)
    check(found[0] == STATE_I and data_mask == 0 and home.waiting(owned, 0),
          "M4: a probe of the evicted line finds I, and the home agent waits for the eviction")
    check(home.eviction(WRITE_BACK, owned, 0) == "taken" and not home.waiting(owned, 0),
          "M4: the WriteBack ends the wait")
    writeback_data = [data for _, data in model.writeback_data]
    check(writeback_data == [written], "M4: the WriteBack carries the written data")

    # M4 (b): held in E and probed: found E, and nothing more is due
    clean = (110 << 8) | (21 << 2) | 0
    serve_read(model, home, clean, 0, STATE_E)
    home.probe_sent(clean, 1, True)
    found, data_mask, _ = model.probe(True, clean, 1)
    home.answer(clean, found, data_mask)
    check(found[0] == STATE_E and not home.waiting(clean, 0) and home.state(clean, 0) == STATE_I,
          "M4: a probe of a clean E copy finds E and ends at once")

    # M2: an invalidating probe's answer overtakes the CleanEvict, which is then dropped
    shared = (120 << 8) | (22 << 2) | 0
    serve_read(model, home, shared, 0, STATE_E)
    home.probe_sent(shared, 1, False)
    found, data_mask, _ = model.probe(False, shared, 1)
    home.answer(shared, found, data_mask)
    evictions = evict_by_misses(model, home, 0, 22, [121, 122, 123, 124])
    home.probe_sent(shared, 1, True)
    found, data_mask, _ = model.probe(True, shared, 1)
    home.answer(shared, found, data_mask)
    check(evictions == [(CLEAN_EVICT, shared, 0)] and found[0] == STATE_I,
          "M2: the slice answers I after its CleanEvict has left")
    check(home.eviction(CLEAN_EVICT, shared, 0) == "dropped" and home.state(shared, 0) == STATE_I,
          "M2: the late CleanEvict is dropped")
    try:
        home.request(READ_SHARED, shared, 0)
        check(True, "M2: a later ReadShared is served")
    except ProtocolError as error:
        check(False, f"M2: a later ReadShared is served ({error})")

    # M3: the CleanEvict and a new ReadShared overtake the answer of a shared probe
    late = (130 << 8) | (23 << 2) | 0
    serve_read(model, home, late, 0, STATE_E)
    home.probe_sent(late, 1, False)
    found, data_mask, _ = model.probe(False, late, 1)
    evictions = evict_by_misses(model, home, 0, 23, [131, 132, 133, 134])
    before = len(model.memory_requests)
    model.request(0, 53, 0, late << 7)
    refetch = [m for m in model.memory_requests[before:] if m[0] == READ_SHARED]
    check(evictions == [(CLEAN_EVICT, late, 0)] and home.eviction(CLEAN_EVICT, late, 0) == "taken",
          "M3: the CleanEvict arrives while the probe is answered")
    try:
        home.request(READ_SHARED, late, 0)
        home.answer(late, found, data_mask)
        check(found[0] == STATE_E and home.state(late, 0) == STATE_I and len(refetch) == 1,
              "M3: the late answer does not bring back the evicted state")
    except ProtocolError as error:
        check(False, f"M3: the late answer does not bring back the evicted state ({error})")

    # Core reset forgets every line
    model.core_reset()
    states, data_mask, _ = model.probe(True, line, 0xF)
    check(states == [STATE_I] * 4 and data_mask == 0, "after a core reset a probe answers I without data")

    # Sector-level ordering, and what the base revision does instead
    sector_test(revision, check, sector_data)

    print(f"{revision}: {checks[0] - len(failures)} passed, {len(failures)} failed")
    return len(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="walk the interface tables")
    parser.add_argument("--revision", choices=REVISIONS, default="base", help="slice revision to model")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(1 if self_test(arguments.revision) else 0)
    parser.print_help()


if __name__ == "__main__":
    main()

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


class Line:
    def __init__(self, line):
        self.line = line
        self.states = [STATE_I] * 4
        self.data = [bytes(SECTOR_BYTES)] * 4


class Transaction:
    """A miss or upgrade waiting for its fill."""

    def __init__(self, opcode, line, sector, entry, port, request_id, data, mask):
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
    """Port-level behaviour of l2s_slice with the home agent outside."""

    def __init__(self):
        self.banks = [Bank(b) for b in range(4)]
        self.pending = {}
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

    def _line_pending(self, line):
        return any(t.line == line for t in self.pending.values())

    def _evict(self, bank, set_index, way):
        victim = bank.ways[set_index][way]
        if victim is None:
            return
        slot = 32 * bank.index
        for sector, state in enumerate(victim.states):
            if state in (STATE_M, STATE_O):
                self._send(WRITE_BACK, victim.line, sector, slot, victim.data[sector])
                slot += 1
            elif state in (STATE_S, STATE_E):
                self._send(CLEAN_EVICT, victim.line, sector, 0)
        bank.ways[set_index][way] = None

    def request(self, port, request_id, opcode, address, data=bytes(SECTOR_BYTES), mask=FULL_MASK):
        """Serve one client request; return its response or None while it waits."""
        self._count("REQS")
        if opcode not in (0, 1):
            self.error_flag = 1
            return (port, RSP_ERROR, request_id, bytes(SECTOR_BYTES))
        line, sector, bank_index, set_index = split_address(address)
        bank = self.banks[bank_index]
        if self._line_pending(line):
            raise RuntimeError("the model serves one transaction a line; wait for the fill first")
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
        else:
            busy = {t.way for t in self.pending.values() if t.bank == bank_index and t.set_index == set_index}
            way = bank.victim(set_index, busy)
            if way is None or not bank.free_entries:
                raise RuntimeError("no free way or merge entry; the request would park")
            self._evict(bank, set_index, way)
            bank.ways[set_index][way] = Line(line)
            bank.touch(set_index, way)
            miss_opcode = READ_UNIQUE if write else READ_SHARED
        entry = bank.free_entries.pop(0)
        transaction = Transaction(miss_opcode, line, sector, 8 * bank_index + entry, port, request_id, data,
                                  mask if write else 0)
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
        """Return (states after the probe, sectors with data, their data)."""
        self._count("PROBES")
        bank_index = line & 3
        set_index = (line >> 2) & 63
        bank = self.banks[bank_index]
        way = bank.find(set_index, line)
        states = [STATE_I] * 4
        data_mask = 0
        sent = {}
        held = bank.ways[set_index][way] if way is not None else None
        for sector in range(4):
            if held is None or not sectors >> sector & 1:
                continue
            state = held.states[sector]
            pending_fill = any(t.line == line and t.sector == sector and t.opcode != UPGRADE
                               for t in self.pending.values())
            if not pending_fill:
                if state in (STATE_M, STATE_O):
                    data_mask |= 1 << sector
                    sent[sector] = held.data[sector]
                if inval:
                    state = STATE_I
                elif state == STATE_M:
                    state = STATE_O
                elif state == STATE_E:
                    state = STATE_S
                held.states[sector] = state
            states[sector] = state
        return states, data_mask, sent

    def core_reset(self):
        self.__init__()

    def hits_identity(self):
        misses = sum(1 for opcode, _, _, _ in self.memory_requests if opcode <= UPGRADE)
        return self.counters["REQS"], self.counters["HITS"] + misses


def self_test():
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

    model = Slice()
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

    # Probe shared on M gives O with data
    states, data_mask, sent = model.probe(False, line, 1 << sector)
    check(states[sector] == STATE_O and data_mask == 1 << sector and sent[sector] == expected,
          "probe shared on M answers O with data")
    memory[(line, sector)] = sent[sector]

    # Unprobed sectors answer state 0
    other = sector ^ 1
    model.request(1, 14, 0, (line << 7) | (other << 5))
    _, _, _, entry = model.memory_requests[-1]
    model.fill(entry, other, STATE_E, 1, sector_data(line, other))
    states, _, _ = model.probe(False, line, 1 << sector)
    check(states[other] == STATE_I and states[sector] == STATE_O, "a probe answers state 0 for a valid sector it did not probe")

    # Write hit on O sends Upgrade; grant without data keeps the bytes
    upgrade_data = bytes([0xA5] * SECTOR_BYTES)
    check(model.request(3, 11, 1, address, upgrade_data, 0xFF000000) is None, "write on O waits for an Upgrade")
    opcode, _, _, entry = model.memory_requests[-1]
    check(opcode == UPGRADE, "write on O sends Upgrade")
    check(model.fill(entry ^ 1, sector, STATE_M, 1, bytes(SECTOR_BYTES)) is None, "fill for an entry that is not pending is dropped")
    check(model.fill(entry, sector, STATE_M, 0, bytes(SECTOR_BYTES))[1] == RSP_ACK, "grant without data acknowledges the write")
    expected = merge_bytes(expected, upgrade_data, 0xFF000000)
    check(model.request(0, 12, 0, address)[3] == expected, "grant without data installs the stored bytes")

    # Probe invalidate on M gives I with data, then a read misses
    states, data_mask, sent = model.probe(True, line, 0xF)
    check(states == [STATE_I] * 4 and data_mask == 1 << sector, "probe invalidate answers I and sends M data")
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
    check(states[sector] == STATE_I and data_mask == 1 << sector and sent[sector] == upgrade_data,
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

    # Core reset forgets every line
    model.core_reset()
    states, data_mask, _ = model.probe(True, line, 0xF)
    check(states == [STATE_I] * 4 and data_mask == 0, "after a core reset a probe answers I without data")

    print(f"{checks[0] - len(failures)} passed, {len(failures)} failed")
    return len(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="walk the interface tables")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(1 if self_test() else 0)
    parser.print_help()


if __name__ == "__main__":
    main()

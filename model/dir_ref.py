#!/usr/bin/env python3
"""Transaction-level reference model of the home directory slice."""

import argparse
import sys

# OPCODES
RD_SHARED, RD_OWN, UPGRADE, WRITEBACK, CLEAN_EVICT = 1, 2, 3, 4, 5
REQUEST_NAMES = {RD_SHARED: "RD_SHARED", RD_OWN: "RD_OWN", UPGRADE: "UPGRADE",
                 WRITEBACK: "WRITEBACK", CLEAN_EVICT: "CLEAN_EVICT"}
INV, FWD_SHARED, FWD_OWN = 1, 2, 3
GRANT, WB_ACK, EVICT_ACK = 1, 2, 3
FILL_SHARED, FILL_OWN = 1, 2

# DIRECTORY STATES
STATE_I, STATE_S, STATE_M = 0, 1, 2

# OUTCOMES, as the testbench numbers them
FILL = 1          # memory read and fill, after any invalidations
GRANT_ONLY = 2    # invalidations, then GRANT
FORWARD_SHARED = 3
FORWARD_OWN = 4
WRITE = 5         # memory write and WB_ACK
ACK_ONLY = 6      # WB_ACK or EVICT_ACK alone
UNEXPECTED = 7

AGENTS = 256
POINTERS = 4
REVISIONS = 32


# One request at a time is served against a line's entry, as the slice serves the requests of
# one line, following the request table of *Interface of the home directory slice*, section
# Directory protocol. Timing, credits, the pending table and the directory cache are left out.


class Entry:
    """Directory entry of one line, without its tag."""

    def __init__(self):
        self.state = STATE_I
        self.coarse = False
        self.members = set()      # pointer format
        self.groups = 0           # coarse format, bit g for agents 8g to 8g+7
        self.owner = 0
        self.revision = 0

    def copy(self):
        other = Entry()
        other.state = self.state
        other.coarse = self.coarse
        other.members = set(self.members)
        other.groups = self.groups
        other.owner = self.owner
        other.revision = self.revision
        return other

    def sharers_field(self):
        """The 32-bit sharer field: pointers in ascending order, unused slots equal to slot 0."""
        if self.state == STATE_M:
            return self.owner * 0x01010101
        if self.state != STATE_S:
            return 0
        if self.coarse:
            return self.groups
        ordered = sorted(self.members)
        slots = ordered + [ordered[0]] * (POINTERS - len(ordered))
        return sum(agent << (8 * slot) for slot, agent in enumerate(slots))

    def word(self, tag):
        """The 64-bit cache and DRAM word."""
        return (tag & 0xFFFFFF) | (self.state << 24) | (int(self.coarse) << 26) | \
               (self.sharers_field() << 27) | (self.revision << 59)

    def add_sharer(self, agent):
        if self.state == STATE_I:
            self.state = STATE_S
            self.coarse = False
            self.members = {agent}
        elif self.coarse:
            self.groups |= 1 << (agent // 8)
        elif agent not in self.members:
            if len(self.members) < POINTERS:
                self.members.add(agent)
            else:
                self.coarse = True
                self.groups = 0
                for member in self.members | {agent}:
                    self.groups |= 1 << (member // 8)
                self.members = set()

    def invalidation_targets(self, requester):
        if self.state != STATE_S:
            return set()
        if self.coarse:
            targets = {agent for agent in range(AGENTS) if self.groups >> (agent // 8) & 1}
        else:
            targets = set(self.members)
        targets.discard(requester)
        return targets


class Outcome:
    """What the home sends for one request."""

    def __init__(self, kind):
        self.kind = kind
        self.invalidations = set()
        self.forward = None           # (opcode, target, revision)
        self.fill = None              # (opcode, revision)
        self.grant_revision = None
        self.write = False
        self.ack = None               # WB_ACK or EVICT_ACK


def serve(entry, requester, opcode, revision=0):
    """Serves one request and returns (outcome, next entry)."""
    after = entry.copy()
    new_revision = (entry.revision + 1) % REVISIONS
    owned_by_requester = entry.state == STATE_M and entry.owner == requester

    if opcode == RD_SHARED:
        if owned_by_requester:
            return Outcome(UNEXPECTED), after
        if entry.state == STATE_M:
            outcome = Outcome(FORWARD_SHARED)
            outcome.forward = (FWD_SHARED, entry.owner, entry.revision)
            outcome.write = True
            after.state = STATE_S
            after.coarse = False
            after.members = {entry.owner, requester}
            return outcome, after
        outcome = Outcome(FILL)
        outcome.fill = (FILL_SHARED, 0)
        after.add_sharer(requester)
        return outcome, after

    if opcode in (RD_OWN, UPGRADE):
        if owned_by_requester:
            return Outcome(UNEXPECTED), after
        if entry.state == STATE_M:
            outcome = Outcome(FORWARD_OWN)
            outcome.forward = (FWD_OWN, entry.owner, new_revision)
        elif opcode == UPGRADE and entry.state == STATE_S and not entry.coarse and requester in entry.members:
            outcome = Outcome(GRANT_ONLY)
            outcome.invalidations = entry.invalidation_targets(requester)
            outcome.grant_revision = new_revision
        else:
            outcome = Outcome(FILL)
            outcome.invalidations = entry.invalidation_targets(requester)
            outcome.fill = (FILL_OWN, new_revision)
        after.state = STATE_M
        after.coarse = False
        after.members = set()
        after.groups = 0
        after.owner = requester
        after.revision = new_revision
        return outcome, after

    if opcode == WRITEBACK:
        if owned_by_requester and entry.revision == revision:
            outcome = Outcome(WRITE)
            outcome.write = True
            after.state = STATE_I
        else:
            outcome = Outcome(ACK_ONLY)
        outcome.ack = WB_ACK
        return outcome, after

    if opcode == CLEAN_EVICT:
        outcome = Outcome(ACK_ONLY)
        outcome.ack = EVICT_ACK
        if entry.state == STATE_S and not entry.coarse:
            after.members.discard(requester)
            if not after.members:
                after.state = STATE_I
        elif owned_by_requester and entry.revision == revision:
            after.state = STATE_I
        return outcome, after

    return Outcome(UNEXPECTED), after


class System:
    """Home entries and agents' copies, with every request served to completion before the next."""

    def __init__(self):
        self.entries = {}
        self.copies = {}              # (agent, line) -> ('S' | 'M', revision)

    def entry(self, line):
        return self.entries.setdefault(line, Entry())

    def legal(self, agent, opcode, line):
        held = self.copies.get((agent, line))
        if opcode in (RD_SHARED, RD_OWN):
            return held is None
        if opcode == UPGRADE:
            return held is not None and held[0] == 'S'
        if opcode == WRITEBACK:
            return held is not None and held[0] == 'M'
        if opcode == CLEAN_EVICT:
            return held is not None
        return False

    def request(self, agent, opcode, line):
        if not self.legal(agent, opcode, line):
            raise ValueError("%s of line %d by agent %d breaks the agent rules"
                             % (REQUEST_NAMES[opcode], line, agent))
        held = self.copies.get((agent, line))
        revision = held[1] if held else 0
        outcome, after = serve(self.entry(line), agent, opcode, revision)
        for target in outcome.invalidations:
            self.copies.pop((target, line), None)
        if outcome.kind == FORWARD_SHARED:
            owner = outcome.forward[1]
            self.copies[(owner, line)] = ('S', 0)
            self.copies[(agent, line)] = ('S', 0)
        elif outcome.kind == FORWARD_OWN:
            self.copies.pop((outcome.forward[1], line), None)
            self.copies[(agent, line)] = ('M', outcome.forward[2])
        elif outcome.kind == GRANT_ONLY:
            self.copies[(agent, line)] = ('M', outcome.grant_revision)
        elif outcome.kind == FILL:
            opcode_of_fill, fill_revision = outcome.fill
            self.copies[(agent, line)] = ('M', fill_revision) if opcode_of_fill == FILL_OWN else ('S', 0)
        elif opcode in (WRITEBACK, CLEAN_EVICT):
            self.copies.pop((agent, line), None)
        self.entries[line] = after
        self.check(line)
        return outcome, after

    def check(self, line):
        """Single owner, and the directory lists every copy."""
        holders = {agent: held for (agent, held_line), held in self.copies.items() if held_line == line}
        owners = [agent for agent, held in holders.items() if held[0] == 'M']
        entry = self.entries[line]
        assert len(owners) <= 1, "two owners of line %d" % line
        if owners:
            assert len(holders) == 1, "a shared copy beside the owner of line %d" % line
            assert entry.state == STATE_M and entry.owner == owners[0], "directory does not name the owner"
        for agent in holders:
            if entry.state == STATE_S and entry.coarse:
                assert entry.groups >> (agent // 8) & 1, "coarse vector misses agent %d" % agent
            elif entry.state == STATE_S:
                assert agent in entry.members, "pointers miss agent %d" % agent


def summary(outcome, after):
    """The result word that the testbench compares after each step."""
    word = after.state << 62
    word |= int(after.coarse) << 61
    word |= after.revision << 56
    if after.state == STATE_M:
        word |= after.owner << 48
    word |= len(outcome.invalidations) << 40
    word |= outcome.kind << 36
    word |= after.sharers_field() if after.state == STATE_S else 0
    return word


def steps():
    """A sequence that passes through every row of the request table in both sharer formats."""
    sequence = []

    def add(agent, opcode, line):
        sequence.append((agent, opcode, line))

    # line 0: pointers, the fifth sharer, coarse operations, then ownership
    for agent in (1, 2, 3, 4):
        add(agent, RD_SHARED, 0)
    add(9, RD_SHARED, 0)
    add(17, RD_SHARED, 0)
    add(2, CLEAN_EVICT, 0)
    add(3, UPGRADE, 0)
    add(40, RD_SHARED, 0)
    add(40, UPGRADE, 0)
    add(41, RD_OWN, 0)
    add(42, RD_SHARED, 0)
    add(41, CLEAN_EVICT, 0)
    add(42, CLEAN_EVICT, 0)

    # line 1: writeback and clean evict of an owned line, and reads of I
    add(5, RD_OWN, 1)
    add(5, WRITEBACK, 1)
    add(6, RD_SHARED, 1)
    add(7, RD_SHARED, 1)
    add(6, CLEAN_EVICT, 1)
    add(7, UPGRADE, 1)
    add(7, CLEAN_EVICT, 1)
    add(8, RD_OWN, 1)
    add(8, CLEAN_EVICT, 1)

    # line 2: ownership taken from sharers, then a former sharer reads the owned line
    add(10, RD_SHARED, 2)
    add(11, RD_SHARED, 2)
    add(12, RD_OWN, 2)
    add(10, RD_SHARED, 2)
    add(13, RD_SHARED, 2)
    add(14, RD_OWN, 2)

    # line 3: slot 0 leaves first, then the others until none is left
    for agent in (20, 21, 22, 23):
        add(agent, RD_SHARED, 3)
    for agent in (20, 21, 22, 23):
        add(agent, CLEAN_EVICT, 3)
    add(24, RD_SHARED, 3)
    add(26, RD_OWN, 3)

    # line 4: five sharers in one group stay coarse with one bit
    for agent in range(48, 54):
        add(agent, RD_SHARED, 4)
    add(48, CLEAN_EVICT, 4)
    add(200, RD_OWN, 4)

    # line 5: the revision wraps
    for grant in range(35):
        add(60 + grant % 3, RD_OWN, 5)
    add(60 + 34 % 3, WRITEBACK, 5)
    add(63, RD_SHARED, 5)

    # line 6: every agent shares, then an upgrade finds the coarse vector
    for agent in range(0, AGENTS, 5):
        add(agent, RD_SHARED, 6)
    add(5, UPGRADE, 6)
    add(250, RD_SHARED, 6)

    # line 7: owners pass the line along, reads in between
    add(70, RD_OWN, 7)
    add(71, RD_OWN, 7)
    add(72, RD_SHARED, 7)
    add(73, RD_OWN, 7)
    add(73, WRITEBACK, 7)
    add(74, RD_OWN, 7)
    add(75, RD_SHARED, 7)
    add(75, UPGRADE, 7)
    return sequence


def write_vectors(path):
    system = System()
    words = []
    for agent, opcode, line in steps():
        outcome, after = system.request(agent, opcode, line)
        words.append((agent << 56) | (opcode << 52) | (line << 44))
        words.append(summary(outcome, after))
    with open(path, "w") as handle:
        handle.write("// Generated by model/dir_ref.py --vectors; do not edit.\n")
        handle.write("// Word 0: step count. Each step: request {agent[63:56], opcode[55:52], line index[51:44]},\n")
        handle.write("// then result {state[63:62], coarse[61], revision[60:56], owner[55:48], INV count[47:40],\n")
        handle.write("// outcome[39:36], sharer field[31:0]}.\n")
        handle.write("%016x\n" % (len(words) // 2))
        for word in words:
            handle.write("%016x\n" % word)
    return len(words) // 2


def self_check():
    """Runs the step sequence and random serial traffic, checking the model's own invariants."""
    import random
    system = System()
    for agent, opcode, line in steps():
        system.request(agent, opcode, line)
    generator = random.Random(1)
    system = System()
    served = 0
    for _ in range(20000):
        agent = generator.randrange(16) * 17 % AGENTS
        line = generator.randrange(4)
        opcode = generator.choice((RD_SHARED, RD_OWN, UPGRADE, WRITEBACK, CLEAN_EVICT))
        if system.legal(agent, opcode, line):
            system.request(agent, opcode, line)
            served += 1
    entry = Entry()
    entry.state, entry.members = STATE_S, {3, 7, 200}
    assert entry.sharers_field() == 0x03C80703, hex(entry.sharers_field())
    assert entry.word(0x123456) >> 59 == 0
    return served


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vectors", help="write the step vectors for the testbench to this file")
    parser.add_argument("--check", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if arguments.vectors:
        count = write_vectors(arguments.vectors)
        print("%d steps written to %s" % (count, arguments.vectors))
    if arguments.check:
        print("%d random requests served, invariants hold" % self_check())
    if not arguments.vectors and not arguments.check:
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, replace

# transaction log of the testbench, one event a line in order of occurrence:
#   REQ <24 hex digits>                 request accepted at host_req_data
#   RSP <16 hex digits>                 response delivered at host_rsp_data
#   MAP <volume> <vext> <pext>          backing map entry preloaded as mapped (hex)
#   RESET CORE                          the core reset reached the host port
#   RESET FABRIC                        rst_fabric_n asserted alone
#   FILL_ERROR                          the fabric answered a read with RRESP != OKAY
#   QUIET                               every response returned and the fill port idle
# blank lines, lines starting with '#' and lines of other keywords are skipped

READ = 0
WRITE = 1
UNMAP = 2
CONFIGURE = 3

MAPPED = 0
ALLOCATED = 1
UNMAPPED = 2
POOL_EMPTY = 3
ERROR = 4
CONFIGURED = 5

STATUS_NAMES = {
    MAPPED: "MAPPED",
    ALLOCATED: "ALLOCATED",
    UNMAPPED: "UNMAPPED",
    POOL_EMPTY: "POOL_EMPTY",
    ERROR: "ERROR",
    CONFIGURED: "CONFIGURED",
}
OPCODE_NAMES = {READ: "read", WRITE: "write", UNMAP: "unmap", CONFIGURE: "configure"}

SLICES = 8
POOLS = 4
EXTENTS_PER_SLICE = 16384
PEXT_MASK = (1 << 28) - 1
FREE_COUNT_RESET = SLICES * EXTENTS_PER_SLICE
RELEASES = ("1.0", "1.1")

# deliberate faults, used by the tests to show that they fail
FAULTS = (
    "directory_ignored",
    "read_only_ignored",
    "allocation_from_top",
    "release_ignored",
    "free_outside_pool",
)


class Mismatch(Exception):
    pass


def hash8(volume, vext):
    key = (volume << 21) | (vext >> 11)
    return (key & 0xFF) ^ ((key >> 8) & 0xFF) ^ ((key >> 16) & 0xFF) ^ ((key >> 24) & 0x1F)


def slice_of(volume, vext):
    folded = hash8(volume, vext)
    return (vext & 7) ^ (folded & 7) ^ ((folded >> 3) & 7) ^ ((folded >> 6) & 3)


def set_of(volume, vext):
    return ((vext >> 3) & 0xFF) ^ hash8(volume, vext)


@dataclass
class Request:
    opcode: int
    tag: int
    volume: int
    vext: int
    payload: int = 0

    @classmethod
    def decode(cls, word):
        return cls(
            opcode=(word >> 92) & 3,
            tag=(word >> 80) & 0xFFF,
            volume=(word >> 72) & 0xFF,
            vext=(word >> 40) & 0xFFFFFFFF,
            payload=word & ((1 << 40) - 1),
        )

    def encode(self):
        return (
            (self.opcode << 92)
            | (self.tag << 80)
            | (self.volume << 72)
            | (self.vext << 40)
            | self.payload
        )

    def describe(self):
        return f"tag {self.tag:03x} {OPCODE_NAMES[self.opcode]} volume {self.volume:02x} vext {self.vext:08x}"


@dataclass(frozen=True)
class Response:
    tag: int
    status: int
    pext: int = 0

    @classmethod
    def decode(cls, word):
        if (word >> 28) & 0xFFFFF:
            raise Mismatch(f"response {word:016x} has bits [47:28] set")
        return cls(tag=(word >> 52) & 0xFFF, status=(word >> 48) & 0xF, pext=word & PEXT_MASK)

    def encode(self):
        return (self.tag << 52) | (self.status << 48) | self.pext

    def describe(self):
        name = STATUS_NAMES.get(self.status, f"status {self.status}")
        return f"tag {self.tag:03x} {name} {self.pext:07x}"


@dataclass(frozen=True)
class DirectoryEntry:
    valid: bool = False
    read_only: bool = False
    pool: int = 0

    @classmethod
    def decode(cls, word):
        return cls(valid=bool((word >> 31) & 1), read_only=bool((word >> 30) & 1), pool=(word >> 28) & 3)


@dataclass(frozen=True)
class Configuration:
    pool_base: tuple = (0, 0, 0, 0)
    directory: tuple = tuple(DirectoryEntry() for _ in range(256))
    low_water: tuple = (0, 0, 0, 0)
    fill_base: int = 0
    status_address: int = 0


# bits never allocated since the sweep are taken in ascending order, because
# the active word is used up before find-first-free moves on and no release
# can land above the lowest such bit; a bit released since the sweep may be
# taken at any time, since its word may be active, read ahead or queued
class Allocator:
    def __init__(self, fault=None):
        self.fault = fault
        self.clean = 0
        self.returned = set()

    def clean_index(self):
        if self.fault == "allocation_from_top":
            return EXTENTS_PER_SLICE - 1 - self.clean
        return self.clean

    def is_free(self, index):
        if index in self.returned:
            return True
        if self.fault == "allocation_from_top":
            return index <= EXTENTS_PER_SLICE - 1 - self.clean
        return index >= self.clean

    def empty(self):
        return self.clean >= EXTENTS_PER_SLICE and not self.returned

    def legal(self):
        choices = set(self.returned)
        if self.clean < EXTENTS_PER_SLICE:
            choices.add(self.clean_index())
        return choices

    def take(self, index):
        if index in self.returned:
            self.returned.remove(index)
        elif self.clean < EXTENTS_PER_SLICE and index == self.clean_index():
            self.clean += 1
        else:
            raise Mismatch(f"allocation of bit {index} is not a legal next allocation")

    # a free of a free bit is dropped: an old extent can fall into the range of
    # a pool whose base was never set, and counting it would push the free
    # count past its reset value
    def release(self, index):
        if self.is_free(index) or self.fault == "release_ignored":
            return False
        self.returned.add(index)
        return True


@dataclass(frozen=True)
class StatusRecord:
    counts: tuple
    below: int
    sequence: int = 0

    @classmethod
    def decode(cls, word, release="1.0"):
        top = 76 if release == "1.0" else 84
        if word >> top:
            raise Mismatch(f"status record {word:032x} has bits [127:{top}] set")
        counts = tuple((word >> (18 * pool)) & 0x3FFFF for pool in range(POOLS))
        return cls(counts, (word >> 72) & 0xF, (word >> 76) & 0xFF)

    def encode(self):
        word = 0
        for pool, count in enumerate(self.counts):
            word |= count << (18 * pool)
        return word | (self.below << 72) | (self.sequence << 76)

    def describe(self):
        counts = " ".join(str(count) for count in self.counts)
        return f"record {self.sequence} below {self.below:04b} counts {counts}"


# status records at the level of flag changes: the crossing's timing is left
# out, so every change made before a record is issued is merged into it
class LowWater:
    def __init__(self, release="1.0"):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release}")
        self.release = release
        self.sequence = 0
        self.outstanding = False
        self.reset_core()

    def below(self):
        flags = 0
        for pool in range(POOLS):
            if self.counts[pool] < self.thresholds[pool]:
                flags |= 1 << pool
        return flags

    # counts and thresholds that change at one clock edge are compared together
    def edge(self, deltas=None, thresholds=None):
        before = self.below()
        for pool, delta in (deltas or {}).items():
            self.counts[pool] += delta
        for pool, value in (thresholds or {}).items():
            self.thresholds[pool] = value
        after = self.below()
        changed = after & ~before if self.release == "1.0" else after ^ before
        if changed:
            self.requested = True
            self.optional = False

    # a record on AW or waiting for B completes, the sequence is kept
    def reset_core(self):
        self.counts = [FREE_COUNT_RESET] * POOLS
        self.thresholds = [0] * POOLS
        self.requested = False
        self.optional = False

    # every record in flight is lost, but a request still held on the core
    # side survives, so without a recovery record it may or may not be written
    def reset_fabric(self):
        self.outstanding = False
        self.sequence = 0
        if self.release == "1.0":
            recovery = self.below() != 0
        else:
            recovery = any(self.thresholds)
        if recovery:
            self.requested = True
            self.optional = False
        elif self.requested:
            self.optional = True

    def reset_both(self):
        self.reset_core()
        self.reset_fabric()

    def expected(self):
        sequence = self.sequence if self.release == "1.1" else 0
        return StatusRecord(tuple(self.counts), self.below(), sequence)

    def issue(self):
        if not self.requested or self.outstanding:
            return None
        record = self.expected()
        self.requested = False
        self.optional = False
        self.outstanding = True
        self.sequence = (self.sequence + 1) & 0xFF
        return record

    def answer(self):
        if not self.outstanding:
            raise Mismatch("status record B with no record outstanding")
        self.outstanding = False

    def observe(self, word):
        seen = StatusRecord.decode(word, self.release)
        if self.outstanding:
            raise Mismatch(f"{seen.describe()} issued while a record is outstanding")
        if not self.requested:
            raise Mismatch(f"{seen.describe()} issued with no flag change or reset to report")
        expected = self.issue()
        if seen != expected:
            raise Mismatch(f"got {seen.describe()}, expected {expected.describe()}")

    def quiet(self):
        if self.requested and not self.optional:
            raise Mismatch(f"no status record for {self.expected().describe()}")


UNKNOWN = "unknown"


@dataclass
class Pending:
    request: Request
    configuration: Configuration
    error_allowed: bool = False
    response: Response = None


@dataclass
class Outcome:
    response: Response
    state: object
    allocation: int = None
    release: int = None


class Engine:
    def __init__(self, fault=None, release="1.0"):
        if fault is not None and fault not in FAULTS:
            raise ValueError(f"unknown fault {fault}")
        self.fault = fault
        self.backing = {}
        self.status = LowWater(release)
        self.reset_core()

    # state

    def reset_core(self):
        self.configuration = Configuration()
        self.allocators = {}
        self.free_counts = [FREE_COUNT_RESET] * POOLS
        self.mapping = dict(self.backing)
        self.status.reset_core()

    def preload(self, volume, vext, pext):
        self.backing[(volume, vext)] = pext
        self.mapping[(volume, vext)] = pext

    def allocator(self, slice_id, pool):
        key = (slice_id, pool)
        if key not in self.allocators:
            self.allocators[key] = Allocator(self.fault)
        return self.allocators[key]

    def state(self, volume, vext):
        return self.mapping.get((volume, vext))

    def forget(self, volume, vext):
        self.mapping[(volume, vext)] = UNKNOWN

    def free_count(self, pool):
        return self.free_counts[pool]

    # configuration takes effect for every request behind it

    def configure(self, request):
        kind = (request.vext >> 8) & 3
        index = request.vext & 0xFF
        current = self.configuration
        if kind == 0:
            bases = list(current.pool_base)
            bases[index & 3] = request.payload & PEXT_MASK
            self.configuration = replace(current, pool_base=tuple(bases))
        elif kind == 1:
            entries = list(current.directory)
            entries[index] = DirectoryEntry.decode(request.payload & 0xFFFFFFFF)
            self.configuration = replace(current, directory=tuple(entries))
        elif kind == 2:
            levels = list(current.low_water)
            levels[index & 3] = request.payload & 0x3FFFF
            self.configuration = replace(current, low_water=tuple(levels))
            self.status.edge(thresholds={index & 3: levels[index & 3]})
        elif index == 0:
            self.configuration = replace(current, fill_base=request.payload & 0x1F)
        elif index == 1:
            self.configuration = replace(current, status_address=request.payload)

    def snapshot(self, request):
        if request.opcode == CONFIGURE:
            self.configure(request)
        return self.configuration

    def pext_of(self, configuration, slice_id, pool, index):
        return (configuration.pool_base[pool] + slice_id * EXTENTS_PER_SLICE + index) & PEXT_MASK

    # first pool 0..3 whose current base puts pext in this slice's range
    def owning_pool(self, configuration, slice_id, pext):
        for pool in range(POOLS):
            offset = (pext - self.pext_of(configuration, slice_id, pool, 0)) & PEXT_MASK
            if offset < EXTENTS_PER_SLICE:
                return pool, offset
        if self.fault == "free_outside_pool":
            return 0, pext % EXTENTS_PER_SLICE
        return None, None

    # every legal outcome of one request against one mapping state; an
    # unknown mapping takes the observed pext as its candidate
    def outcomes(self, request, configuration, state, observed=0):
        tag = request.tag
        if request.opcode == CONFIGURE:
            return [Outcome(Response(tag, CONFIGURED), state)]
        entry = configuration.directory[request.volume]
        if not entry.valid and self.fault != "directory_ignored":
            return [Outcome(Response(tag, ERROR), state)]
        if entry.read_only and request.opcode != READ and self.fault != "read_only_ignored":
            return [Outcome(Response(tag, ERROR), state)]
        slice_id = slice_of(request.volume, request.vext)
        allocator = self.allocator(slice_id, entry.pool)
        mapped = [state] if state not in (None, UNKNOWN) else []
        unmapped = state is None or state is UNKNOWN
        if state is UNKNOWN and observed:
            mapped = [observed]
        results = []
        for pext in mapped:
            if request.opcode == UNMAP:
                results.append(Outcome(Response(tag, UNMAPPED, pext), None, release=pext))
            else:
                results.append(Outcome(Response(tag, MAPPED, pext), pext))
        if unmapped:
            if request.opcode == WRITE:
                if allocator.empty():
                    results.append(Outcome(Response(tag, POOL_EMPTY), None))
                for index in sorted(allocator.legal()):
                    pext = self.pext_of(configuration, slice_id, entry.pool, index)
                    results.append(Outcome(Response(tag, ALLOCATED, pext), pext, allocation=index))
            else:
                results.append(Outcome(Response(tag, UNMAPPED), None))
        return results

    def apply(self, request, response, configuration=None, error_allowed=False):
        if configuration is None:
            configuration = self.snapshot(request)
        key = (request.volume, request.vext)
        state = self.state(*key)
        if response.tag != request.tag:
            raise Mismatch(f"{request.describe()}: answered with tag {response.tag:03x}")
        if response.status == ERROR and error_allowed and request.opcode != CONFIGURE and response.pext == 0:
            return
        legal = self.outcomes(request, configuration, state, response.pext)
        chosen = [outcome for outcome in legal if outcome.response == response]
        if not chosen:
            raise Mismatch(f"{request.describe()}: got {response.describe()}, expected {self.describe(legal)}")
        outcome = chosen[0]
        entry = configuration.directory[request.volume]
        slice_id = slice_of(*key)
        if outcome.allocation is not None:
            self.allocator(slice_id, entry.pool).take(outcome.allocation)
            self.free_counts[entry.pool] -= 1
            self.status.edge(deltas={entry.pool: -1})
        if outcome.release is not None:
            owner, index = self.owning_pool(configuration, slice_id, outcome.release)
            if owner is not None and self.allocator(slice_id, owner).release(index):
                self.free_counts[owner] += 1
                self.status.edge(deltas={owner: 1})
        if request.opcode != CONFIGURE:
            self.mapping[key] = outcome.state

    def describe(self, legal):
        shown = [outcome.response.describe() for outcome in legal[:4]]
        if len(legal) > 4:
            shown.append(f"or {len(legal) - 4} more")
        return ", ".join(shown)

    # sequential use: one request at a time, the lowest legal allocation
    def run(self, request):
        if isinstance(request, int):
            request = Request.decode(request)
        configuration = self.snapshot(request)
        state = self.state(request.volume, request.vext)
        if state is UNKNOWN:
            raise Mismatch(f"{request.describe()}: mapping unknown after a core reset")
        legal = self.outcomes(request, configuration, state)
        allocations = [outcome for outcome in legal if outcome.allocation is not None]
        if allocations:
            outcome = min(allocations, key=lambda item: item.allocation)
        else:
            outcome = legal[0]
        self.apply(request, outcome.response, configuration)
        return outcome.response


class TraceChecker:
    def __init__(self, engine=None):
        self.engine = engine or Engine()
        self.pending = {}
        self.order = []
        self.changed = set()
        self.line_number = 0
        self.checked = 0

    def request(self, word):
        request = Request.decode(word)
        if request.tag in self.pending:
            raise Mismatch(f"tag {request.tag:03x} reused while outstanding")
        if request.opcode in (WRITE, UNMAP):
            self.changed.add((request.volume, request.vext))
        item = Pending(request, self.engine.snapshot(request))
        self.pending[request.tag] = item
        self.order.append(item)

    def response(self, word):
        response = Response.decode(word)
        item = self.pending.get(response.tag)
        if item is None:
            raise Mismatch(f"response {response.describe()} has no outstanding request")
        item.response = response
        self.drain()

    # answers to one extent are applied in request order
    def drain(self):
        blocked = set()
        for item in list(self.order):
            request = item.request
            key = None if request.opcode == CONFIGURE else (request.volume, request.vext)
            if key in blocked:
                continue
            if item.response is None:
                if key is not None:
                    blocked.add(key)
                continue
            self.engine.apply(request, item.response, item.configuration, item.error_allowed)
            self.checked += 1
            self.order.remove(item)
            del self.pending[request.tag]

    # a fabric reset or a read error may answer any outstanding request ERROR
    def error_window(self):
        for item in self.order:
            if item.response is None:
                item.error_allowed = True

    # a core reset drops every outstanding request; a change made since the
    # last quiet point may or may not have reached the backing map
    def reset_core(self):
        mapping = dict(self.engine.mapping)
        self.engine.reset_core()
        self.engine.mapping.update(mapping)
        for key in self.changed:
            self.engine.forget(*key)
        self.pending.clear()
        self.order.clear()

    def quiet(self):
        if self.order:
            tags = " ".join(f"{item.request.tag:03x}" for item in self.order)
            raise Mismatch(f"QUIET with requests outstanding: {tags}")
        self.changed = set()

    def line(self, text):
        self.line_number += 1
        words = text.split()
        if not words:
            return
        keyword = words[0]
        if keyword == "REQ":
            self.request(int(words[1], 16))
        elif keyword == "RSP":
            self.response(int(words[1], 16))
        elif keyword == "MAP":
            self.engine.preload(int(words[1], 16), int(words[2], 16), int(words[3], 16))
        elif keyword == "RESET" and words[1] == "CORE":
            self.reset_core()
        elif keyword == "RESET" and words[1] == "FABRIC":
            self.engine.status.reset_fabric()
            self.error_window()
        elif keyword == "FILL_ERROR":
            self.error_window()
        elif keyword == "QUIET":
            self.quiet()

    def finish(self):
        if self.order:
            tags = " ".join(f"{item.request.tag:03x}" for item in self.order)
            raise Mismatch(f"no response for tags {tags}")


def check_trace(path):
    checker = TraceChecker()
    try:
        trace = open(path)
    except OSError as problem:
        print(problem, file=sys.stderr)
        return 2
    with trace:
        for text in trace:
            try:
                checker.line(text)
            except (Mismatch, ValueError, IndexError) as problem:
                print(f"{path}:{checker.line_number}: {problem}", file=sys.stderr)
                return 1
    try:
        checker.finish()
    except Mismatch as problem:
        print(f"{path}: {problem}", file=sys.stderr)
        return 1
    print(f"{path}: {checker.checked} responses checked")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Taconite-TPE reference model")
    parser.add_argument("--trace", required=True, help="transaction log of the testbench")
    arguments = parser.parse_args(argv)
    return check_trace(arguments.trace)


if __name__ == "__main__":
    sys.exit(main())

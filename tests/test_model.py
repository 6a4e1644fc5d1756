import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from tpe_model import (  # noqa: E402
    ALLOCATED,
    CONFIGURE,
    CONFIGURED,
    ERROR,
    FAULTS,
    FREE_COUNT_RESET,
    MAPPED,
    POOL_EMPTY,
    READ,
    UNMAP,
    UNMAPPED,
    WRITE,
    Engine,
    LowWater,
    Mismatch,
    Request,
    Response,
    StatusRecord,
    TraceChecker,
    slice_of,
)

CASES = ROOT / "tests" / "cases" / "model_counterexamples.txt"
MODEL = ROOT / "model" / "tpe_model.py"
STATUS = {"MAPPED": MAPPED, "ALLOCATED": ALLOCATED, "UNMAPPED": UNMAPPED, "POOL_EMPTY": POOL_EMPTY, "ERROR": ERROR}
OPCODE = {"read": READ, "write": WRITE, "unmap": UNMAP}
BASE = 0x0100000


def directory(tag, volume, valid=True, read_only=False, pool=0):
    payload = (valid << 31) | (read_only << 30) | (pool << 28)
    return Request(CONFIGURE, tag, 0, (1 << 8) | volume, payload)


def pool_base(tag, pool, base):
    return Request(CONFIGURE, tag, 0, pool, base)


def low_water(tag, pool, level):
    return Request(CONFIGURE, tag, 0, (2 << 8) | pool, level)


def extents(volume, slice_id, start=0):
    vext = start
    while True:
        if slice_of(volume, vext) == slice_id:
            yield vext
        vext += 1


def ready(engine, volume=1, pool=0, base=BASE):
    assert engine.run(directory(0xF00, volume, pool=pool)) == Response(0xF00, CONFIGURED)
    assert engine.run(pool_base(0xF01, pool, base)) == Response(0xF01, CONFIGURED)


def answer(engine, opcode, tag, volume, vext):
    return engine.run(Request(opcode, tag, volume, vext))


# scenarios, each with answers typed from the specification

def reset_state(engine):
    assert answer(engine, READ, 1, 1, 4) == Response(1, ERROR)
    assert answer(engine, WRITE, 2, 1, 4) == Response(2, ERROR)
    ready(engine)
    assert answer(engine, READ, 3, 1, 4) == Response(3, UNMAPPED)
    assert engine.run(directory(4, 1, valid=False)) == Response(4, CONFIGURED)
    assert answer(engine, READ, 5, 1, 4) == Response(5, ERROR)


def ascending_allocation(engine):
    ready(engine)
    slice0 = extents(1, 0)
    for index in range(70):
        assert answer(engine, WRITE, index, 1, next(slice0)) == Response(index, ALLOCATED, BASE + index)
    vext = next(extents(1, 3))
    assert answer(engine, WRITE, 0x100, 1, vext) == Response(0x100, ALLOCATED, BASE + 3 * 16384)
    assert answer(engine, WRITE, 0x101, 1, vext) == Response(0x101, MAPPED, BASE + 3 * 16384)
    assert engine.free_count(0) == 131072 - 71


def read_only_volume(engine):
    ready(engine)
    vext = next(extents(1, 2))
    assert answer(engine, WRITE, 1, 1, vext) == Response(1, ALLOCATED, BASE + 2 * 16384)
    assert engine.run(directory(2, 1, read_only=True)) == Response(2, CONFIGURED)
    assert answer(engine, WRITE, 3, 1, vext + 8) == Response(3, ERROR)
    assert answer(engine, UNMAP, 4, 1, vext) == Response(4, ERROR)
    assert answer(engine, READ, 5, 1, vext) == Response(5, MAPPED, BASE + 2 * 16384)


def unmap_then_reuse(engine):
    ready(engine)
    first, second, third = (vext for vext, _ in zip(extents(1, 0), range(3)))
    assert answer(engine, WRITE, 1, 1, first) == Response(1, ALLOCATED, BASE)
    assert answer(engine, WRITE, 2, 1, second) == Response(2, ALLOCATED, BASE + 1)
    assert answer(engine, UNMAP, 3, 1, first) == Response(3, UNMAPPED, BASE)
    assert answer(engine, UNMAP, 4, 1, first) == Response(4, UNMAPPED, 0)
    assert answer(engine, READ, 5, 1, first) == Response(5, UNMAPPED, 0)
    assert engine.free_count(0) == 131072 - 1
    assert answer(engine, WRITE, 6, 1, third) == Response(6, ALLOCATED, BASE)


# second review, case 4: the old extent lies outside the current pool
def unmap_outside_pool(engine):
    old = next(extents(1, 0))
    engine.preload(1, old, 0x0000005)
    ready(engine)
    for pool in range(1, 4):
        assert engine.run(pool_base(0x10 + pool, pool, pool << 21)).status == CONFIGURED
    fresh = extents(1, 0, old + 1)
    for index in range(6):
        assert answer(engine, WRITE, index, 1, next(fresh)) == Response(index, ALLOCATED, BASE + index)
    assert answer(engine, UNMAP, 6, 1, old) == Response(6, UNMAPPED, 0x0000005)
    assert engine.free_count(0) == 131072 - 6
    assert answer(engine, WRITE, 7, 1, next(fresh)) == Response(7, ALLOCATED, BASE + 6)


# pools 1 to 3 keep base 0, so the old extent falls into pool 1, where it is free
def unmap_into_unused_pool(engine):
    old = next(extents(1, 0))
    engine.preload(1, old, 0x0000005)
    ready(engine)
    assert answer(engine, WRITE, 1, 1, old + 8) == Response(1, ALLOCATED, BASE)
    assert answer(engine, UNMAP, 2, 1, old) == Response(2, UNMAPPED, 0x0000005)
    assert engine.free_count(1) == 131072
    assert engine.free_count(0) == 131072 - 1


def pool_empty(engine):
    ready(engine)
    slice5 = extents(1, 5)
    for index in range(16384):
        assert answer(engine, WRITE, index & 0xFFF, 1, next(slice5)).status == ALLOCATED
    last = next(slice5)
    assert answer(engine, WRITE, 1, 1, last) == Response(1, POOL_EMPTY, 0)
    assert answer(engine, READ, 2, 1, last) == Response(2, UNMAPPED, 0)
    assert answer(engine, WRITE, 3, 1, next(extents(1, 4))) == Response(3, ALLOCATED, BASE + 4 * 16384)


SCENARIOS = [
    reset_state,
    ascending_allocation,
    read_only_volume,
    unmap_then_reuse,
    unmap_outside_pool,
    unmap_into_unused_pool,
    pool_empty,
]


@pytest.mark.parametrize("scenario", SCENARIOS, ids=lambda item: item.__name__)
def test_scenario(scenario):
    scenario(Engine())


@pytest.mark.parametrize("fault", FAULTS)
def test_fault_is_caught(fault):
    caught = []
    for scenario in SCENARIOS:
        try:
            scenario(Engine(fault))
        except (AssertionError, Mismatch):
            caught.append(scenario.__name__)
    assert caught, f"no scenario fails with {fault}"


# trace checking

def trace_lines(*events):
    lines = []
    for event in events:
        if isinstance(event, Request):
            lines.append(f"REQ {event.encode():024x}")
        elif isinstance(event, Response):
            lines.append(f"RSP {event.encode():016x}")
        else:
            lines.append(event)
    return lines


def check(lines):
    checker = TraceChecker()
    for text in lines:
        checker.line(text)
    checker.finish()
    return checker


def test_trace_responses_out_of_order():
    first, second = (vext for vext, _ in zip(extents(1, 0), range(2)))
    checker = check(trace_lines(
        directory(1, 1), pool_base(2, 0, BASE),
        Request(WRITE, 3, 1, first), Request(READ, 4, 1, first), Request(WRITE, 5, 1, second),
        Response(1, CONFIGURED), Response(2, CONFIGURED),
        Response(4, MAPPED, BASE + 1), Response(5, ALLOCATED, BASE), Response(3, ALLOCATED, BASE + 1),
        "QUIET",
    ))
    assert checker.checked == 5


def test_trace_configuration_takes_effect_behind():
    vext = next(extents(1, 0))
    check(trace_lines(
        directory(1, 1), pool_base(2, 0, BASE),
        Request(WRITE, 3, 1, vext), pool_base(4, 0, 0x0200000),
        Response(4, CONFIGURED), Response(1, CONFIGURED), Response(2, CONFIGURED),
        Response(3, ALLOCATED, BASE),
    ))


def test_trace_rejects_wrong_pext():
    vext = next(extents(1, 0))
    with pytest.raises(Mismatch):
        check(trace_lines(
            directory(1, 1), pool_base(2, 0, BASE), Request(WRITE, 3, 1, vext),
            Response(1, CONFIGURED), Response(2, CONFIGURED), Response(3, ALLOCATED, BASE + 1),
        ))


def test_trace_error_only_around_a_fabric_reset():
    vext = next(extents(1, 0))
    events = [directory(1, 1), pool_base(2, 0, BASE), Request(WRITE, 3, 1, vext),
              Response(1, CONFIGURED), Response(2, CONFIGURED)]
    check(trace_lines(*events, "RESET FABRIC", Response(3, ERROR), Request(READ, 4, 1, vext), Response(4, UNMAPPED)))
    with pytest.raises(Mismatch):
        check(trace_lines(*events, Response(3, ERROR)))


def test_trace_core_reset_leaves_recent_changes_open():
    vext = next(extents(1, 0))
    check(trace_lines(
        directory(1, 1), pool_base(2, 0, BASE), Request(WRITE, 3, 1, vext),
        Response(1, CONFIGURED), Response(2, CONFIGURED), Response(3, ALLOCATED, BASE),
        "RESET CORE", directory(4, 1), pool_base(5, 0, 0x0200000), Request(READ, 6, 1, vext),
        Response(4, CONFIGURED), Response(5, CONFIGURED), Response(6, UNMAPPED),
    ))


def test_trace_missing_response():
    with pytest.raises(Mismatch):
        check(trace_lines(directory(1, 1)))


def test_command_line(tmp_path):
    vext = next(extents(1, 0))
    good = trace_lines(directory(1, 1), pool_base(2, 0, BASE), Request(WRITE, 3, 1, vext),
                       Response(1, CONFIGURED), Response(2, CONFIGURED), Response(3, ALLOCATED, BASE))
    path = tmp_path / "good.log"
    path.write_text("\n".join(good) + "\n")
    assert subprocess.run([sys.executable, str(MODEL), "--trace", str(path)]).returncode == 0
    bad = good[:-1] + trace_lines(Response(3, ALLOCATED, BASE + 2))
    path.write_text("\n".join(bad) + "\n")
    assert subprocess.run([sys.executable, str(MODEL), "--trace", str(path)]).returncode != 0


# the counterexample cases, as far as the ports show them

def parse_cases():
    cases = {}
    name = None
    for text in CASES.read_text().splitlines():
        words = text.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "case":
            name = words[1]
            cases[name] = []
        elif words[0] == "end":
            name = None
        else:
            if words[0] == "at":
                words = words[2:]
            cases[name].append(words)
    return cases


def replay_case(steps):
    engine = Engine()
    checker = TraceChecker(engine)
    checker.line(f"REQ {directory(0xF00, 1).encode():024x}")
    checker.line(f"REQ {pool_base(0xF01, 0, BASE).encode():024x}")
    checker.line(f"RSP {Response(0xF00, CONFIGURED).encode():016x}")
    checker.line(f"RSP {Response(0xF01, CONFIGURED).encode():016x}")
    tag = 0xE00
    for words in steps:
        if words[0] == "map":
            engine.preload(int(words[1], 16), int(words[2], 16), int(words[3], 16))
        elif words[0] == "request":
            request = Request(OPCODE[words[2]], int(words[1], 16), int(words[3], 16), int(words[4], 16))
            checker.line(f"REQ {request.encode():024x}")
        elif words[0] == "expect":
            pext = int(words[3].split("|")[0], 16)
            checker.line(f"RSP {Response(int(words[1], 16), STATUS[words[2]], pext).encode():016x}")
        elif words[0] == "reset":
            checker.line("RESET FABRIC")
        elif words[0] == "exhaust":
            volume = int(words[1], 16)
            for vext in extents(volume, 0, 0x10000):
                request = Request(WRITE, tag, volume, vext)
                response = engine.run(request)
                if response.status == POOL_EMPTY:
                    break
        elif words[0] == "check":
            expected = None if words[4] == "unmapped" else int(words[4], 16)
            assert engine.state(int(words[2], 16), int(words[3], 16)) == expected
    checker.finish()


@pytest.mark.parametrize("name", sorted(parse_cases()))
def test_counterexample_case(name):
    replay_case(parse_cases()[name])


# low-water status records, release 1.0 and release 1.1

FULL = FREE_COUNT_RESET


def record(below, sequence=0, counts=(FULL, FULL, FULL, FULL)):
    return StatusRecord(tuple(counts), below, sequence)


def written(status):
    issued = status.issue()
    if issued is not None:
        status.answer()
    return issued


@pytest.mark.parametrize("release", ["1.0", "1.1"])
def test_status_rise_is_reported(release):
    status = LowWater(release)
    status.edge(thresholds={2: FULL + 1})
    assert written(status) == record(0b0100)
    assert written(status) is None
    status.quiet()


@pytest.mark.parametrize("release, reported", [("1.0", False), ("1.1", True)])
def test_status_fall(release, reported):
    status = LowWater(release)
    status.edge(thresholds={0: 10})
    status.edge(deltas={0: -FULL + 9})
    assert written(status) == record(0b0001, 0, (9, FULL, FULL, FULL))
    status.edge(deltas={0: 1})
    expected = record(0b0000, 1, (10, FULL, FULL, FULL)) if reported else None
    assert written(status) == expected


@pytest.mark.parametrize("release", ["1.0", "1.1"])
def test_status_changes_merge_while_outstanding(release):
    status = LowWater(release)
    status.edge(thresholds={1: FULL + 1})
    first = status.issue()
    assert first == record(0b0010)
    status.edge(thresholds={3: FULL + 1})
    status.edge(deltas={0: -5})
    assert status.issue() is None
    status.answer()
    sequence = 1 if release == "1.1" else 0
    assert written(status) == record(0b1010, sequence, (FULL - 5, FULL, FULL, FULL))
    assert written(status) is None


def test_status_rise_and_fall_merge_into_one_record():
    status = LowWater("1.1")
    status.edge(thresholds={0: FULL + 1})
    status.edge(thresholds={0: 0})
    assert written(status) == record(0b0000)
    assert written(status) is None


@pytest.mark.parametrize("release", ["1.0", "1.1"])
def test_status_threshold_and_count_at_one_edge(release):
    status = LowWater(release)
    status.edge(deltas={0: 100 - FULL}, thresholds={0: 100})
    assert written(status) is None
    # the count alone would raise the flag, together with the threshold it stays
    status.edge(deltas={0: -1}, thresholds={0: 99})
    assert written(status) is None
    status.edge(deltas={0: -1})
    assert written(status) == record(0b0001, 0, (98, FULL, FULL, FULL))
    # the count alone would keep the flag, together with the threshold it falls
    status.edge(deltas={0: -1}, thresholds={0: 50})
    fall = written(status)
    if release == "1.1":
        assert fall == record(0b0000, 1, (97, FULL, FULL, FULL))
    else:
        assert fall is None


def test_status_sequence_wraps():
    status = LowWater("1.1")
    numbers = []
    for index in range(258):
        status.edge(thresholds={0: FULL + 1 if index % 2 == 0 else 0})
        numbers.append(written(status).sequence)
    assert numbers == list(range(256)) + [0, 1]


def test_status_sequence_in_the_record_word():
    word = record(0b1001, 0xA5, (1, 2, 3, 4)).encode()
    assert (word >> 76) & 0xFF == 0xA5
    assert word >> 84 == 0
    assert StatusRecord.decode(word, "1.1") == record(0b1001, 0xA5, (1, 2, 3, 4))
    with pytest.raises(Mismatch):
        StatusRecord.decode(word, "1.0")
    with pytest.raises(Mismatch):
        StatusRecord.decode(word | (1 << 84), "1.1")


def test_status_release_10_has_no_sequence():
    status = LowWater("1.0")
    for index in range(3):
        status.edge(thresholds={0: FULL + 1})
        assert written(status).encode() >> 76 == 0
        status.edge(thresholds={0: 0})


@pytest.mark.parametrize("release", ["1.0", "1.1"])
def test_status_fabric_reset_recovery(release):
    status = LowWater(release)
    status.edge(thresholds={0: FULL + 1})
    for _ in range(5):
        written(status)
        status.edge(thresholds={0: 0})
        status.edge(thresholds={0: FULL + 1})
    assert status.issue() is not None
    # the record on AW is lost, and the recovery record starts the sequence again
    status.reset_fabric()
    assert written(status) == record(0b0001)
    assert written(status) is None


@pytest.mark.parametrize("release, recovery", [("1.0", False), ("1.1", True)])
def test_status_fabric_reset_with_no_pool_below(release, recovery):
    status = LowWater(release)
    status.edge(thresholds={3: 100})
    written(status)
    status.reset_fabric()
    expected = record(0b0000) if recovery else None
    assert written(status) == expected
    status.quiet()


def test_status_fabric_reset_with_every_threshold_zero():
    status = LowWater("1.1")
    status.edge(thresholds={0: FULL + 1})
    written(status)
    status.edge(thresholds={0: 0})
    status.reset_fabric()
    status.quiet()
    assert written(status) == record(0b0000)


@pytest.mark.parametrize("release", ["1.0", "1.1"])
def test_status_core_reset(release):
    status = LowWater(release)
    status.edge(thresholds={0: FULL + 1})
    written(status)
    status.edge(thresholds={1: FULL + 1})
    outstanding = status.issue()
    status.edge(thresholds={2: FULL + 1})
    status.reset_core()
    # the record already issued completes, the one asked for is lost
    status.answer()
    assert written(status) is None
    status.quiet()
    status.edge(thresholds={3: FULL + 1})
    sequence = outstanding.sequence + 1 if release == "1.1" else 0
    assert written(status) == record(0b1000, sequence)


def test_status_both_resets():
    status = LowWater("1.1")
    for pool in range(3):
        status.edge(thresholds={pool: FULL + 1})
        written(status)
    status.reset_both()
    assert written(status) is None
    status.edge(thresholds={0: FULL + 1})
    assert written(status) == record(0b0001, 0)


def test_status_observe_catches_wrong_records():
    status = LowWater("1.1")
    with pytest.raises(Mismatch):
        status.observe(record(0b0000).encode())
    status.edge(thresholds={0: FULL + 1})
    with pytest.raises(Mismatch):
        status.observe(record(0b0001, 1).encode())
    status = LowWater("1.1")
    status.edge(thresholds={0: FULL + 1})
    status.observe(record(0b0001, 0).encode())
    status.edge(thresholds={0: 0})
    with pytest.raises(Mismatch):
        status.observe(record(0b0000, 1).encode())
    status.answer()
    status.observe(record(0b0000, 1).encode())
    status.answer()
    status.quiet()
    status.edge(thresholds={1: FULL + 1})
    with pytest.raises(Mismatch):
        status.quiet()
    with pytest.raises(Mismatch):
        LowWater("1.1").answer()


def test_status_release_is_checked():
    with pytest.raises(ValueError):
        LowWater("2.0")


@pytest.mark.parametrize("release", ["1.0", "1.1"])
def test_status_from_requests(release):
    engine = Engine(release=release)
    ready(engine)
    status = engine.status
    assert engine.run(low_water(0x10, 0, FULL - 2)) == Response(0x10, CONFIGURED)
    first, second, third = (vext for vext, _ in zip(extents(1, 0), range(3)))
    assert answer(engine, WRITE, 1, 1, first).status == ALLOCATED
    assert answer(engine, WRITE, 2, 1, second).status == ALLOCATED
    assert written(status) is None
    assert answer(engine, WRITE, 3, 1, third).status == ALLOCATED
    assert written(status) == record(0b0001, 0, (FULL - 3, FULL, FULL, FULL))
    assert answer(engine, UNMAP, 4, 1, third) == Response(4, UNMAPPED, BASE + 2)
    fall = written(status)
    if release == "1.1":
        assert fall == record(0b0000, 1, (FULL - 2, FULL, FULL, FULL))
    else:
        assert fall is None
    engine.reset_core()
    assert written(status) is None
    assert engine.status.thresholds == [0, 0, 0, 0]

# Tracking solver program against the model

import numpy as np
import pytest

from model import track_program as tp


def check(case):
    want = tp.expected(case)
    got = tp.simulate(case)
    print(f"{case['kind']}: pairs {got['pairs']}, flags {tp.flag_names(got['flags'])}, "
          f"{got['cycles']} cycles")
    assert {key: got[key] for key in want} == want
    return got


def test_program_fits_its_memories():
    words, registers, asm = tp.program()
    print(f"program {len(words)} of {tp.ROM_DEPTH} words, {asm.next_register} registers")
    assert len(words) <= tp.ROM_DEPTH
    assert asm.next_register <= tp.REGISTERS


@pytest.mark.parametrize("kind", tp.KINDS)
def test_every_kind_matches_the_model(kind):
    check(tp.random_case(np.random.default_rng(sum(map(ord, kind))), kind))


def test_random_updates_match_the_model(request):
    count = request.config.getoption("--track-cases")
    rng = np.random.default_rng(2026)
    seen = set()
    for number in range(count):
        got = check(tp.random_case(rng))
        seen.update(tp.flag_names(got["flags"]))
    print(f"{count} updates, outcomes {sorted(seen)}")


def test_full_update_stays_within_the_cycle_limit():
    got = check(tp.random_case(np.random.default_rng(7), "white"))
    assert got["pairs"] == tp.LAST - tp.FIRST + 1
    assert got["cycles"] <= 300_000


def test_planted_fault_is_caught():
    # Drop the rounding of the shift that forms c, so c reads one low on half the steps
    words, registers, asm = tp.program()
    faulty = list(words)
    hits = 0
    for address, word in enumerate(words):
        if word >> 33 == tp.MUL and tp.field(word, 12, 11) == tp.SHR and tp.field(word, 5, 0) == 24 \
                and tp.field(word, 8, 8):
            faulty[address] = word & ~(1 << 8)
            hits += 1
    assert hits
    case = tp.random_case(np.random.default_rng(7), "white")
    want = tp.expected(case)
    got = tp.simulate(case, faulty, registers)
    print(f"{hits} roundings dropped: result {got['result']} against {want['result']}")
    assert {key: got[key] for key in want} != want

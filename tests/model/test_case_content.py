import random

import pds_model
from make_cases import CASES, rounding_edge
from pds_model import Slice


def run_case(name):
    build, seed = next((build, seed) for case, build, seed, _ in CASES if case == name)
    model = Slice()
    model.run(build(random.Random(seed)))
    return model.windows


def test_half_words_leave_the_last_word_half_full():
    windows = run_case("half_words")
    assert [len(window.entries) for window in windows] == [9, 19, 1023]
    assert [window.sweeps for window in windows] == [2, 0, 1]

    # count - 1 sets every bit from 1 to 9 in some window
    combined = 0
    for window in windows:
        combined |= len(window.entries) - 1
    assert combined & 0x3FE == 0x3FE

    # with no sweep the doses stay at the initial ones, and the window has
    # pairs in range that a sweep would have used
    assert windows[1].pairs == 0
    assert any(windows[1].partner_lists)


def test_bin_grid_centres_near_boundaries():
    for window in run_case("bin_grid"):
        pitch = window.pitch
        near = [0, 0]
        for entry in window.entries:
            shot = entry["shot"]
            centres = (shot.x0 + (shot.w >> 1), shot.y0 + (shot.h >> 1))
            for axis in range(2):
                offset = (centres[axis] - window.origin[axis]) % (1 << pitch)
                near[axis] += min(offset, (1 << pitch) - offset) <= 8
        assert pitch <= 6
        assert min(window.origin) % 16 != 0
        assert min(near) >= len(window.entries) // 2
        assert window.out_of_grid > 0


def test_fast_issue_targets_are_cheap():
    window = run_case("fast_issue")[0]
    assert window.sweeps == 4

    # every target reads at most four candidates, and has one partner or none
    for entry in window.entries:
        assert len(list(window.candidates(entry["bin"]))) <= 4
    assert all(len(row) <= 1 for row in window.partner_lists)
    singles = sum(not row for row in window.partner_lists)
    assert 0 < singles < len(window.entries)

    # some word partners (2k, 2k + 1) are partners in range
    assert any(row and row[0][0] == index ^ 1 for index, row in enumerate(window.partner_lists))


def test_round_edges_reach_every_edge(monkeypatch):
    edges = set()
    mask_bits = set()
    plain_scale = pds_model.scale

    def scale(recip, residual):
        if recip:
            edge = rounding_edge(recip, residual)
            edges.add(edge)
            q, guard = edge[:2]
            if guard and q < -2 and (-q - 1) & (-q - 2) == 0:
                mask_bits.add((recip >> 15) + (-q - 1).bit_length())
        return plain_scale(recip, residual)

    monkeypatch.setattr(pds_model, "scale", scale)
    windows = run_case("round_edges")
    low = {(q, guard, 1, parity) for q in (-2, -1) for guard in (0, 1) for parity in (0, 1)}
    assert low <= edges
    high = {(q, guard) for q, guard, _, _ in edges if 65534 <= q <= 65536}
    assert high == {(q, guard) for q in (65534, 65535, 65536) for guard in (0, 1)}
    assert set(range(11, 36)) | {8} <= mask_bits
    assert sum(window.clamps for window in windows) > 0


def test_self_terms_cover_every_leading_one(monkeypatch):
    terms = []
    plain_reciprocal = pds_model.reciprocal

    def reciprocal(k):
        terms.append(k)
        return plain_reciprocal(k)

    monkeypatch.setattr(pds_model, "reciprocal", reciprocal)
    run_case("self_terms")
    assert {k.bit_length() - 1 for k in terms if k > 0} == set(range(29))
    assert pds_model.K_MAX in terms and 0 in terms
    assert any(pds_model.K_MIN < k < 0 for k in terms)


def test_counts_pass_1024():
    window = run_case("counts")[0]
    assert window.sweeps == 0 and len(window.entries) == 1024
    counts = (window.dropped, window.out_of_grid, window.pitch_breaks, window.tables_dropped,
              window.clamps)
    assert min(counts) >= 1024


def test_signed_sum_clamps_the_third_target_low():
    window = run_case("signed_sum")[0]
    assert [entry["dose"] for entry in window.entries] == [40, 50, 0, 37]
    assert window.clamps == 1

    # target 2: E = 17,280, partners 0, 1 and 3 with the initial dose of 3
    entry = window.entries[2]
    assert entry["target"] == 17280
    assert sorted(window.partner_lists[2]) == [(0, -252459), (1, 33300679), (3, 117691023)]
    total = -252459 * 40 + 33300679 * 50 + 117691023 * 37
    assert total == 6009503441
    assert (entry["target"] << 16) - total == -4877041361


def test_signed_windows_mix_signs_behind_many_partners():
    windows = run_case("signed_windows")
    assert len(windows) == 80
    assert all(1 <= window.sweeps and len(window.entries) >= 3 for window in windows)
    # targets with three partners or more and a negative coupling among them,
    # in the sparse-table windows
    mixed = sum(len(row) >= 3 and any(k < 0 for _, k in row)
                for window in windows[20:] for row in window.partner_lists)
    assert mixed >= 100
    # doses clamped at both ends
    doses = [entry["dose"] for window in windows for entry in window.entries]
    assert 0 in doses and 65535 in doses

# ============================================================================
# test_model.py : checks of the reference model
# ============================================================================

import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import rishikesh_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
CASE_FILES = [path for path in sorted(CASES.glob("*.json")) if "expect" in json.loads(path.read_text())]


# ============================================================================
# Case files
# ============================================================================

def run_case(name, **changes):
    case = model.load_case(CASES / name)
    case.update(changes)
    return model.simulate(case)


def check(result, expect):
    if "reads" in expect:
        assert [read["value"] for read in result["reads"]] == expect["reads"]

    if "records" in expect:
        seen = [[r["crossing"], r["offset"], r["hits"]] for r in result["records"]]
        assert seen == expect["records"]

    if "frames" in expect:
        seen = [[f["crossing"], f["hits"]] for f in result["frames"]]
        assert seen == expect["frames"]
        for frame in result["frames"]:
            assert frame["count"] == len(frame["hits"])

    if "frame_words" in expect:
        assert [f["words"] for f in result["frames"]] == expect["frame_words"]

    if "admitted_gaps" in expect:
        cycles = [frame["cycle"] for frame in result["admitted"]]
        assert [b - a for a, b in zip(cycles, cycles[1:])] == expect["admitted_gaps"]

    if "port_words" in expect:
        words = [[word, header] for _, word, header in result["port_words"]]
        assert words[:len(expect["port_words"])] == expect["port_words"]

    if "port_word_spacing" in expect:
        cycles = [cycle for cycle, _, _ in result["port_words"]]
        for frame in result["frames"]:
            first = cycles.index(frame["cycle"])
            span = cycles[first:first + frame["words"]]
            assert all(b - a == expect["port_word_spacing"] for a, b in zip(span, span[1:]))

    for name, value in expect.get("counters", {}).items():
        assert result["counters"][name] == value, name

    for name, value in expect.get("flags", {}).items():
        assert result["flags"][name] == value, name

    for name, value in expect.get("perf", {}).items():
        assert result["perf"][name] == value, name

    for engine, value in expect.get("engine_bins", {}).items():
        assert result["histogram"][int(engine)] == [value] * model.BINS, engine

    if "mbist_result" in expect:
        assert result["mbist_result"] == expect["mbist_result"]

    if "bins" in expect or "other_bins" in expect:
        listed = {}
        for engine, address, value in expect.get("bins", []):
            listed[(engine, address)] = value
        for engine in range(model.ENGINES):
            for address in range(model.BINS):
                actual = result["histogram"][engine][address]
                if (engine, address) in listed:
                    assert actual == listed[(engine, address)], (engine, address)
                elif "other_bins" in expect:
                    assert actual == expect["other_bins"], (engine, address)


@pytest.mark.parametrize("path", CASE_FILES, ids=[path.stem for path in CASE_FILES])
def test_case_file(path):
    case = model.load_case(path)
    check(model.simulate(case), case["expect"])


def test_wrong_expectation_fails():
    case = model.load_case(CASES / "label_taps.json")
    result = model.simulate(case)
    wrong = json.loads(json.dumps(case["expect"]))
    wrong["records"][0][2][1][1] = 5
    with pytest.raises(AssertionError):
        check(result, wrong)


def test_absolute_slot_inputs():
    case = {
        "cycles": 80,
        "levels": {"0": [[83, 1], [86, 0], [88, 1], [89, 0]]},
        "pulses": {"1": [[84, 2]], "2": [[95, 3]]},
    }
    records = [[r["crossing"], r["hits"]] for r in model.simulate(case)["records"]]
    assert records == [[10, [[0, 3], [1, 4]]], [11, [[0, 0], [2, 7]]]]


# ============================================================================
# Frame format
# ============================================================================

@pytest.mark.parametrize("count, words", [(1, 2), (2, 3), (3, 3), (6, 5), (20, 13), (48, 28)])
def test_frame_length(count, words):
    hits = [(channel, channel % 8) for channel in range(count)]
    packed = model.pack_frame(777, hits)
    assert len(packed) == words == model.frame_words(count)
    assert model.unpack_frame(packed) == (777, count, [list(hit) for hit in hits])


# ============================================================================
# Phase alignment
# ============================================================================

@pytest.mark.parametrize("rise", [20, 21, 22, 23])
def test_first_bcr_aligns_phase(rise):
    detected = rise + 2
    case = {
        "cycles": 80,
        "fc_bcr": [rise],
        "spi": [
            {"cycle": 1, "write": "BCR_VALUE", "data": 300},
            {"cycle": detected, "read": "CROSSING"},
            {"cycle": detected + 2, "read": "CROSSING"},
            {"cycle": detected + 3, "read": "CROSSING"},
        ],
    }
    reads = [read["value"] for read in model.simulate(case)["reads"]]
    phases = [value >> 24 & 3 for value in reads]
    assert phases == [1, 3, 0]
    assert reads[2] & 0x3FF == 300
    assert reads[1] & 0x3FF != 300


def test_later_bcr_acts_at_one_boundary():
    numbers = set()
    for rise in (60, 61, 62, 63):
        case = {
            "cycles": 80,
            "fc_bcr": [21, rise],
            "spi": [
                {"cycle": 40, "write": "BCR_VALUE", "data": 900},
                {"cycle": 65, "read": "CROSSING"},
                {"cycle": 66, "read": "CROSSING"},
            ],
        }
        reads = [read["value"] & 0x3FF for read in model.simulate(case)["reads"]]
        numbers.add(tuple(reads))
    assert numbers == {(9, 900)}


# ============================================================================
# Back-to-back full crossings
# ============================================================================

def test_back_to_back_full_crossings():
    result = run_case("back_to_back_48.json")
    records = result["records"]
    crossings = len(records)
    assert crossings == 110
    assert all(record["count"] == 48 for record in records)

    # Head plus three waiting entries hold 64 cycles of extraction, so after
    # the first four records one in four finds a free entry.
    queued = [index for index, record in enumerate(records) if record["queue"] == "queued"]
    assert queued == [0, 1, 2, 3] + list(range(5, crossings, 4))
    assert result["counters"]["ZS_DROP_COUNT"] == crossings - len(queued)

    # 28 words in and 8 words out every 16 cycles fill the FIFO by 20 words a
    # frame, so the 26th frame is the first that no longer fits.
    admitted = result["admitted"]
    assert [frame["truncated"] for frame in admitted[:29]] == [False] * 25 + [True] * 3 + [False]
    assert all(frame["count"] == 0 for frame in admitted if frame["truncated"])
    assert result["counters"]["TRUNC_COUNT"] == sum(frame["truncated"] for frame in admitted)
    # Admission reserves the whole frame and full-crossing headers come 16
    # cycles apart, so free space never reaches 0 and nothing is dropped.
    assert result["counters"]["DROP_COUNT"] == 0
    assert result["flags"]["TRUNC"] and result["flags"]["ZS_DROP"] and not result["flags"]["DROP"]

    sent = [[frame["crossing"], frame["count"]] for frame in result["frames"]]
    assert sent == [[frame["crossing"], frame["count"]] for frame in admitted[:len(sent)]]


def test_queue_entry_freed_in_arrival_cycle():
    case = model.load_case(CASES / "back_to_back_48.json")
    case["options"] = {"queue_frees_same_cycle": True}
    records = model.simulate(case)["records"]
    queued = [index for index, record in enumerate(records) if record["queue"] == "queued"]
    assert queued == [0, 1, 2, 3] + list(range(4, len(records), 4))


# ============================================================================
# Power-virus workload
# ============================================================================

def test_power_virus_figures():
    case = model.load_case(CASES / "power_virus.json")
    result = model.simulate(case)
    assert result["first_update_cycle"] == case["first_update"]
    assert result["perf"] == {
        "PERF_CYCLES":  20000,
        "PERF_UPDATES": 12 * 20000,
        "PERF_HITS":    3 * 20000,
    }
    assert result["flags"]["TRUNC"] and result["flags"]["ZS_DROP"]
    assert not result["flags"]["DROP"]

    counted = sum(value for engine in result["histogram"] for value in engine)
    assert counted == sum(record["count"] for record in result["records"] if record["counted"])


# ============================================================================
# Reset and paused clock
# ============================================================================

RESET_VALUES = {
    "ID":            0x52530001,
    "CONTROL":       0x00000000,
    "STATUS":        0x00002000,
    "BCR_VALUE":     0x00000000,
    "HIST_ADDR":     0x00000000,
    "HIST_DATA":     0x00000000,
    "HIST_CLEAR":    0x00000000,
    "MBIST_CONTROL": 0x00000000,
    "MBIST_RESULT":  0x00000000,
    "ZS_DROP_COUNT": 0x00000000,
    "TRUNC_COUNT":   0x00000000,
    "DROP_COUNT":    0x00000000,
    "SNAPSHOT":      0x00000000,
    "PERF_CYCLES":   0x00000000,
    "PERF_UPDATES":  0x00000000,
    "PERF_HITS":     0x00000000,
    "CHANNEL0":      0x00000100,
    "CHANNEL47":     0x00000100,
}


def test_reset_values():
    reset = 400
    case = {
        "cycles": 420,
        "delay_depth": 10,
        "pulses": {"all": [[2 * cycle + 1, 2] for cycle in range(40, 300, 4)]},
        "spi": [
            {"cycle": 1, "write": "CHANNEL0", "data": 0x0005},
            {"cycle": 2, "write": "CHANNEL47", "data": 0x0133},
            {"cycle": 3, "write": "BCR_VALUE", "data": 0x155},
            {"cycle": 4, "write": "HIST_CLEAR", "data": 1},
            {"cycle": 300, "write": "HIST_ADDR", "data": 0x321},
            {"cycle": 320, "write": "HIST_DATA", "data": 77},
            {"cycle": 330, "write": "CONTROL", "data": 1},
            {"cycle": 380, "write": "SNAPSHOT", "data": 0},
        ],
        "resets": [reset],
    }
    case["spi"] += [{"cycle": reset + 1 + index, "read": name} for index, name in enumerate(RESET_VALUES)]
    result = model.simulate(case)
    assert result["counters"] == {"ZS_DROP_COUNT": 0, "TRUNC_COUNT": 0, "DROP_COUNT": 0}
    after = [read for read in result["reads"] if read["cycle"] > reset]
    assert {read["name"]: read["value"] for read in after} == RESET_VALUES


def test_reset_restarts_timeline():
    reset = 150
    case = {
        "cycles": 200,
        "fc_bcr": [21],
        "spi": [{"cycle": 60, "read": "CROSSING"}, {"cycle": reset, "read": "CROSSING"},
                {"cycle": reset + 5, "read": "CROSSING"}],
        "resets": [reset],
    }
    values = [read["value"] for read in model.simulate(case)["reads"]]
    assert values[1:] == [0, (1 << 16) | 1 | (1 << 24)]


def delay_line_case(reset, with_reset):
    """Hits on every channel behind the largest tap, then RUN and a tap
    written in the few cycles that clk runs after rst_n."""
    case = {
        "cycles": 600,
        "delay_depth": 10,
        "pulses": {"all": [[2 * cycle + 1, 2] for cycle in range(100, 300, 4)]},
        "spi": [{"cycle": 1, "write": "CHANNEL%d" % channel, "data": 0x17F} for channel in range(48)],
    }
    case["spi"] += [
        {"cycle": reset + 3, "write": "CONTROL", "data": 1},
        {"cycle": reset + 9, "write": "CHANNEL42", "data": 0x17F},
        {"cycle": 580, "write": "SNAPSHOT", "data": 0},
    ]
    if with_reset:
        case["resets"] = [reset]
    return case


def test_reset_clears_delay_lines():
    reset = 300
    result = model.simulate(delay_line_case(reset, True))
    assert [record for record in result["records"] if record["cycle"] >= reset] == []
    assert [word for word in result["port_words"] if word[0] >= reset] == []
    assert result["perf"]["PERF_UPDATES"] == 0


def test_delay_lines_without_reset_give_hits():
    result = model.simulate(delay_line_case(300, False))
    assert [record for record in result["records"] if record["cycle"] >= 300] != []
    assert result["perf"]["PERF_UPDATES"] > 0

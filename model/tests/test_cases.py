from pathlib import Path

import pytest

from model.fields import SUBFIELD, Coefficients, OutShot
from model.gen_cases import (CASES, DUAL_FOLDER, DUAL_LANES,
                             EVENT_BAND_UPDATE, FORMAT_VERSION, GENERATED,
                             LANES, PATTERN_LIMIT_1, PATTERN_TALL, Case,
                             Segment, default_tables, figure, main,
                             write_case)

CASES_DIR = Path(__file__).resolve().parents[2] / "tests" / "cases"
NAMES = [build.__name__[:-len("_case")] for build in CASES]
FOLDERS = ([(name, LANES) for name in NAMES]
           + [(f"{DUAL_FOLDER}/{name}", DUAL_LANES) for name in NAMES])


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == GENERATED
    return [int(line, 16) for line in lines[1:]]


def differences(left, right):
    found = []
    for path in sorted(left.rglob("*.hex")):
        other = right / path.relative_to(left)
        if not other.exists() or other.read_bytes() != path.read_bytes():
            found.append(str(path.relative_to(left)))
    found += [str(path.relative_to(right)) for path in right.rglob("*.hex")
              if not (left / path.relative_to(right)).exists()]
    return found


@pytest.fixture(scope="module")
def fresh(tmp_path_factory):
    root = tmp_path_factory.mktemp("cases")
    assert main([str(root)]) == 0
    return root


def test_committed_cases_match_the_generator(fresh):
    assert differences(fresh, CASES_DIR) == []


def test_difference_check_sees_a_changed_file(fresh, tmp_path):
    copy = tmp_path / "workload"
    copy.mkdir()
    for path in (fresh / "workload").iterdir():
        (copy / path.name).write_bytes(path.read_bytes())
    (copy / "lane0.hex").write_text(GENERATED + "\n0\n")
    assert differences(fresh / "workload", copy) == ["lane0.hex"]


@pytest.mark.parametrize("name,lane_count", FOLDERS)
def test_case_files_agree(fresh, name, lane_count):
    folder = fresh / name
    meta = read_hex(folder / "meta.hex")
    records = read_hex(folder / "records.hex")
    shots = read_hex(folder / "shots.hex")
    subfields = read_hex(folder / "subfields.hex")
    lanes = [read_hex(folder / f"lane{lane}.hex")
             for lane in range(lane_count)]
    assert len(meta) == 31
    assert meta[0] == FORMAT_VERSION and meta[1] == lane_count
    assert meta[2] == len(records)
    assert meta[4] == sum(record >> 131 & 1 for record in records)
    assert meta[5] == len(read_hex(folder / "ring.hex"))
    assert meta[8] == len(shots) == sum(map(len, lanes))
    assert meta[9:12] == ([len(lane) for lane in lanes]
                          + [0] * (3 - lane_count))
    assert not (folder / f"lane{lane_count}.hex").exists()
    assert meta[18] == len(subfields)
    assert (folder / "feed.hex").exists() == (lane_count > 1)
    if lane_count > 1:
        assert len(read_hex(folder / "feed.hex")) == len(subfields)
    for lane in range(lane_count):
        expected = [shot & ((1 << 96) - 1) for shot in shots
                    if shot >> 128 & 3 == lane]
        if (folder / f"lane{lane}_new.hex").exists():
            assert len(read_hex(folder / f"lane{lane}_new.hex")) == \
                len(expected)
        assert lanes[lane] == expected
    for index, line in enumerate(subfields):
        count, first = line & 0xFFFF, line >> 16 & 0xFFFF
        members = shots[first:first + count]
        assert all(shot >> 133 & 0x7FFF == index for shot in members)
        assert OutShot.unpack(members[0]).first
        assert OutShot.unpack(members[-1]).last
        assert all(OutShot.unpack(shot).tag == line >> 32 & 7
                   for shot in members)
        # entry e of each side goes to lane e mod LANES
        side = 256 * lane_count
        assert [shot >> 128 & 3 for shot in members] == \
            [position % side % lane_count for position in range(count)]

    # segments cover their subfields up to the next segment or the end
    if not (folder / "segments.hex").exists():
        assert meta[27] == 0
        assert not (folder / "segment_totals.hex").exists()
        return
    segments = read_hex(folder / "segments.hex")
    totals = read_hex(folder / "segment_totals.hex")
    assert meta[27] == len(segments) == len(totals) > 0
    starts = [line & 0xFFFF for line in segments] + [len(subfields)]
    for number, (line, total) in enumerate(zip(segments, totals)):
        members = subfields[starts[number]:starts[number + 1]]
        assert members and line >> 27 == 0
        first = members[0] >> 16 & 0xFFFF
        count = sum(member & 0xFFFF for member in members)
        assert total & 0xFFFFFF == count
        settle = sum(OutShot.unpack(shot & ((1 << 96) - 1)).settle
                     for shot in shots[first:first + count])
        assert total >> 32 == settle


def band_update_case(word, marked_after_pair=False):
    # four subfields of three full-height lines, and a band-height update
    # before the last header or right after the last coefficient record
    case = Case("band_update", event_kind=EVENT_BAND_UPDATE,
                ring_words=[default_tables().ring_word(), word])
    case.segments.append(Segment((1, 1), PATTERN_TALL, False))
    case.segments.append(Segment((4, 1), PATTERN_LIMIT_1, True))
    for index_x in (1, 2, 3, 4):
        last = index_x == 4
        case.header(index_x, 1, Coefficients(),
                    event=last and not marked_after_pair)
        figures = [figure(index_x, 1, 1000 * number + 100, 0, 500, SUBFIELD)
                   for number in range(3)]
        case.add(figures[0].record(), event=last and marked_after_pair)
        case.figures(figures[1:], last=last)
    return case


def test_generator_refuses_a_band_update_that_does_more(tmp_path):
    double = default_tables(double_bands=True).ring_word()
    write_case(band_update_case(double), tmp_path)
    with pytest.raises(ValueError, match="more than double_bands"):
        write_case(band_update_case(default_tables(
            limit_h=3000, double_bands=True).ring_word()), tmp_path)
    with pytest.raises(ValueError, match="meets a header pair"):
        write_case(band_update_case(double, marked_after_pair=True),
                   tmp_path)
    case = band_update_case(double)
    case.segments[1] = Segment((4, 1), PATTERN_LIMIT_1, False)
    with pytest.raises(ValueError, match="mixes band heights"):
        write_case(case, tmp_path)

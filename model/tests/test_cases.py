from pathlib import Path

import pytest

from model.fields import OutShot
from model.gen_cases import (CASES, DUAL_FOLDER, DUAL_LANES, FORMAT_VERSION,
                             GENERATED, LANES, main)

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

# ============================================================================
# test_image.py
# Generated files against a fresh generation
# ============================================================================

from pathlib import Path

from model.image import CORNERS, SPECIAL_LEAVES, corner_gap, write

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"
FORMATS = {
    "constant_image.hex": (3840, 8),
    "leaves.hex": (None, 68),
    "digests.hex": (None, 68),
    "montmul.hex": (200, 192),
    "corner_leaves.hex": (4, 68),
    "corner_digests.hex": (2, 68),
}


def test_regenerated_files_identical(tmp_path):
    write(tmp_path)
    for name in FORMATS:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def test_formats():
    for name, (count, width) in FORMATS.items():
        text = (CASES / name).read_text(encoding="ascii")
        lines = text.split("\n")
        assert lines[-1] == ""
        lines = lines[:-1]
        if count is not None:
            assert len(lines) == count, name
        for line in lines:
            assert len(line) == width and all(c in "0123456789abcdef" for c in line), name


def test_leaf_coverage():
    lines = (CASES / "leaves.hex").read_text().split()
    values = {int(line[4:], 16) for line in lines}
    indices = [int(line[:4], 16) for line in lines]
    assert len(lines) >= 40 and len(lines) % 2 == 0
    assert set(SPECIAL_LEAVES) <= values
    assert len(set(indices)) == len(indices)


def test_unused_image_words_zero():
    words = [int(x, 16) for x in (CASES / "constant_image.hex").read_text().split()]
    used = {0: 144, 1: 121, 2: 121}
    for lane, elements in used.items():
        assert not any(words[lane * 1280 + 8 * elements:(lane + 1) * 1280])


def test_adder_corners():
    for pair, lane, addition, bound in CORNERS:
        assert 0 < corner_gap(pair, lane, addition) < bound

import pathlib

import pytest

import gen_cases
from kamancheh import frame, packet, secded

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"


def body(path):
    """(line number, fields) of every line that is not a comment."""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("#"):
            yield number, line.split(" ")


def frame_fields(result):
    return [result.status, str(result.corrected), format(result.control, "x"),
            format(result.payload, "056x")]


def check_rs(path):
    bad = []
    for number, fields in body(path):
        if len(fields) != 5 or len(fields[0]) != 63:
            bad.append(number)
            continue
        if frame_fields(frame.decode_line(int(fields[0], 16))) != fields[1:]:
            bad.append(number)
    return bad


def check_secded(path):
    bad = []
    for number, fields in body(path):
        if len(fields) != 3 or len(fields[0]) != 72 or len(fields[1]) != 64:
            bad.append(number)
            continue
        data, results = secded.decode(int(fields[0], 16))
        status = "".join(result.status for result in reversed(results))
        if [format(data, "064x"), status] != fields[1:]:
            bad.append(number)
    return bad


def check_headers(path):
    bad = []
    for number, fields in body(path):
        if len(fields) != 12 or len(fields[11]) != 84:
            bad.append(number)
            continue
        values = [int(field, 16) for field in fields[:11]]
        settings = packet.Settings(*values[3:])
        if packet.header(values[0], values[1], values[2], settings).hex() != fields[11]:
            bad.append(number)
    return bad


def check_frames_line(path):
    bad = []
    for number, fields in body(path):
        if len(fields) != 8 or any(len(field) != 16 for field in fields[:4]):
            bad.append(number)
            continue
        lanes = [int(field, 16) for field in fields[:4]]
        if frame_fields(frame.decode_lanes(lanes)) != fields[4:]:
            bad.append(number)
    return bad


CHECKS = {
    "rs_decoder.txt": (check_rs, 4000),
    "secded.txt": (check_secded, 2000),
    "headers.txt": (check_headers, 300),
    "frames_line.txt": (check_frames_line, 300),
}


@pytest.fixture(scope="module")
def generated():
    return gen_cases.build_all()


@pytest.mark.parametrize("name", sorted(CHECKS))
def test_committed_file_matches_generator(generated, name):
    texts, _ = generated
    assert (CASES / name).read_text() == texts[name]


@pytest.mark.parametrize("name", sorted(CHECKS))
def test_vectors_agree_with_model(name):
    check, minimum = CHECKS[name]
    path = CASES / name
    assert path.read_text().startswith(gen_cases.BANNER)
    assert sum(1 for _ in body(path)) >= minimum
    assert check(path) == []


def test_rs_vectors_hold_every_outcome(generated):
    _, rs_cases = generated
    assert rs_cases.miscorrected >= 50
    assert all(count > 0 for count in rs_cases.statuses.values())
    assert sum(1 for _ in body(CASES / "rs_decoder.txt")) >= 4000


@pytest.mark.parametrize("name", sorted(CHECKS))
def test_corrupted_copy_is_caught(tmp_path, name):
    check, _ = CHECKS[name]
    lines = (CASES / name).read_text().splitlines()
    target = next(index for index, line in enumerate(lines) if not line.startswith("#")) + 5

    flipped = list(lines)
    last = flipped[target][-1]
    flipped[target] = flipped[target][:-1] + ("0" if last != "0" else "1")
    if name == "secded.txt":
        flipped[target] = flipped[target][:-1] + ("U" if last != "U" else "N")
    copy = tmp_path / name
    copy.write_text("\n".join(flipped) + "\n")
    assert check(copy) == [target + 1]

    truncated = list(lines)
    truncated[target] = truncated[target].rsplit(" ", 1)[0]
    copy.write_text("\n".join(truncated) + "\n")
    assert check(copy) == [target + 1]

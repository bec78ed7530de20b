#!/usr/bin/env python3
"""Correction statistics of the link frame code from the kamancheh model."""

import argparse
import subprocess
import math
import multiprocessing
import pathlib
import sys

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY / "model"))

from kamancheh import frame, rs  # noqa: E402

SYMBOLS = rs.LENGTH
DEGREES = SYMBOLS - 1 - np.arange(SYMBOLS)
BIT_WEIGHTS = np.array([32, 16, 8, 4, 2, 1], dtype=np.int64)
CONTROL_SYMBOL = 37
CONTROL_MASK = 0b001111
RATES = [1e-5, 3e-5, 1e-4, 3e-4, 1e-3, 2e-3, 5e-3, 1e-2]
DIRECT_RATES = [1e-3, 2e-3, 5e-3, 1e-2]
MAX_CONDITIONAL = 12
CHUNK = 50000


def outcomes(errors):
    """Counts of decoder outcomes for an (frames, 42) array of symbol errors.

    The sent frame is a data frame, so its reserved bits are zero. The code
    and the scrambler are linear, so the outcome depends on the error alone.
    """
    syndrome = rs.error_syndromes(np.broadcast_to(DEGREES, errors.shape), errors)
    count, degrees, values = rs.solve_batch(syndrome)

    estimate = np.zeros_like(errors)
    rows = np.arange(errors.shape[0])
    for column in range(2):
        found = degrees[:, column] >= 0
        estimate[rows[found], SYMBOLS - 1 - degrees[found, column]] ^= values[found, column]
    residual = errors ^ estimate

    failed = count < 0
    wrong = (~failed) & residual.any(axis=1)
    # a data frame decoded as idle carries a payload, so any change of C[3:0] fails the check
    reserved = wrong & ((residual[:, CONTROL_SYMBOL] & CONTROL_MASK) != 0)
    return {
        "frames": errors.shape[0],
        "failed": int(failed.sum()),
        "reserved": int(reserved.sum()),
        "accepted_wrong": int((wrong & ~reserved).sum()),
        "rs_wrong": int(wrong.sum()),
        "max_symbols": int((errors != 0).sum(axis=1).max(initial=0)),
    }


def merge(parts):
    total = {}
    for part in parts:
        for key, value in part.items():
            total[key] = max(total.get(key, 0), value) if key == "max_symbols" \
                else total.get(key, 0) + value
    return total


# Random bit errors

def symbol_error_probability(rate):
    return 1.0 - (1.0 - rate) ** 6


def binomial(k, probability):
    return math.comb(SYMBOLS, k) * probability ** k * (1.0 - probability) ** (SYMBOLS - k)


def conditional_job(arguments):
    """Outcomes for frames with exactly k symbol errors at a bit error rate."""
    rate, k, frames, seed = arguments
    generator = np.random.default_rng(seed)
    values = np.arange(1, 64)
    weights = np.array([rate ** bin(v).count("1") * (1 - rate) ** (6 - bin(v).count("1"))
                        for v in values])
    weights /= weights.sum()
    parts = []
    for start in range(0, frames, CHUNK):
        size = min(CHUNK, frames - start)
        errors = np.zeros((size, SYMBOLS), dtype=np.int64)
        positions = np.argsort(generator.random((size, SYMBOLS)), axis=1)[:, :k]
        np.put_along_axis(errors, positions, generator.choice(values, size=(size, k), p=weights),
                          axis=1)
        parts.append(outcomes(errors))
    return rate, k, merge(parts)


def direct_job(arguments):
    """Outcomes for frames with independent bit errors on all 252 code bits."""
    rate, frames, seed = arguments
    generator = np.random.default_rng(seed)
    parts = []
    for start in range(0, frames, CHUNK):
        size = min(CHUNK, frames - start)
        bits = generator.random((size, SYMBOLS, 6)) < rate
        parts.append(outcomes(bits.astype(np.int64) @ BIT_WEIGHTS))
    return rate, merge(parts)


# Bursts on one pair

def lane_matrix(lane):
    """(64, 42) map from lane bit errors to symbol errors."""
    matrix = np.zeros((64, SYMBOLS), dtype=np.int64)
    for lane_bit in range(1, 64):
        code_bit = 63 * lane + lane_bit - 1
        matrix[lane_bit, code_bit // 6] = 1 << (5 - code_bit % 6)
    return matrix


def burst_job(arguments):
    length, samples, seed = arguments
    generator = np.random.default_rng(seed)
    inner = length - 2
    if length == 1:
        patterns = np.ones((1, 1), dtype=np.int64)
    elif inner <= 0 or 2 ** inner <= samples:
        middle = (np.arange(2 ** max(inner, 0))[:, None] >> np.arange(max(inner, 0))) & 1
        patterns = np.concatenate([np.ones((len(middle), 1), dtype=np.int64), middle,
                                   np.ones((len(middle), 1), dtype=np.int64)], axis=1)
    else:
        middle = generator.integers(0, 2, size=(samples, inner))
        patterns = np.concatenate([np.ones((samples, 1), dtype=np.int64), middle,
                                   np.ones((samples, 1), dtype=np.int64)], axis=1)

    parts = []
    for lane in range(4):
        matrix = lane_matrix(lane)
        for start in range(0, 65 - length):
            bits = np.zeros((len(patterns), 64), dtype=np.int64)
            bits[:, start:start + length] = patterns
            parts.append(outcomes(bits @ matrix))
    exhaustive = length <= 2 or 2 ** inner <= samples
    return length, exhaustive, merge(parts)


def garbage_job(arguments):
    frames, seed = arguments
    generator = np.random.default_rng(seed)
    parts = []
    for start in range(0, frames, CHUNK):
        size = min(CHUNK, frames - start)
        parts.append(outcomes(generator.integers(0, 64, size=(size, SYMBOLS))))
    return merge(parts)


# Report

def scientific(value):
    if value == 0:
        return "0"
    mantissa, exponent = "{:.2e}".format(value).split("e")
    return "{} x 10^{}".format(mantissa, int(exponent))


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def source_commit():
    """Commit of the model and this script, marked when they differ from it."""
    root = pathlib.Path(__file__).resolve().parent.parent
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=root,
                          capture_output=True, text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "model", "scripts/correction_stats.py"],
                           cwd=root, capture_output=True, text=True).stdout.strip()
    return head + (" with uncommitted model changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--conditional-frames", type=int, default=200000)
    parser.add_argument("--direct-frames", type=int, default=2000000)
    parser.add_argument("--burst-samples", type=int, default=1024)
    parser.add_argument("--garbage-frames", type=int, default=2000000)
    parser.add_argument("--processes", type=int, default=2)
    parser.add_argument("--out", type=pathlib.Path,
                        default=REPOSITORY / "doc" / "correction_statistics.rst")
    arguments = parser.parse_args()
    command = " ".join(["python3", "scripts/correction_stats.py"] + sys.argv[1:])

    conditional = [(rate, k, arguments.conditional_frames, 1000 * index + k)
                   for index, rate in enumerate(RATES) for k in range(3, MAX_CONDITIONAL + 1)]
    direct = [(rate, arguments.direct_frames, 5000 + index)
              for index, rate in enumerate(DIRECT_RATES)]
    bursts = [(length, arguments.burst_samples, 7000 + length) for length in range(1, 21)]

    with multiprocessing.Pool(arguments.processes) as pool:
        conditional_results = pool.map(conditional_job, conditional)
        direct_results = dict(pool.map(direct_job, direct))
        burst_results = pool.map(burst_job, bursts)
        garbage = merge(pool.map(garbage_job, [(arguments.garbage_frames // 2, 9001),
                                               (arguments.garbage_frames // 2, 9002)]))

    by_rate = {}
    for rate, k, counts in conditional_results:
        by_rate.setdefault(rate, {})[k] = counts

    # Random errors, analytic weights times conditional outcomes
    random_rows = []
    direct_rows = []
    for rate in RATES:
        symbol = symbol_error_probability(rate)
        beyond = sum(binomial(k, symbol) for k in range(3, SYMBOLS + 1))
        tail = sum(binomial(k, symbol) for k in range(MAX_CONDITIONAL + 1, SYMBOLS + 1))
        dropped = wrong = rs_wrong = 0.0
        for k, counts in by_rate[rate].items():
            weight = binomial(k, symbol) / counts["frames"]
            dropped += weight * (counts["failed"] + counts["reserved"])
            wrong += weight * counts["accepted_wrong"]
            rs_wrong += weight * counts["rs_wrong"]
        random_rows.append([scientific(rate), scientific(symbol), scientific(beyond),
                            scientific(dropped), scientific(wrong), scientific(rs_wrong),
                            scientific(tail)])
        if rate in direct_results:
            counts = direct_results[rate]
            frames = counts["frames"]
            direct_rows.append([
                scientific(rate), str(frames),
                "{} ({})".format(counts["failed"] + counts["reserved"],
                                 scientific((counts["failed"] + counts["reserved"]) / frames)),
                "{} ({})".format(counts["accepted_wrong"],
                                 scientific(counts["accepted_wrong"] / frames)),
                "{} ({})".format(counts["rs_wrong"], scientific(counts["rs_wrong"] / frames))])

    # Conditional outcomes at the lowest rate
    k_rows = []
    for k, counts in sorted(by_rate[RATES[0]].items()):
        frames = counts["frames"]
        k_rows.append([str(k), str(frames), "{:.4f}".format(counts["failed"] / frames),
                       "{:.4f}".format(counts["rs_wrong"] / frames),
                       "{:.5f}".format(counts["accepted_wrong"] / frames)])

    burst_rows = []
    for length, exhaustive, counts in burst_results:
        frames = counts["frames"]
        burst_rows.append([
            str(length), "all" if exhaustive else "{} per start".format(arguments.burst_samples),
            str(frames), str(counts["max_symbols"]),
            "{:.4f}".format((counts["failed"] + counts["reserved"]) / frames),
            "{:.5f}".format(counts["accepted_wrong"] / frames),
            "{:.4f}".format(counts["rs_wrong"] / frames)])

    light = 1 + SYMBOLS * 63 + math.comb(SYMBOLS, 2) * 63 ** 2
    garbage_frames = garbage["frames"]
    garbage_accept = garbage["frames"] - garbage["failed"]
    garbage_rows = [
        ["accepted by the RS decoder", "{}/2^24 = {:.5f}".format(light, light / 2 ** 24),
         "{} ({:.5f})".format(garbage_accept, garbage_accept / garbage_frames)],
        ["accepted with legal control bits", "{:.5f}".format(light / 2 ** 24 / 16),
         "{} ({:.5f})".format(garbage["accepted_wrong"],
                              garbage["accepted_wrong"] / garbage_frames)],
    ]

    text = TEMPLATE.format(
        command=command,
        commit=source_commit(),
        conditional_frames=arguments.conditional_frames,
        max_conditional=MAX_CONDITIONAL,
        random_table=table(["Bit error rate", "Symbol error rate", ">= 3 symbols (A)",
                            "Dropped (A x C)", "Accepted wrong (A x C)",
                            "Wrong, no control check (A x C)", "Tail > 12 (A)"], random_rows),
        direct_frames=arguments.direct_frames,
        direct_table=table(["Bit error rate", "Frames", "Dropped", "Accepted wrong",
                            "Wrong, no control check"], direct_rows),
        k_rate=scientific(RATES[0]),
        k_table=table(["Symbol errors", "Frames", "RS failure", "RS miscorrection",
                       "Accepted wrong"], k_rows),
        burst_samples=arguments.burst_samples,
        burst_table=table(["Burst bits", "Patterns", "Frames", "Max symbols", "Dropped",
                           "Accepted wrong", "Wrong, no control check"], burst_rows),
        garbage_frames=garbage_frames,
        garbage_table=table(["Outcome", "Exact", "Monte Carlo"], garbage_rows),
    )
    arguments.out.write_text(text)
    print(text)


TEMPLATE = """\
.. Generated by scripts/correction_stats.py from the kamancheh model, do not edit.

Correction statistics
=====================

Made by ``{command}`` at commit {commit}.

These figures describe the link frame code on its own: RS(42,38) with the
t = 2 decoder of the Python model, followed by the control check (reserved
bits zero, and a zero payload in an idle frame). Every frame is a data frame. Because the code and the
scrambler are linear, the outcome depends only on the error pattern, so the
script draws error patterns and decodes their syndromes with the model's
batch decoder (which the unit tests compare with the scalar decoder). Sync
bits are not part of the code word and are left out.

A frame ends in one of three ways. It is corrected, it is dropped (the
decoder fails, or it succeeds but the control check fails), or it is
accepted wrong (the decoder lands on another code word with the same
control bits). The last column of each table gives the accepted-wrong rate
that we would have without the control check. Because the sent frame is a
data frame with a non-zero payload, a miscorrection that clears C[0] leaves
an idle frame with a payload, which the check rejects.

Random bit errors
-----------------

Every one of the 252 code bits is flipped independently. Frames with up to
two symbol errors are always corrected, so every loss comes from frames with
three or more. Columns marked (A) are analytic, from the binomial
distribution of the number of symbol errors k. Columns marked (A x C) weight
the analytic probability of each k from 3 to {max_conditional} with the
outcome measured by Monte Carlo on {conditional_frames} frames with exactly k
symbol errors, whose values follow the bit error rate. Frames with more than
{max_conditional} symbol errors are not simulated, and the last column gives
their share as an upper bound on what is missing.

{random_table}

At the higher rates we also ran {direct_frames} frames with direct bit
errors as a cross-check. The figures give the count of frames and the rate.

{direct_table}

Outcome by number of symbol errors
----------------------------------

The conditional outcomes at a bit error rate of {k_rate}, where almost every
symbol error is a single bit, show what the decoder does beyond t = 2.

{k_table}

Note that the control check removes less than a tenth of these
miscorrections, far fewer than the fifteen in sixteen it removes from
garbage frames. A miscorrection caused by a few channel errors changes the
control bits only when one of the errors or one of the two false
corrections lands on data symbol 37, which holds C[3:0]. In the other cases
the frame is accepted with the wrong payload.

Bursts on one pair
------------------

A burst of b bits flips the first and last of b consecutive bits on one pair
and any mix of the bits between. Every start position on every lane is
used, including those that cover the sync bit. Where the burst has more
inner patterns than {burst_samples}, that many are drawn at random for each
start position, otherwise all are used. Max symbols is the largest number of
symbols one burst touched.

{burst_table}

Bursts of up to seven bits touch at most two symbols and are always
corrected.

Garbage frames
--------------

Uniformly random 252-bit words stand for a link that sends noise while the
lanes still look locked. The exact figure counts the syndromes of error
patterns of weight at most two, each of which the decoder accepts. The
decoded control bits of such a word are uniform, so the check keeps about
one in sixteen (0001, or 0000 with a zero payload). The Monte Carlo column uses {garbage_frames} words.

{garbage_table}
"""


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =====================================================================
# test_model.py   self-test of the reference model
# =====================================================================

import sys
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import nbldpc_model as model  # noqa: E402

# metric tolerance against the exact check node
CLOSE_METRIC = 12
CLOSE_TOLERANCE = 4
FAR_MINIMUM = 8

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
        print(f"PASS {name}")
    else:
        results["failed"] += 1
        print(f"FAIL {name} {detail}")

# ---------------------------------------------------------------------
# Message generators
# ---------------------------------------------------------------------


def tied_vector(rng):
    vector = np.full(16, 63)
    vector[rng.choice(16, 2, replace=False)] = 0
    return vector


def uniform_vector(rng):
    return np.zeros(16, dtype=np.int64)


def peak_vector(rng):
    vector = np.full(16, 63)
    vector[rng.integers(16)] = 0
    return vector


def ordinary_vector(rng):
    vector = rng.integers(0, 40, 16)
    return np.minimum(63, vector - vector.min())


KINDS = (tied_vector, uniform_vector, peak_vector, ordinary_vector)

# ---------------------------------------------------------------------
# Exact check node in floating point
# ---------------------------------------------------------------------


def exact_check_node(messages, coefs):
    entries = np.arange(16)
    probability = 2.0 ** (-np.asarray(messages, dtype=np.float64) / 4)
    permuted = np.zeros((4, 16))
    for n in range(4):
        permuted[n, model.GF_MUL[coefs[n], entries]] = probability[n]
    transform = permuted @ model.HADAMARD
    metrics = np.zeros((4, 16))
    for n in range(4):
        product = np.prod(transform[model.OTHERS[n]], axis=0)
        inverse = (product @ model.HADAMARD) / 16
        result = inverse[model.GF_MUL[coefs[n], entries]]
        peak = result.max()
        # cancellation leaves rounding noise where the true value is zero
        with np.errstate(divide="ignore"):
            metric = np.where(result > peak * 1e-12, 4 * np.log2(peak / np.maximum(result, 1e-300)), np.inf)
        metrics[n] = np.minimum(63, metric)
    return metrics


def tolerance_violations(exact, fixed):
    close = exact <= CLOSE_METRIC
    near_wrong = close & (np.abs(fixed - exact) > CLOSE_TOLERANCE)
    far_wrong = ~close & (fixed < FAR_MINIMUM)
    return int(np.count_nonzero(near_wrong | far_wrong))


def combine_total_less_own(sign, zero, log):
    """Broken on purpose: total less own, zero entries clamped to LOG 0."""
    total_sign = np.bitwise_xor.reduce(sign, axis=-2)
    total_zero = np.any(zero, axis=-2)
    total_log = log.sum(axis=-2)
    sign_out = total_sign[..., None, :] ^ sign
    zero_out = np.broadcast_to(total_zero[..., None, :], zero.shape)
    return sign_out, zero_out, total_log[..., None, :] - log


def check_case_set(rng, count, kinds, combiner=model.combine_direct):
    violations = 0
    worst = 0.0
    for _ in range(count):
        picks = rng.integers(0, len(kinds), 4)
        messages = np.array([kinds[k](rng) for k in picks])
        coefs = rng.integers(1, 16, 4)
        exact = exact_check_node(messages, coefs)
        fixed = model.check_node(messages, coefs, combiner=combiner)
        violations += tolerance_violations(exact, fixed)
        close = exact <= CLOSE_METRIC
        worst = max(worst, float(np.abs(fixed - exact)[close].max()))
    return violations, worst

# ---------------------------------------------------------------------
# Butterfly form of the transform
# ---------------------------------------------------------------------


def butterfly_transform(values):
    work = np.array(values, dtype=np.int64)
    for stage in range(4):
        step = 1 << stage
        for b in range(16):
            if b & step == 0:
                x = work[b]
                y = work[b | step]
                work[b] = x + y
                work[b | step] = x - y
    return work

# ---------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------


def test_field_and_tables():
    check("alpha has order 15", sorted(model.GF_EXP[:15].tolist()) == list(range(1, 16)))
    check("alpha^4 = alpha + 1", model.GF_EXP[4] == 3)
    inverses = [model.GF_MUL[a, model.GF_INV[a]] for a in range(1, 16)]
    check("inverse of every element", all(v == 1 for v in inverses))
    check("LIN(0) = 32768, LIN(63) = 1", model.LIN_TABLE[0] == 32768 and model.LIN_TABLE[63] == 1)
    check("E[0] = 65536", model.EXP_TABLE[0] == 65536)
    check("T in 0..15 and monotonic",
          model.FRACTION_TABLE.min() == 0 and model.FRACTION_TABLE.max() == 15
          and np.all(np.diff(model.FRACTION_TABLE) >= 0))
    rng = np.random.default_rng(1)
    same = all(np.array_equal(butterfly_transform(v), model.HADAMARD @ v)
               for v in rng.integers(-40000, 40000, (50, 16)))
    check("butterfly stages equal the transform", same)


def test_code(code):
    check("rank 128 over GF(16)", model.gf_rank(code.matrix) == 128)
    check("variable degree 2", np.all(np.count_nonzero(code.matrix, axis=0) == 2))
    check("check degree 4", np.all(np.count_nonzero(code.matrix, axis=1) == 4))
    support = (code.matrix != 0).astype(np.int64)
    overlap = support.T @ support
    np.fill_diagonal(overlap, 0)
    check("no 4-cycle", overlap.max() <= 1)
    rows = [tuple(int(r) for r in code.column_row[j]) for j in range(8)]
    check("column block rows", rows == [(0, 1), (2, 3), (0, 2), (1, 3), (0, 3), (1, 2), (0, 1), (2, 3)])


def test_encoder(code, encoder):
    rng = np.random.default_rng(2)
    clean = True
    for _ in range(100):
        information = rng.integers(0, 16, 128)
        word = encoder.encode(information)
        clean &= not model.syndrome(code, word).any()
        clean &= np.array_equal(word[encoder.information_columns], information)
    check("100 encoded codewords have zero syndrome", clean)


def test_clean_decoding(code, encoder, decoder):
    rng = np.random.default_rng(3)
    for frame in range(4):
        word = encoder.encode(rng.integers(0, 16, 128))
        channel = np.full((256, 16), 63)
        channel[np.arange(256), word] = 0
        result = decoder.decode(channel, 10, True)
        check(f"clean frame {frame} decodes in one iteration",
              result.iterations == 1 and result.stopped_early and result.syndrome_zero
              and np.array_equal(result.hard, word),
              f"iterations {result.iterations}")
        expected_words = [sum(int(word[8 * w + n]) << (4 * n) for n in range(8)) for w in range(32)]
        check(f"clean frame {frame} output words and status",
              result.data_words == expected_words and result.status == 0x71,
              f"status {result.status:08x}")

    word = encoder.encode(rng.integers(0, 16, 128))
    channel = np.full((256, 16), 63)
    channel[np.arange(256), word] = 0
    result = decoder.decode(channel, 1, True)
    check("limit 1 with early stop is not an early stop",
          result.iterations == 1 and not result.stopped_early and result.status == 0x31)
    result = decoder.decode(channel, 15, False)
    check("early stop off runs to the limit", result.iterations == 15 and result.status == 0x1F)


def test_noisy_decoding(encoder, decoder):
    rng = np.random.default_rng(4)
    converged = 0
    for _ in range(10):
        word = encoder.encode(rng.integers(0, 16, 128))
        metrics = model.channel_metrics(word, 10.0, rng)
        result = decoder.decode(metrics, 10, True)
        converged += int(result.syndrome_zero and np.array_equal(result.hard, word))
    check("at least 9 of 10 frames at Es/N0 10 dB decode", converged >= 9, f"{converged} decoded")


def test_variable_node():
    channel = np.array([[5, 3, 3, 9] + [63] * 12])
    zero = np.zeros_like(channel)
    to_lower, to_upper, hard = model.variable_node(channel, zero, zero)
    check("hard decision tie goes to the lowest symbol", hard[0] == 1)
    check("v2c is normalized", to_lower[0, 1] == 0 and to_lower[0, 0] == 2 and to_lower[0, 4] == 60)
    lower = np.zeros_like(channel)
    lower[0, 1] = 40
    to_lower, to_upper, hard = model.variable_node(channel, lower, zero)
    check("own edge excluded", to_lower[0, 1] == 0 and to_upper[0, 1] == 40 and hard[0] == 2)


def test_check_node():
    rng = np.random.default_rng(5)
    zeros = [int(np.count_nonzero(model.check_front(tied_vector(rng)[None, :], np.array([h]))["zero"]))
             for h in rng.integers(1, 16, 50)]
    check("tied vectors give eight zero transform entries", all(z == 8 for z in zeros), str(set(zeros)))

    for kinds, label in ((KINDS[:1], "tied"), (KINDS[1:2] + KINDS[:1], "uniform and tied"),
                         (KINDS[2:3], "single-peak"), (KINDS, "mixed")):
        violations, worst = check_case_set(rng, 500, kinds)
        check(f"combiner against exact check node, {label}", violations == 0,
              f"{violations} entries out of tolerance")
        print(f"     largest error below metric {CLOSE_METRIC}: {worst:.2f}")

    # Clamping the log alone changes no output on these vectors, because a zero
    # entry pushes D past 17 octaves. The broken combiner therefore takes its
    # zero flag from the total, which is all that total less own can see.
    for kinds, label in ((KINDS[:1], "tied"), (KINDS, "mixed")):
        violations, _ = check_case_set(np.random.default_rng(5), 200, kinds, combiner=combine_total_less_own)
        check(f"total less own is caught by the exact comparison, {label}", violations > 0,
              "broken combiner passed")
        print(f"     broken combiner: {violations} entries out of tolerance")


def test_widths(decoder, encoder):
    rng = np.random.default_rng(6)
    batches = []
    for _ in range(2000):
        picks = rng.integers(0, len(KINDS), 4)
        batches.append(np.array([KINDS[k](rng) for k in picks]))
    word = encoder.encode(rng.integers(0, 16, 128))
    metrics = model.channel_metrics(word, 8.0, rng)
    v2c, _ = decoder.variable_phase(metrics, np.zeros((4, 128, 16), dtype=np.int64))
    batches.extend(v2c.reshape(128, 4, 16))
    messages = np.array(batches)
    coefs = rng.integers(1, 16, (len(batches), 4))
    _, trace = model.check_node(messages, coefs, trace=True)
    transform = trace["transform"]
    check("transform entry 0 within 32768..524288",
          transform[..., 0].min() >= 32768 and transform[..., 0].max() <= 1 << 19)
    check("other transform entries within +-262144", np.abs(transform[..., 1:]).max() <= 1 << 18)
    check("combiner sums fit 10 bits", trace["log_sum"].max() < 1024)
    check("reference difference never negative", trace["difference"].min() >= 0)
    check("linear values fit 18 bits signed", np.abs(trace["linear_out"]).max() <= 1 << 16)
    check("inverse transform fits 22 bits signed", np.abs(trace["inverse"]).max() < 1 << 21)
    check("entry 0 never flagged zero", not trace["zero_out"][..., 0].any())
    print(f"     largest transform entry 0: {int(transform[..., 0].max())}")


# ---------------------------------------------------------------------
# Frame lost flag
# ---------------------------------------------------------------------

FLAT = np.zeros(16, dtype=np.int64)


def packet(limit=1, early_stop=False):
    return (model.CONFIG, model.config_data(limit, early_stop))


def beats(count):
    return [(model.METRIC, FLAT)] * count


def full_frame(limit=1):
    return [packet(limit)] + beats(model.SYMBOLS)


# name, stream, frame lost bit of each frame received in full
LOST_CASES = (
    ("discard after one beat", [packet()] + beats(1) + full_frame(), [True]),
    ("discard after beat 254", [packet()] + beats(255) + full_frame(), [True]),
    ("packet right after the last beat", full_frame() + full_frame(), [False, False]),
    ("two discards before one received frame",
     [packet()] + beats(3) + [packet()] + beats(100) + full_frame() + full_frame(), [True, False]),
    ("second packet after a discard", [packet()] + beats(3) + [packet()] + full_frame(), [True]),
    ("packets back to back", [packet(), packet()] + beats(model.SYMBOLS) + full_frame(), [False, False]),
    ("beats before the first packet after power-up", beats(40) + full_frame(), [False]),
    ("beats before the first packet after a core reset",
     full_frame() + [packet()] + beats(40) + [(model.CORE_RESET,)] + beats(30) + full_frame(), [False, False]),
    ("core reset clears a pending loss",
     [packet()] + beats(10) + [packet(), (model.CORE_RESET,)] + full_frame(), [False]),
    ("loss reported with one frame only", [packet()] + beats(1) + full_frame() + full_frame() + full_frame(),
     [True, False, False]),
)


class LostOnEveryPacket(model.InputUnit):
    """Broken on purpose: every packet after the first counts as a loss."""

    def configuration(self, data):
        self.lost_pending = self.lost_pending or self.configured
        super().configuration(data)


class CountsBeforeConfigured(model.InputUnit):
    """Broken on purpose: beats before the first packet start a frame."""

    def metric(self, vector):
        if not self.configured:
            self.beats.append(vector)
            return None
        return super().metric(vector)


class PendingKeptOverReset(model.InputUnit):
    """Broken on purpose: the core reset leaves the pending loss."""

    def core_reset(self):
        pending = getattr(self, "lost_pending", False)
        super().core_reset()
        self.lost_pending = pending


def lost_case_failures(unit_class):
    failures = []
    for name, stream, expected in LOST_CASES:
        lost = [frame.lost for frame in model.receive(stream, unit_class())]
        if lost != expected:
            failures.append((name, lost))
    return failures


def test_frame_lost(decoder):
    failures = dict(lost_case_failures(model.InputUnit))
    for name, _, expected in LOST_CASES:
        check(f"frame lost, {name}", name not in failures, f"got {failures.get(name)}, expected {expected}")

    for broken in (LostOnEveryPacket, CountsBeforeConfigured, PendingKeptOverReset):
        caught = lost_case_failures(broken)
        check(f"frame lost cases catch {broken.__name__}", len(caught) > 0, "broken input unit passed")

    stream = [packet(3)] + beats(20) + [packet(0)] + beats(model.SYMBOLS) + full_frame(2)
    frames = model.receive(stream)
    check("discarded frame takes no frame number", [frame.number for frame in frames] == [0, 1])
    check("limit 0 after a discard keeps the limit", [frame.limit for frame in frames] == [3, 2])

    flagged = decoder.decode_frame(frames[0])
    plain = decoder.decode(frames[0].metrics, 3, False)
    check("frame lost is status bit 7", flagged.status == plain.status | 0x80 and plain.status & 0x80 == 0,
          f"status {flagged.status:08x} against {plain.status:08x}")
    second = decoder.decode_frame(frames[1])
    check("next status word has bit 7 clear and frame number 1", second.status & 0x80 == 0
          and second.status >> 16 == 1, f"status {second.status:08x}")


def main():
    code = model.Code()
    encoder = model.Encoder(code)
    decoder = model.Decoder(code)
    test_field_and_tables()
    test_code(code)
    test_encoder(code, encoder)
    test_variable_node()
    test_clean_decoding(code, encoder, decoder)
    test_noisy_decoding(encoder, decoder)
    test_check_node()
    test_widths(decoder, encoder)
    test_frame_lost(decoder)
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())

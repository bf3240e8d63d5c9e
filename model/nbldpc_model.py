# =====================================================================
# nbldpc_model.py   bit-exact reference model of the decoder
# =====================================================================

import math
import re
from dataclasses import dataclass
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
PACKAGE_PATH = ROOT / "rtl" / "nbldpc_code_pkg.sv"

Z = 32
ROWS = 4
COLUMNS = 8
CHECKS = 128
SYMBOLS = 256
EDGES_PER_SLICE = 128
ENTRIES = 16
METRIC_MAX = 63

# ---------------------------------------------------------------------
# GF(16), x^4 + x + 1, alpha = 2
# ---------------------------------------------------------------------

GF_EXP = np.zeros(30, dtype=np.int64)
_value = 1
for _power in range(15):
    GF_EXP[_power] = _value
    GF_EXP[_power + 15] = _value
    _value <<= 1
    if _value & 0x10:
        _value ^= 0x13
GF_LOG = np.zeros(16, dtype=np.int64)
GF_LOG[GF_EXP[:15]] = np.arange(15)
GF_MUL = np.zeros((16, 16), dtype=np.int64)
for _a in range(1, 16):
    for _b in range(1, 16):
        GF_MUL[_a, _b] = GF_EXP[GF_LOG[_a] + GF_LOG[_b]]
GF_INV = np.zeros(16, dtype=np.int64)
GF_INV[1:] = GF_EXP[(15 - GF_LOG[1:]) % 15]



def gf_row_reduce(matrix):
    """Reduced row echelon form over GF(16) and the pivot columns."""
    work = np.array(matrix, dtype=np.int64)
    pivots = []
    for column in range(work.shape[1]):
        rank = len(pivots)
        if rank == work.shape[0]:
            break
        rows = np.nonzero(work[rank:, column])[0]
        if rows.size == 0:
            continue
        pivot = rank + rows[0]
        work[[rank, pivot]] = work[[pivot, rank]]
        work[rank] = GF_MUL[GF_INV[work[rank, column]]][work[rank]]
        factors = work[:, column].copy()
        factors[rank] = 0
        targets = np.nonzero(factors)[0]
        work[targets] ^= GF_MUL[factors[targets][:, None], work[rank][None, :]]
        pivots.append(column)
    return work, pivots


def gf_rank(matrix):
    return len(gf_row_reduce(matrix)[1])

# ---------------------------------------------------------------------
# Fixed tables
# ---------------------------------------------------------------------


def _round_half_up(x):
    return int(math.floor(x + 0.5))


LIN_TABLE = np.array([_round_half_up(2.0 ** (15 - m / 4)) for m in range(64)], dtype=np.int64)
FRACTION_TABLE = np.array([_round_half_up(16 * math.log2(1 + f / 16)) for f in range(16)], dtype=np.int64)
EXP_TABLE = np.array([_round_half_up(2.0 ** (16 - r / 16)) for r in range(16)], dtype=np.int64)

HADAMARD = np.array([[1 - 2 * (bin(k & b).count("1") & 1) for b in range(ENTRIES)] for k in range(ENTRIES)],
                    dtype=np.int64)

# other three edges of each edge of a check
OTHERS = np.array([[m for m in range(4) if m != n] for n in range(4)])

# ---------------------------------------------------------------------
# Code tables from the RTL package
# ---------------------------------------------------------------------


def _parse_package(path):
    text = Path(path).read_text()
    tables = {}
    pattern = re.compile(r"localparam\s+logic\s+\[\d+:0\]\s+(\w+)\s+((?:\[\d+\])+)\s*=\s*(.*?);", re.S)
    for name, dims, body in pattern.findall(text):
        shape = tuple(int(d) for d in re.findall(r"\[(\d+)\]", dims))
        values = [int(v, 16 if base == "h" else 10) for base, v in re.findall(r"\d+'([dh])([0-9a-fA-F]+)", body)]
        tables[name] = np.array(values, dtype=np.int64).reshape(shape)
    return tables


class Code:
    def __init__(self, path=PACKAGE_PATH):
        tables = _parse_package(path)
        self.pos_column = tables["POS_COLUMN"]
        self.pos_shift = tables["POS_SHIFT"]
        self.column_row = tables["COLUMN_ROW"]
        self.column_pos = tables["COLUMN_POS"]
        self.edge_coef = tables["EDGE_COEF"]

        # variable of every edge
        self.edge_variable = np.zeros((ROWS, EDGES_PER_SLICE), dtype=np.int64)
        for p in range(ROWS):
            for address in range(EDGES_PER_SLICE):
                check, pos = divmod(address, 4)
                column = self.pos_column[p][pos]
                self.edge_variable[p][address] = Z * column + (check + self.pos_shift[p][pos]) % Z

        # slice and address of every variable's two edges, lower block row first
        self.variable_slice = np.zeros((SYMBOLS, 2), dtype=np.int64)
        self.variable_address = np.zeros((SYMBOLS, 2), dtype=np.int64)
        for v in range(SYMBOLS):
            column, k = divmod(v, Z)
            for side in range(2):
                p = self.column_row[column][side]
                pos = self.column_pos[column][side]
                shift = self.pos_shift[p][pos]
                self.variable_slice[v][side] = p
                self.variable_address[v][side] = 4 * ((k - shift) % Z) + pos
        if not np.array_equal(self.edge_variable[self.variable_slice, self.variable_address],
                              np.repeat(np.arange(SYMBOLS)[:, None], 2, axis=1)):
            raise ValueError("code tables are not consistent")

        self.matrix = np.zeros((CHECKS, SYMBOLS), dtype=np.int64)
        for p in range(ROWS):
            for address in range(EDGES_PER_SLICE):
                self.matrix[Z * p + address // 4, self.edge_variable[p][address]] = self.edge_coef[p][address]
        self.check_coef = self.edge_coef.reshape(CHECKS, 4)
        self.check_variable = self.edge_variable.reshape(CHECKS, 4)

# ---------------------------------------------------------------------
# Check node
# ---------------------------------------------------------------------


def _log_magnitude(magnitude):
    """16 e + T[f] for positive integers, e the leading one, f the next four bits."""
    safe = np.maximum(magnitude, 1)
    exponent = np.frexp(safe.astype(np.float64))[1].astype(np.int64) - 1
    fraction = np.where(exponent >= 4,
                        safe >> np.maximum(exponent - 4, 0),
                        safe << np.maximum(4 - exponent, 0)) & 15
    return 16 * exponent + FRACTION_TABLE[fraction]


def check_front(messages, coefs):
    """Permutation, LIN, WHT and sign / zero / log-magnitude of every edge."""
    entries = np.arange(ENTRIES)
    source = GF_MUL[GF_INV[coefs][..., None], entries]
    permuted = np.take_along_axis(messages, source, axis=-1)
    linear = LIN_TABLE[permuted]
    transform = linear @ HADAMARD.T
    sign = transform < 0
    zero = transform == 0
    log = np.where(zero, 0, _log_magnitude(np.abs(transform)))
    return {"permuted": permuted, "linear": linear, "transform": transform,
            "sign": sign, "zero": zero, "log": log}


def combine_direct(sign, zero, log):
    """Each edge's output from the other three edges only."""
    other_sign = sign[..., OTHERS, :]
    other_zero = zero[..., OTHERS, :]
    other_log = log[..., OTHERS, :]
    sign_out = np.bitwise_xor.reduce(other_sign, axis=-2)
    zero_out = np.any(other_zero, axis=-2)
    log_sum = other_log.sum(axis=-2)
    return sign_out, zero_out, log_sum


def check_back(sign_out, zero_out, log_sum, coefs):
    """Reference, E table, inverse WHT, back to log, normalization, permutation."""
    difference = log_sum[..., :1] - log_sum
    shift = difference >> 4
    linear = np.where(shift >= 17, 0, EXP_TABLE[difference & 15] >> np.minimum(shift, 17))
    linear = np.where(zero_out, 0, linear)
    linear = np.where(sign_out, -linear, linear)
    inverse = linear @ HADAMARD.T
    log = np.where(inverse > 0, 511 - _log_magnitude(inverse), 511)
    minimum = log.min(axis=-1, keepdims=True)
    normalized = np.minimum(METRIC_MAX, (log - minimum) >> 2)
    entries = np.arange(ENTRIES)
    target = GF_MUL[coefs[..., None], entries]
    written = np.take_along_axis(normalized, target, axis=-1)
    return written, {"difference": difference, "linear_out": linear, "inverse": inverse,
                     "log_out": log, "normalized": normalized}


def check_node(messages, coefs, combiner=combine_direct, trace=False):
    """Messages (..., 4, 16) of one check and coefficients (..., 4) to the four outputs."""
    messages = np.asarray(messages, dtype=np.int64)
    coefs = np.asarray(coefs, dtype=np.int64)
    front = check_front(messages, coefs)
    sign_out, zero_out, log_sum = combiner(front["sign"], front["zero"], front["log"])
    written, back = check_back(sign_out, zero_out, log_sum, coefs)
    if trace:
        return written, {**front, "sign_out": sign_out, "zero_out": zero_out, "log_sum": log_sum, **back}
    return written

# ---------------------------------------------------------------------
# Variable node and syndrome
# ---------------------------------------------------------------------


def normalize(values):
    return np.minimum(METRIC_MAX, values - values.min(axis=-1, keepdims=True))


def variable_node(channel, lower, upper):
    """Channel and both c2v messages to both v2c messages and the hard decision."""
    total = channel + lower + upper
    hard = np.argmin(total, axis=-1)
    return normalize(channel + upper), normalize(channel + lower), hard


def syndrome(code, hard):
    products = GF_MUL[code.check_coef, hard[code.check_variable]]
    return np.bitwise_xor.reduce(products, axis=-1)

# ---------------------------------------------------------------------
# Decoder
# ---------------------------------------------------------------------


@dataclass
class FrameResult:
    hard: np.ndarray
    iterations: int
    syndrome_zero: bool
    early_stop: bool
    stopped_early: bool
    lost: bool
    unsatisfied: int
    status: int
    data_words: list


def status_word(iterations, syndrome_zero, early_stop, stopped_early, unsatisfied, frame_number=0, lost=False):
    return ((iterations & 15)
            | int(syndrome_zero) << 4
            | int(early_stop) << 5
            | int(stopped_early) << 6
            | int(lost) << 7
            | (unsatisfied & 255) << 8
            | (frame_number & 0xFFFF) << 16)


def data_words(hard):
    words = []
    for w in range(SYMBOLS // 8):
        word = 0
        for n in range(8):
            word |= int(hard[8 * w + n]) << (4 * n)
        words.append(word)
    return words


class Decoder:
    def __init__(self, code):
        self.code = code

    def check_phase(self, v2c):
        messages = v2c.reshape(CHECKS, 4, ENTRIES)
        return check_node(messages, self.code.check_coef).reshape(ROWS, EDGES_PER_SLICE, ENTRIES)

    def variable_phase(self, channel, c2v):
        code = self.code
        lower = c2v[code.variable_slice[:, 0], code.variable_address[:, 0]]
        upper = c2v[code.variable_slice[:, 1], code.variable_address[:, 1]]
        to_lower, to_upper, hard = variable_node(channel, lower, upper)
        v2c = np.zeros((ROWS, EDGES_PER_SLICE, ENTRIES), dtype=np.int64)
        v2c[code.variable_slice[:, 0], code.variable_address[:, 0]] = to_lower
        v2c[code.variable_slice[:, 1], code.variable_address[:, 1]] = to_upper
        return v2c, hard

    def decode(self, channel, limit, early_stop, lost=False, frame_number=0):
        if not 1 <= limit <= 15:
            raise ValueError("iteration limit must be 1 to 15")
        channel = np.asarray(channel, dtype=np.int64)
        zero = np.zeros((ROWS, EDGES_PER_SLICE, ENTRIES), dtype=np.int64)
        v2c, _ = self.variable_phase(channel, zero)

        stopped_early = False
        for iteration in range(1, limit + 1):
            c2v = self.check_phase(v2c)
            v2c, hard = self.variable_phase(channel, c2v)
            registers = syndrome(self.code, hard)
            if early_stop and not registers.any():
                stopped_early = iteration < limit
                break

        unsatisfied = int(np.count_nonzero(registers))
        syndrome_zero = unsatisfied == 0
        status = status_word(iteration, syndrome_zero, early_stop, stopped_early, unsatisfied, frame_number, lost)
        return FrameResult(hard=hard, iterations=iteration, syndrome_zero=syndrome_zero,
                           early_stop=bool(early_stop), stopped_early=stopped_early, lost=bool(lost),
                           unsatisfied=unsatisfied, status=status, data_words=data_words(hard))

    def decode_frame(self, frame, frame_number=None):
        number = frame.number if frame_number is None else frame_number
        return self.decode(frame.metrics, frame.limit, frame.early_stop, frame.lost, number)

# ---------------------------------------------------------------------
# Input framing
# ---------------------------------------------------------------------

CONFIG = "config"
METRIC = "metric"
CORE_RESET = "core reset"


@dataclass
class ReceivedFrame:
    metrics: np.ndarray
    limit: int
    early_stop: bool
    lost: bool
    number: int


class InputUnit:
    """Frame boundaries, configuration and the frame lost flag of the input.

    The stream has no timing, so every frame whose last beat is accepted is
    taken as decoded, in order.
    """

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.configured = False
        self.limit = 10
        self.early_stop = True
        self.lost_pending = False
        self.frame_number = 0
        self.beats = []
        self.frame_config = None

    def configuration(self, data):
        # a packet after symbol 255 finds no beats and discards nothing
        if self.beats:
            self.lost_pending = True
        self.beats = []
        self.configured = True
        self.early_stop = bool(data >> 4 & 1)
        if data & 15:
            self.limit = data & 15

    def metric(self, vector):
        if not self.configured:
            return None

        if not self.beats:
            self.frame_config = (self.limit, self.early_stop, self.lost_pending)
            self.lost_pending = False
        self.beats.append(np.asarray(vector, dtype=np.int64))
        if len(self.beats) < SYMBOLS:
            return None

        limit, early_stop, lost = self.frame_config
        frame = ReceivedFrame(np.array(self.beats), limit, early_stop, lost, self.frame_number)
        self.frame_number = (self.frame_number + 1) & 0xFFFF
        self.beats = []
        return frame


def receive(stream, unit=None):
    """Complete frames of a stream of (CONFIG, data), (METRIC, vector) and (CORE_RESET,)."""
    unit = InputUnit() if unit is None else unit
    frames = []
    for event in stream:
        kind = event[0]
        if kind == CONFIG:
            unit.configuration(event[1])
        elif kind == METRIC:
            frame = unit.metric(event[1])
            if frame is not None:
                frames.append(frame)
        elif kind == CORE_RESET:
            unit.core_reset()
        else:
            raise ValueError(f"unknown stream event {kind!r}")
    return frames

# ---------------------------------------------------------------------
# Encoder
# ---------------------------------------------------------------------


class Encoder:
    """Systematic encoder, information symbols on the non-pivot columns."""

    def __init__(self, code):
        work, pivots = gf_row_reduce(code.matrix)
        rank = len(pivots)
        if rank != CHECKS:
            raise ValueError(f"parity-check matrix has rank {rank}")
        self.rank = rank
        self.parity_columns = np.array(pivots)
        self.information_columns = np.array([c for c in range(SYMBOLS) if c not in set(pivots)])
        self.generator = work[:, self.information_columns]

    def encode(self, information):
        information = np.asarray(information, dtype=np.int64)
        word = np.zeros(SYMBOLS, dtype=np.int64)
        word[self.information_columns] = information
        word[self.parity_columns] = np.bitwise_xor.reduce(GF_MUL[self.generator, information[None, :]], axis=1)
        return word


# ---------------------------------------------------------------------
# 16-APSK channel
# ---------------------------------------------------------------------

RING_RATIO = 2.7


def constellation():
    """Symbols 0 to 3 on the inner ring, 4 to 15 on the outer ring, unit mean energy."""
    inner = 1.0
    outer = RING_RATIO
    scale = math.sqrt((4 * inner ** 2 + 12 * outer ** 2) / 16)
    points = [inner / scale * np.exp(1j * (math.pi / 4 + k * math.pi / 2)) for k in range(4)]
    points += [outer / scale * np.exp(1j * (math.pi / 12 + k * math.pi / 6)) for k in range(12)]
    return np.array(points)


def channel_metrics(codeword, esn0_db, rng):
    """AWGN at the given Es/N0 and the 6-bit symbol metrics, minimum entry 0.

    With no random generator the channel is noiseless, and the metrics are
    those of the nominal noise level.
    """
    points = constellation()
    sigma2 = 10.0 ** (-esn0_db / 10) / 2
    received = points[np.asarray(codeword)]
    if rng is not None:
        noise = rng.normal(0.0, math.sqrt(sigma2), (len(codeword), 2))
        received = received + noise[:, 0] + 1j * noise[:, 1]
    distance2 = np.abs(received[:, None] - points[None, :]) ** 2
    metric = np.floor(4 * math.log2(math.e) * distance2 / (2 * sigma2) + 0.5).astype(np.int64)
    return np.minimum(METRIC_MAX, metric - metric.min(axis=1, keepdims=True))

# ---------------------------------------------------------------------
# Packing
# ---------------------------------------------------------------------


def pack_vector(vector):
    value = 0
    for a in range(ENTRIES):
        value |= int(vector[a]) << (6 * a)
    return value


def config_data(limit, early_stop):
    return (limit & 15) | int(early_stop) << 4

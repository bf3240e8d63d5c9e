#!/usr/bin/env python3
# =====================================================================
# gen_code.py   choose and check the code tables
# =====================================================================

import sys
import time
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from nbldpc_model import GF_EXP, GF_INV, GF_LOG, GF_MUL, gf_rank, gf_row_reduce  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PACKAGE_PATH = ROOT / "rtl" / "nbldpc_code_pkg.sv"
TABLES_DOC_PATH = ROOT / "doc" / "code_tables.rst"

# ---------------------------------------------------------------------
# Code structure
# ---------------------------------------------------------------------

Z = 32
ROWS = 4
COLUMNS = 8
CHECKS = ROWS * Z
SYMBOLS = COLUMNS * Z
COLUMN_ROWS = ((0, 1), (2, 3), (0, 2), (1, 3), (0, 3), (1, 2), (0, 1), (2, 3))
ROW_COLUMNS = tuple(tuple(j for j in range(COLUMNS) if p in COLUMN_ROWS[j]) for p in range(ROWS))

SHIFT_SEED = 7
SHIFT_RESTARTS = 30
SPECTRUM_LENGTH = 13
COEF_SEED = 11
BASE_SEED = 13
SEARCH_STEPS = 10000
CYCLE_LENGTH_LIMIT = 10

# ---------------------------------------------------------------------
# GF(16)
# ---------------------------------------------------------------------


def gf_mul(a, b):
    return int(GF_MUL[a, b])


def gf_inv(a):
    return int(GF_INV[a])


def gf_null_vector(matrix):
    """One nonzero solution of matrix * x = 0, or None."""
    work, pivots = gf_row_reduce(matrix)
    free = [c for c in range(work.shape[1]) if c not in pivots]
    if not free:
        return None
    solution = np.zeros(work.shape[1], dtype=np.int64)
    solution[free[0]] = 1
    for row, column in enumerate(pivots):
        solution[column] = work[row, free[0]]
    return solution

# ---------------------------------------------------------------------
# Shift choice by cycle spectrum of the check graph
# ---------------------------------------------------------------------

# The check graph is a Z_32 lift of the base graph (block rows as nodes,
# columns as edges).  Closed non-backtracking walks of the lift are counted
# from the 16 x 16 base matrix at every 32nd root of unity, which is exact
# for the number of k-cycles while k is below twice the girth.

ARC_TAIL = np.array([COLUMN_ROWS[arc // 2][arc % 2] for arc in range(2 * COLUMNS)])
ARC_HEAD = np.array([COLUMN_ROWS[arc // 2][1 - arc % 2] for arc in range(2 * COLUMNS)])
ARC_SIGN = np.array([1 - 2 * (arc % 2) for arc in range(2 * COLUMNS)])
ARC_FOLLOW = np.array([[ARC_HEAD[a] == ARC_TAIL[b] and b != (a ^ 1) for b in range(2 * COLUMNS)]
                       for a in range(2 * COLUMNS)])
ROOTS = np.exp(2j * np.pi * np.arange(Z) / Z)


def cycle_spectrum(voltage, length):
    phase = ROOTS[:, None] ** (ARC_SIGN * np.repeat(voltage, 2))[None, :]
    step = ARC_FOLLOW[None, :, :] * phase[:, None, :]
    power = step.copy()
    counts = []
    for k in range(1, length + 1):
        if k > 1:
            power = power @ step
        walks = int(np.rint(np.trace(power, axis1=1, axis2=2).sum().real))
        counts.append(walks // (2 * k))
    return tuple(counts)


def choose_voltages(rng):
    best = None
    for _ in range(SHIFT_RESTARTS):
        voltage = rng.integers(0, Z, COLUMNS)
        # columns 0, 1, 2 form a spanning tree of the base graph
        voltage[:3] = 0
        score = cycle_spectrum(voltage, SPECTRUM_LENGTH)
        improved = True
        while improved:
            improved = False
            for column in range(3, COLUMNS):
                for candidate in range(Z):
                    if candidate == voltage[column]:
                        continue
                    trial = voltage.copy()
                    trial[column] = candidate
                    trial_score = cycle_spectrum(trial, SPECTRUM_LENGTH)
                    if trial_score < score:
                        voltage = trial
                        score = trial_score
                        improved = True
        if best is None or score < best[0]:
            best = (score, voltage.copy())
    return best[1]


def shifts_from_voltages(voltage, rng):
    shift = np.zeros((ROWS, COLUMNS), dtype=int)
    for column, (lower, upper) in enumerate(COLUMN_ROWS):
        shift[upper][column] = rng.integers(0, Z)
        shift[lower][column] = (shift[upper][column] + voltage[column]) % Z
    return shift

# ---------------------------------------------------------------------
# Check graph
# ---------------------------------------------------------------------


class CheckGraph:
    def __init__(self, shift):
        # ends[v] = ((check, position), (check, position)), lower block row first
        self.ends = []
        for v in range(SYMBOLS):
            column, k = divmod(v, Z)
            pair = []
            for p in COLUMN_ROWS[column]:
                position = ROW_COLUMNS[p].index(column)
                local = (k - shift[p][column]) % Z
                pair.append((Z * p + local, position))
            self.ends.append(tuple(pair))
        self.incident = [[] for _ in range(CHECKS)]
        for v, (low, high) in enumerate(self.ends):
            self.incident[low[0]].append(v)
            self.incident[high[0]].append(v)

    def other_end(self, v, check):
        low, high = self.ends[v]
        return high[0] if low[0] == check else low[0]

    def cycles_through(self, start, max_length):
        """Cycles through one check, each as its checks and its variables in walk order."""
        found = []
        path_checks = [start]
        path_edges = []

        def extend(check):
            for v in self.incident[check]:
                if path_edges and v == path_edges[-1]:
                    continue
                nxt = self.other_end(v, check)
                if nxt == start and len(path_edges) + 1 >= 2:
                    found.append((tuple(path_checks), tuple(path_edges) + (v,)))
                    continue
                if nxt in path_checks or len(path_edges) + 1 >= max_length:
                    continue
                path_checks.append(nxt)
                path_edges.append(v)
                extend(nxt)
                path_checks.pop()
                path_edges.pop()

        extend(start)
        return found

    def all_cycles(self, max_length):
        """Every cycle up to max_length, using the Z_32 shift symmetry."""
        seen = {}
        for p in range(ROWS):
            for checks, edges in self.cycles_through(Z * p, max_length):
                for offset in range(Z):
                    moved_checks = [Z * (c // Z) + (c + offset) % Z for c in checks]
                    moved_edges = [Z * (v // Z) + (v + offset) % Z for v in edges]
                    key = frozenset(moved_edges)
                    if key in seen:
                        continue
                    signs = []
                    for index, v in enumerate(moved_edges):
                        signs.append(1 if self.ends[v][0][0] == moved_checks[index] else -1)
                    seen[key] = (tuple(moved_edges), tuple(signs))
        return sorted(seen.values(), key=lambda cycle: (len(cycle[0]), cycle[0]))

    def first_return(self, cycle_edges, limit):
        """Fewest edges that give the cycle a second independent cycle, or None."""
        members = set()
        for v in cycle_edges:
            members.add(self.ends[v][0][0])
            members.add(self.ends[v][1][0])
        cycle_set = set(cycle_edges)
        best = [None]
        limit_now = [limit]

        def node(check):
            return -1 if check in members else check

        def walk(check, arrival, visited, depth):
            if best[0] is not None and depth + 1 >= best[0]:
                return
            sources = members if check == -1 else (check,)
            for source in sources:
                for v in self.incident[source]:
                    if v in cycle_set or v == arrival:
                        continue
                    nxt = node(self.other_end(v, source))
                    if nxt in visited:
                        best[0] = depth + 1
                        return
                    if depth + 1 < limit_now[0]:
                        visited.add(nxt)
                        walk(nxt, v, visited, depth + 1)
                        visited.discard(nxt)

        for depth_limit in range(1, limit + 1):
            limit_now[0] = depth_limit
            walk(-1, None, {-1}, 0)
            if best[0] is not None:
                break
        return best[0]

    def girth(self):
        best = None
        for p in range(ROWS):
            start = Z * p
            distance = {start: 0}
            parent_edge = {start: None}
            frontier = [start]
            while frontier:
                following = []
                for check in frontier:
                    for v in self.incident[check]:
                        if v == parent_edge[check]:
                            continue
                        nxt = self.other_end(v, check)
                        if nxt in distance:
                            length = distance[check] + distance[nxt] + 1
                            best = length if best is None else min(best, length)
                        else:
                            distance[nxt] = distance[check] + 1
                            parent_edge[nxt] = v
                            following.append(nxt)
                frontier = following
        return best

# ---------------------------------------------------------------------
# Coefficients
# ---------------------------------------------------------------------

# A cycle carries a codeword exactly when the product of its coefficient
# ratios is 1. With h = alpha^t, each variable gets a gain t_high - t_low
# (mod 15), and a cycle is bad when its signed gain sum is 0 (mod 15).


def search_gains(cycles, rng, weights):
    count = len(cycles)
    incidence = np.zeros((count, SYMBOLS), dtype=np.int64)
    for index, (edges, signs) in enumerate(cycles):
        incidence[index, list(edges)] = signs
    cycles_of_edge = [np.nonzero(incidence[:, v])[0] for v in range(SYMBOLS)]
    gains = rng.integers(0, 15, SYMBOLS)
    sums = (incidence @ gains) % 15
    values = np.arange(15)
    cost = int((weights * (sums == 0)).sum())
    best = (cost, gains.copy())
    for _ in range(SEARCH_STEPS):
        bad = np.nonzero(sums == 0)[0]
        if bad.size == 0:
            break
        heavy = bad[weights[bad] == weights[bad].max()]
        target = heavy[rng.integers(0, heavy.size)]
        edges = cycles[target][0]
        if rng.random() < 0.1:
            v = edges[rng.integers(0, len(edges))]
            new_value = int(rng.integers(0, 15))
            index = cycles_of_edge[v]
        else:
            choice = None
            for v in edges:
                index = cycles_of_edge[v]
                sign = incidence[index, v]
                trial = (sums[index, None] + sign[:, None] * (values[None, :] - gains[v])) % 15
                delta = (weights[index, None] * (trial == 0)).sum(axis=0)
                delta = delta - (weights[index] * (sums[index] == 0)).sum()
                delta[gains[v]] = 1 << 30
                low = delta.min()
                options = np.nonzero(delta == low)[0]
                pick = (int(low), rng.random(), v, int(options[rng.integers(0, options.size)]))
                if choice is None or pick < choice:
                    choice = pick
            _, _, v, new_value = choice
            index = cycles_of_edge[v]
        sums[index] = (sums[index] + incidence[index, v] * (new_value - gains[v])) % 15
        gains[v] = new_value
        cost = int((weights * (sums == 0)).sum())
        if cost < best[0]:
            best = (cost, gains.copy())
    return best[1]


def coefficients_from_gains(graph, gains, rng):
    exponent = np.zeros((ROWS, 4 * Z), dtype=int)
    for v, (low, high) in enumerate(graph.ends):
        base = int(rng.integers(0, 15))
        exponent[low[0] // Z][4 * (low[0] % Z) + low[1]] = base
        exponent[high[0] // Z][4 * (high[0] % Z) + high[1]] = (base + gains[v]) % 15
    return np.array([[GF_EXP[t] for t in row] for row in exponent], dtype=int)


def parity_check_matrix(graph, coef):
    matrix = np.zeros((CHECKS, SYMBOLS), dtype=np.int64)
    for v, pair in enumerate(graph.ends):
        for check, position in pair:
            matrix[check, v] = coef[check // Z][4 * (check % Z) + position]
    return matrix


def cycle_is_codeword(graph, coef, edges, signs):
    total = 0
    for v, sign in zip(edges, signs):
        (low, low_pos), (high, high_pos) = graph.ends[v]
        gain = GF_LOG[coef[high // Z][4 * (high % Z) + high_pos]] - GF_LOG[coef[low // Z][4 * (low % Z) + low_pos]]
        total += sign * gain
    return total % 15 == 0


def cycle_codeword(graph, matrix, edges, signs):
    word = np.zeros(SYMBOLS, dtype=np.int64)
    word[edges[0]] = 1
    for index in range(1, len(edges)):
        previous = edges[index - 1]
        v = edges[index]
        check = graph.ends[previous][1][0] if signs[index - 1] > 0 else graph.ends[previous][0][0]
        ratio = gf_mul(int(matrix[check, previous]), gf_inv(int(matrix[check, v])))
        word[v] = gf_mul(int(word[previous]), ratio)
    return word


def syndrome(matrix, word):
    products = GF_MUL[matrix, word[None, :]]
    return np.bitwise_xor.reduce(products, axis=1)

# ---------------------------------------------------------------------
# Two-cycle subgraphs
# ---------------------------------------------------------------------


def smallest_two_cycle_subgraph(graph, cycles, girth):
    """Size of the smallest theta, figure-eight or dumbbell subgraph, and one of its cycles."""
    bound = None
    witness = None
    for edges, _ in cycles:
        length = len(edges)
        if bound is not None and 3 * length > 2 * bound:
            break
        limit = (bound - length - 1) if bound is not None else 2 * girth
        if limit < 1:
            continue
        extra = graph.first_return(edges, limit)
        if extra is not None and (bound is None or length + extra < bound):
            bound = length + extra
            witness = edges
    return bound, witness


def two_cycle_codeword(graph, matrix, cycle_edges, size):
    """Codeword on the cycle plus the shortest ear that closes a second cycle."""
    members = set()
    for v in cycle_edges:
        members.add(graph.ends[v][0][0])
        members.add(graph.ends[v][1][0])
    cycle_set = set(cycle_edges)
    extra_needed = size - len(cycle_edges)
    result = [None]

    def node(check):
        return -1 if check in members else check

    def walk(check, arrival, visited, path):
        if result[0] is not None:
            return
        sources = members if check == -1 else (check,)
        for source in sources:
            for v in graph.incident[source]:
                if v in cycle_set or v == arrival:
                    continue
                nxt = node(graph.other_end(v, source))
                if nxt in visited:
                    if len(path) + 1 == extra_needed:
                        result[0] = path + [v]
                        return
                    continue
                if len(path) + 1 < extra_needed:
                    visited.add(nxt)
                    walk(nxt, v, visited, path + [v])
                    visited.discard(nxt)
                    if result[0] is not None:
                        return

    walk(-1, None, {-1}, [])
    support = sorted(cycle_set | set(result[0]))
    checks = sorted({c for v in support for c, _ in graph.ends[v]})
    local = gf_null_vector(matrix[np.ix_(checks, support)])
    word = np.zeros(SYMBOLS, dtype=np.int64)
    word[support] = local
    return word

# ---------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------


def sv_array(values, width, per_line, indent):
    lines = []
    for start in range(0, len(values), per_line):
        chunk = values[start:start + per_line]
        lines.append(indent + ", ".join(f"{width}'h{value:x}" for value in chunk))
    return "'{\n" + ",\n".join(lines) + "\n" + indent[:-2] + "}"


def write_package(shift, coef):
    pos_column = [[ROW_COLUMNS[p][pos] for pos in range(4)] for p in range(ROWS)]
    pos_shift = [[int(shift[p][ROW_COLUMNS[p][pos]]) for pos in range(4)] for p in range(ROWS)]
    column_row = [list(COLUMN_ROWS[j]) for j in range(COLUMNS)]
    column_pos = [[ROW_COLUMNS[p].index(j) for p in COLUMN_ROWS[j]] for j in range(COLUMNS)]

    def small(name, width, dims, rows):
        body = ", ".join("'{" + ", ".join(f"{width}'d{value}" for value in row) + "}" for row in rows)
        return f"  localparam logic [{width - 1}:0] {name:<10} {dims} = '{{{body}}};\n"

    text = []
    text.append("// " + "=" * 66 + "\n")
    text.append("// nbldpc_code_pkg.sv   code tables, shifts and edge coefficients\n")
    text.append("// " + "=" * 66 + "\n")
    text.append("// Generated by model/gen_code.py. Do not edit by hand.\n\n")
    text.append("package nbldpc_code_pkg;\n\n")
    text.append("  // column at position pos of block row p\n")
    text.append(small("POS_COLUMN", 3, "[4][4]", pos_column))
    text.append("\n  // shift of the circulant at position pos of block row p\n")
    text.append(small("POS_SHIFT", 5, "[4][4]", pos_shift))
    text.append("\n  // block row and position of each column's two circulants, lower block row first\n")
    text.append(small("COLUMN_ROW", 2, "[8][2]", column_row))
    text.append(small("COLUMN_POS", 2, "[8][2]", column_pos))
    text.append("\n  // coefficient of edge a = 4*i + pos of slice p\n")
    rows = []
    for p in range(ROWS):
        rows.append("    " + sv_array([int(c) for c in coef[p]], 4, 16, "      "))
    text.append("  localparam logic [3:0] EDGE_COEF  [4][128] = '{\n" + ",\n".join(rows) + "\n  };\n\n")
    text.append("endpackage\n")
    PACKAGE_PATH.write_text("".join(text))


def moore_girth_limit(nodes, degree):
    girth = 3
    while True:
        layers = sum((degree - 1) ** i for i in range(girth // 2))
        needed = 1 + degree * layers if girth % 2 else 2 * layers
        if needed > nodes:
            return girth - 1
        girth += 1


def write_tables_doc(shift, coef, girth, facts, proof):
    limit = moore_girth_limit(CHECKS, 4)
    if girth == limit:
        girth_text = f"Its girth of {girth} is the largest that a 4-regular graph of {CHECKS} nodes can have."
    else:
        girth_text = f"Its girth is {girth}, against {limit} for the best 4-regular graph of {CHECKS} nodes."
    lines = []
    lines.append(".. Generated by model/gen_code.py. Do not edit by hand.\n\n")
    lines.append("The code is lifted from the 4 x 8 base matrix with circulants of size 32. Variable 32j + k "
                 "joins local check (k - s) mod 32 in each of the two block rows that hold column j, where s "
                 "is the shift of that circulant. The shifts were chosen with a fixed seed to maximize the "
                 "girth of the check graph, whose nodes are the 128 checks and whose edges are the 256 "
                 "variables. " + girth_text + "\n\n")
    lines.append("The circulant shifts are listed in the following table. An empty cell is a zero "
                 "circulant.\n\n")
    header = "=========  " + "  ".join(["=" * 5] * COLUMNS)
    lines.append(header + "\n")
    lines.append("Block row  " + "  ".join(f"Col {j}" for j in range(COLUMNS)) + "\n")
    lines.append(header + "\n")
    for p in range(ROWS):
        cells = []
        for j in range(COLUMNS):
            cells.append(f"{int(shift[p][j]):>5}" if p in COLUMN_ROWS[j] else "     ")
        lines.append((f"{p:<9}  " + "  ".join(cells)).rstrip() + "\n")
    lines.append(header + "\n\n")

    lines.append("The edge coefficients ``EDGE_COEF[p][a]`` of ``rtl/nbldpc_code_pkg.sv`` are listed in the "
                 "following table, where each line holds the 16 edge addresses that start at the address given "
                 "and each coefficient is written as the integer of its 4-bit polynomial (section 2.1).\n\n")
    per_line = 16
    header = "=========  =======  " + "  ".join(["==="] * per_line)
    lines.append(header + "\n")
    lines.append("Block row  Address  " + "  ".join(f"{'+' + str(n):>3}" for n in range(per_line)) + "\n")
    lines.append(header + "\n")
    for p in range(ROWS):
        for start in range(0, 4 * Z, per_line):
            cells = "  ".join(f"{int(value):>3}" for value in coef[p][start:start + per_line])
            lines.append(f"{p:<9}  {start:<7}  {cells}\n")
    lines.append(header + "\n\n")
    lines.append("A check touched by the support of a codeword is touched at least twice. A minimal support "
                 "is therefore either a cycle of the check graph whose coefficient ratios multiply to 1, or a "
                 "subgraph with two independent cycles (theta, figure-eight or two cycles joined by a path), "
                 "which always carries a codeword. The minimum distance is the smaller of the shortest such cycle "
                 "and the smallest such subgraph. "
                 + proof + "\n\n")
    lines.append("The properties of the tables are listed in the following table.\n\n")
    width = max(len(name) for name, _ in facts)
    value_width = max(len(value) for _, value in facts)
    rule = "=" * width + "  " + "=" * value_width
    lines.append(rule + "\n")
    lines.append(f"{'Property':<{width}}  Value\n")
    lines.append(rule + "\n")
    for name, value in facts:
        lines.append(f"{name:<{width}}  {value}\n")
    lines.append(rule + "\n")
    TABLES_DOC_PATH.write_text("".join(lines))

# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------


def main():
    began = time.time()
    failures = []

    shift_rng = np.random.default_rng(SHIFT_SEED)
    voltage = choose_voltages(shift_rng)
    shift = shifts_from_voltages(voltage, shift_rng)
    graph = CheckGraph(shift)
    spectrum = cycle_spectrum(voltage, SPECTRUM_LENGTH)
    girth = graph.girth()
    print(f"shifts chosen, girth {girth}, cycles by length "
          + ", ".join(f"{k + 1}:{n}" for k, n in enumerate(spectrum) if n), flush=True)

    cycles = graph.all_cycles(CYCLE_LENGTH_LIMIT)
    lengths = np.array([len(edges) for edges, _ in cycles])
    print(f"{len(cycles)} cycles up to length {CYCLE_LENGTH_LIMIT}", flush=True)

    # cycles of the girth must never carry a codeword, longer ones count once each
    weights = np.where(lengths < CYCLE_LENGTH_LIMIT, 1000, 1)
    coef_rng = np.random.default_rng(COEF_SEED)
    gains = search_gains(cycles, coef_rng, weights)
    coef = coefficients_from_gains(graph, gains, np.random.default_rng(BASE_SEED))
    matrix = parity_check_matrix(graph, coef)

    rank = gf_rank(matrix)
    if rank != CHECKS:
        failures.append(f"rank {rank}")
    pairs = set()
    for v, (low, high) in enumerate(graph.ends):
        if (low[0], high[0]) in pairs:
            failures.append(f"4-cycle at variable {v}")
        pairs.add((low[0], high[0]))

    bad_by_length = {}
    shortest_bad = None
    for edges, signs in cycles:
        if cycle_is_codeword(graph, coef, edges, signs):
            bad_by_length[len(edges)] = bad_by_length.get(len(edges), 0) + 1
            if shortest_bad is None:
                shortest_bad = (edges, signs)
    print("cycles with ratio product 1: " + (", ".join(f"length {k}: {n}" for k, n in sorted(bad_by_length.items()))
                                             or "none"), flush=True)

    theta_size, theta_cycle = smallest_two_cycle_subgraph(graph, cycles, girth)
    print(f"smallest two-cycle subgraph: {theta_size} variables", flush=True)

    if 3 * CYCLE_LENGTH_LIMIT < 2 * theta_size:
        failures.append("cycle search too short for the two-cycle subgraphs")
    if shortest_bad is not None and len(shortest_bad[0]) <= theta_size:
        distance = len(shortest_bad[0])
        word = cycle_codeword(graph, matrix, *shortest_bad)
        kind = "cycle with ratio product 1"
    else:
        if theta_size - 1 > CYCLE_LENGTH_LIMIT:
            failures.append("cycle search too short to prove the distance")
        distance = theta_size
        word = two_cycle_codeword(graph, matrix, theta_cycle, theta_size)
        kind = "two-cycle subgraph"
    weight = int(np.count_nonzero(word))
    if np.any(syndrome(matrix, word)) or weight != distance:
        failures.append(f"witness codeword weight {weight}, syndrome nonzero or not {distance}")
    multiplicity = bad_by_length.get(distance, 0)
    print(f"minimum distance {distance} (witness from a {kind}, weight {weight}, zero syndrome)", flush=True)

    shorter = sorted(length for length in set(lengths.tolist()) if length < distance)
    proof = (f"Every cycle up to length {CYCLE_LENGTH_LIMIT} was enumerated. None of length "
             f"{' or '.join(str(length) for length in shorter)} carries a codeword, and the smallest "
             f"two-cycle subgraph has {theta_size} variables, so the minimum distance is exactly {distance}. "
             f"A codeword of weight {distance} built on a {kind} has a zero syndrome.")
    facts = [
        ("Rank over GF(16)", f"{rank}"),
        ("Variables sharing two checks", "none (no 4-cycle)"),
        ("Girth of the check graph", f"{girth} (Tanner graph {2 * girth})"),
        ("Cycles of the check graph", ", ".join(f"{n} of length {k + 1}"
                                                for k, n in enumerate(spectrum[:CYCLE_LENGTH_LIMIT]) if n)),
        ("Cycles with ratio product 1", ", ".join(f"{n} of length {k}" for k, n in sorted(bad_by_length.items()))
         or f"none up to length {CYCLE_LENGTH_LIMIT}"),
        ("Smallest two-cycle subgraph", f"{theta_size} variables"),
        ("Minimum distance", f"{distance} symbols"),
        (f"Codewords of weight {distance}", f"{15 * multiplicity} ({multiplicity} supports)"
         if distance < theta_size else "not counted"),
        ("Seeds", f"{SHIFT_SEED} (shifts), {COEF_SEED} (ratios), {BASE_SEED} (coefficients)"),
    ]

    write_package(shift, coef)
    write_tables_doc(shift, coef, girth, facts, proof)
    print(f"wrote {PACKAGE_PATH.relative_to(ROOT)} and {TABLES_DOC_PATH.relative_to(ROOT)} "
          f"in {time.time() - began:.1f} s")

    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

from dataclasses import dataclass, field

LAST, GOLDEN, ALTREF, COMPOUND0, COMPOUND1 = range(5)
BEATS_PER_SUPERBLOCK = 512
BEATS_PER_DEPTH = 128
DEPTHS = 4
SUPERBLOCK_SIZE = 64

CONTROL = 0x000
STATUS = 0x001
SIGN_BIAS = 0x002
LEAD_LIMIT = 0x003
LAMBDA = 0x010
PROB = 0x020
COST_TABLE = 0x100
SEGMENTS = 8
PROBABILITIES = 20
LEAD_LIMIT_RESET = 640


# source header

@dataclass(frozen=True)
class Header:
    column: int = 0
    row: int = 0
    segment: int = 0
    pass_index: int = 0
    frame_start: int = 0
    start: int = 0
    tile_left: int = 0

    @classmethod
    def decode(cls, word):
        return cls(column=word & 0x7F,
                   row=(word >> 7) & 0x7F,
                   segment=(word >> 14) & 0x7,
                   pass_index=(word >> 17) & 1,
                   frame_start=(word >> 18) & 1,
                   start=(word >> 19) & 1,
                   tile_left=(word >> 20) & 1)

    def encode(self):
        return (self.column
                | self.row << 7
                | self.segment << 14
                | self.pass_index << 17
                | self.frame_start << 18
                | self.start << 19
                | self.tile_left << 20)


# prediction beats

def prediction_images(beats):
    images = [[[[0] * SUPERBLOCK_SIZE for _ in range(SUPERBLOCK_SIZE)] for _ in range(3)]
              for _ in range(DEPTHS)]
    for index, beat in enumerate(beats):
        depth, b = divmod(index, BEATS_PER_DEPTH)
        block, half = divmod(b, 2)
        block_row, block_column = divmod(block, 8)
        for reference in range(3):
            region = beat >> (256 * reference)
            for y in range(4):
                for x in range(8):
                    pixel = (region >> (8 * (8 * y + x))) & 0xFF
                    images[depth][reference][8 * block_row + 4 * half + y][8 * block_column + x] = pixel
    return images


# source beats

def source_image(beats):
    image = [[0] * SUPERBLOCK_SIZE for _ in range(SUPERBLOCK_SIZE)]
    for index, data in enumerate(beats):
        block, line = divmod(index, 8)
        block_row, block_column = divmod(block, 8)
        for x in range(8):
            image[8 * block_row + line][8 * block_column + x] = (data >> (8 * x)) & 0xFF
    return image


# decision records

@dataclass
class Decision:
    candidate: int
    depth: int
    node: int
    cost: int
    header: Header
    satd: list
    contexts: tuple

    def record(self):
        return (self.candidate
                | self.depth << 3
                | self.node << 5
                | self.cost << 11
                | self.header.column << 36
                | self.header.row << 43
                | self.header.pass_index << 50
                | self.header.segment << 51
                | self.header.frame_start << 54)


# candidates

def compound_references(sign_bias):
    biases = [(sign_bias >> reference) & 1 for reference in range(3)]
    if biases[0] == biases[1] == biases[2]:
        return None
    fixed = next(r for r in range(3) if biases.count(biases[r]) == 1)
    variable = [r for r in range(3) if r != fixed]
    return fixed, variable[0], variable[1]


def candidate_images(predictions, refs):
    images = list(predictions)
    if refs is not None:
        fixed, variable0, variable1 = refs
        for variable in (variable0, variable1):
            images.append([[(f + v + 1) >> 1 for f, v in zip(fixed_row, variable_row)]
                           for fixed_row, variable_row in zip(predictions[fixed], predictions[variable])])
    return images


# distortion

HADAMARD = ((1, 1, 1, 1), (1, 1, -1, -1), (1, -1, -1, 1), (1, -1, 1, -1))


def matrix_product(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(4)) for j in range(4)] for i in range(4)]


def satd_4x4(difference):
    transform = matrix_product(matrix_product(HADAMARD, difference), HADAMARD)
    return sum(abs(value) for row in transform for value in row)


def node_satd(source, prediction, top, left, size):
    total = 0
    for y in range(top, top + size, 4):
        for x in range(left, left + size, 4):
            difference = [[source[y + i][x + j] - prediction[y + i][x + j] for j in range(4)] for i in range(4)]
            total += satd_4x4(difference)
    return total


# rate

def scaled_cost(lam, bit_cost):
    upper = sum(lam >> (16 - j) for j in range(1, 16) if (bit_cost >> j) & 1)
    column = sum((bit_cost >> j) & (lam >> (15 - j)) & 1 for j in range(16))
    return upper + ((column + 4) >> 1)


def rates(scaled, contexts, compound):
    cm, cr, p1, p2 = contexts
    single = [scaled[10 + p1][0],
              scaled[10 + p1][1] + scaled[15 + p2][0],
              scaled[10 + p1][1] + scaled[15 + p2][1]]
    if not compound:
        return single
    return [rate + scaled[cm][0] for rate in single] + [scaled[cm][1] + scaled[5 + cr][0],
                                                        scaled[cm][1] + scaled[5 + cr][1]]


# contexts

def is_compound(code):
    return code >= COMPOUND0


def references(code, refs):
    if is_compound(code):
        return refs[0], refs[1 + code - COMPOUND0]
    return (code,)


def variable_reference(code, refs):
    return references(code, refs)[-1]


def has(code, reference, refs):
    return reference in references(code, refs)


def comp_mode_context(above, left, refs):
    fixed = refs[0]
    if above is not None and left is not None:
        if not is_compound(above) and not is_compound(left):
            return int(above == fixed) ^ int(left == fixed)
        if not is_compound(above):
            return 2 + int(above == fixed)
        if not is_compound(left):
            return 2 + int(left == fixed)
        return 4
    if above is not None or left is not None:
        edge = above if above is not None else left
        return int(edge == fixed) if not is_compound(edge) else 3
    return 1


def comp_ref_context(above, left, refs):
    fixed, variable0, variable1 = refs
    if above is not None and left is not None:
        va = variable_reference(above, refs)
        vl = variable_reference(left, refs)
        if va == vl == variable1:
            return 0
        if not is_compound(above) and not is_compound(left):
            if (va == fixed and vl == variable0) or (vl == fixed and va == variable0):
                return 4
            return 3 if va == vl else 1
        if is_compound(above) != is_compound(left):
            vs, vc = (va, vl) if not is_compound(above) else (vl, va)
            if vc == variable1 and vs != variable1:
                return 1
            if vs == variable1 and vc != variable1:
                return 2
            return 4
        return 4 if va == vl else 2
    if above is not None or left is not None:
        edge = above if above is not None else left
        if is_compound(edge):
            return 4 * int(variable_reference(edge, refs) != variable1)
        return 3 * int(edge != variable1)
    return 2


def single_ref_p1_context(above, left, refs):
    if above is not None and left is not None:
        if is_compound(above) and is_compound(left):
            return 1 + int(has(above, LAST, refs) or has(left, LAST, refs))
        if is_compound(above) or is_compound(left):
            single, compound = (above, left) if is_compound(left) else (left, above)
            if single == LAST:
                return 3 + int(has(compound, LAST, refs))
            return int(has(compound, LAST, refs))
        return 2 * int(above == LAST) + 2 * int(left == LAST)
    if above is not None or left is not None:
        edge = above if above is not None else left
        if not is_compound(edge):
            return 4 * int(edge == LAST)
        return 1 + int(has(edge, LAST, refs))
    return 2


def single_ref_p2_context(above, left, refs):
    if above is not None and left is not None:
        if is_compound(above) and is_compound(left):
            if above == left:
                return 3 * int(has(above, GOLDEN, refs) or has(left, GOLDEN, refs))
            return 2
        if is_compound(above) or is_compound(left):
            single, compound = (above, left) if is_compound(left) else (left, above)
            if single == GOLDEN:
                return 3 + int(has(compound, GOLDEN, refs))
            if single == ALTREF:
                return int(has(compound, GOLDEN, refs))
            return 1 + 2 * int(has(compound, GOLDEN, refs))
        if above == LAST and left == LAST:
            return 3
        if above == LAST or left == LAST:
            other = left if above == LAST else above
            return 4 * int(other == GOLDEN)
        return 2 * int(above == GOLDEN) + 2 * int(left == GOLDEN)
    if above is not None or left is not None:
        edge = above if above is not None else left
        if not is_compound(edge):
            return 2 if edge == LAST else 4 * int(edge == GOLDEN)
        return 3 * int(has(edge, GOLDEN, refs))
    return 2


def node_contexts(above, left, refs):
    p1 = single_ref_p1_context(above, left, refs)
    p2 = single_ref_p2_context(above, left, refs)
    if refs is None:
        return None, None, p1, p2
    return comp_mode_context(above, left, refs), comp_ref_context(above, left, refs), p1, p2


# frame parameters

@dataclass
class ShadowSet:
    sign_bias: int = 0
    lambdas: list = field(default_factory=lambda: [0] * SEGMENTS)
    probabilities: list = field(default_factory=lambda: [0] * PROBABILITIES)


@dataclass
class ActiveSet:
    sign_bias: int
    lambdas: list
    bit_costs: list


class QuailfinchModel:
    def __init__(self):
        self.cost_table = [None] * 256
        self.reset()

    def reset(self):
        self.shadow = ShadowSet()
        self.arm = 0
        self.framing_error = 0
        self.lead_limit = LEAD_LIMIT_RESET
        self.active_sets = [None, None]
        self.active_set = 0
        self.head_committed = False
        self.expect_frame_start = True
        self.source_beats = []
        self.superblocks = []
        self.prediction_beats = []
        self.left_column = None
        self.above_line = {}

    # registers

    def write(self, address, data):
        address &= 0xFFF
        data &= 0xFFFFFFFF
        if address == CONTROL:
            if data & 1:
                self.arm = 1
                self.commit_if_due()
        elif address == SIGN_BIAS:
            self.shadow.sign_bias = data & 0x7
        elif address == LEAD_LIMIT:
            self.lead_limit = data & 0x3FF
        elif LAMBDA <= address < LAMBDA + SEGMENTS:
            self.shadow.lambdas[address - LAMBDA] = data & 0xFFFF
        elif PROB <= address < PROB + PROBABILITIES:
            self.shadow.probabilities[address - PROB] = data & 0xFF
        elif COST_TABLE <= address < COST_TABLE + 256:
            self.cost_table[address - COST_TABLE] = data

    def read(self, address):
        address &= 0xFFF
        if address == CONTROL:
            return self.arm
        if address == STATUS:
            return self.framing_error | self.active_set << 1
        if address == SIGN_BIAS:
            return self.shadow.sign_bias
        if address == LEAD_LIMIT:
            return self.lead_limit
        if LAMBDA <= address < LAMBDA + SEGMENTS:
            return self.shadow.lambdas[address - LAMBDA]
        if PROB <= address < PROB + PROBABILITIES:
            return self.shadow.probabilities[address - PROB]
        if COST_TABLE <= address < COST_TABLE + 256:
            return self.cost_table[address - COST_TABLE]
        return 0

    # commit

    def commit_if_due(self):
        if not self.superblocks or self.head_committed or not self.arm:
            return
        if not Header.decode(self.superblocks[0][0][0]).frame_start:
            return
        bit_costs = []
        for probability in self.shadow.probabilities:
            entry = self.cost_table[probability]
            if entry is None:
                raise ValueError(f"cost table entry {probability} read before it was written")
            bit_costs.append((entry & 0xFFFF, entry >> 16))
        idle = 1 - self.active_set
        self.active_sets[idle] = ActiveSet(self.shadow.sign_bias, list(self.shadow.lambdas), bit_costs)
        self.active_set = idle
        self.arm = 0
        self.head_committed = True

    # streams

    def run(self, source=(), prediction=()):
        for header_word, data in source:
            if self.framing_error:
                break
            self.take_source_beat(header_word, data)
        self.prediction_beats.extend(prediction)
        decisions = []
        while self.superblocks:
            self.commit_if_due()
            frame_start = Header.decode(self.superblocks[0][0][0]).frame_start
            if frame_start and not self.head_committed:
                break
            if len(self.prediction_beats) < BEATS_PER_SUPERBLOCK:
                break
            beats = self.superblocks.pop(0)
            predictions = self.prediction_beats[:BEATS_PER_SUPERBLOCK]
            del self.prediction_beats[:BEATS_PER_SUPERBLOCK]
            self.head_committed = False
            decisions.extend(self.decide_superblock(Header.decode(beats[0][0]),
                                                    source_image([data for _, data in beats]),
                                                    prediction_images(predictions)))
        return decisions

    def take_source_beat(self, header_word, data):
        header = Header.decode(header_word)
        first = not self.source_beats
        if header.start != first or (first and self.expect_frame_start and not header.frame_start):
            self.framing_error = 1
            self.source_beats = []
            return
        self.expect_frame_start = False
        self.source_beats.append((header_word, data))
        if len(self.source_beats) == BEATS_PER_SUPERBLOCK:
            self.superblocks.append(self.source_beats)
            self.source_beats = []

    # decision rule

    def decide_superblock(self, header, source, predictions):
        parameters = self.active_sets[self.active_set]
        refs = compound_references(parameters.sign_bias)
        lam = parameters.lambdas[header.segment]
        scaled = [(scaled_cost(lam, zero), scaled_cost(lam, one)) for zero, one in parameters.bit_costs]
        above_available = header.row != 0
        left_available = header.column != 0 and not header.tile_left and self.left_column is not None
        above_row = self.above_line[(header.pass_index, header.column)] if above_available else None
        decisions = []
        bottom_rows = []
        right_columns = []
        for depth in range(DEPTHS):
            count = 1 << depth
            size = SUPERBLOCK_SIZE >> depth
            images = candidate_images(predictions[depth], refs)
            winners = [[None] * count for _ in range(count)]
            for node in range(count * count):
                row, column = divmod(node, count)

                # neighbors
                if row > 0:
                    above = winners[row - 1][column]
                else:
                    above = above_row[depth][column] if above_available else None
                if column > 0:
                    left = winners[row][column - 1]
                else:
                    left = self.left_column[depth][row] if left_available else None

                # costs and winner
                satd = [node_satd(source, image, row * size, column * size, size) for image in images]
                contexts = node_contexts(above, left, refs)
                rate = rates(scaled, contexts, refs is not None)
                costs = [distortion + bits for distortion, bits in zip(satd, rate)]
                winner = min(range(len(costs)), key=lambda code: (costs[code], code))
                winners[row][column] = winner
                decisions.append(Decision(winner, depth, node, costs[winner], header, satd, contexts))
            bottom_rows.append(winners[count - 1])
            right_columns.append([winners[row][count - 1] for row in range(count)])

        # neighbor store
        self.above_line[(header.pass_index, header.column)] = bottom_rows
        self.left_column = right_columns
        return decisions

"""Reference model of the Dunnock-PWL solver block: lane solve, segment loop and block behaviour."""

from dataclasses import dataclass, field

from model import pwl_fp32 as fp

PORTS = 6
SEGMENTS = 32
MAX_SOLVES = 5
STEP_CYCLES = 1150
RESULT_WRITE_CYCLE = 1140
SEND_START_CYCLE = 1149
EARLY_TAP_DELAY = 2
WEST_OPEN_DELAY = 3
RESET_CYCLES_MIN = 8
ACLK_RATIO = 2

FLAG_ERROR = 1
FLAG_STALE = 2
FLAG_NOT_CONVERGED = 4
FLAG_HELD = 8

OKAY = 0
SLVERR = 2

REGISTER_ID = 0x000
REGISTER_CONTROL = 0x004
REGISTER_STATUS = 0x008
REGISTER_STEP_COUNT = 0x00C
REGISTER_OVERRUN_COUNT = 0x010
REGISTER_DROP_COUNT = 0x014
REGISTER_STALE_COUNT = 0x018
REGISTER_ERROR_COUNT = 0x01C
REGISTER_START_SEGMENT = 0x040
LANE_WINDOW_BASE = 0x10000
LANE_WINDOW_SIZE = 0x4000
SEGMENT_TABLE_OFFSET = 0x3000


class UnwrittenTable(Exception):
    """The solve reached a table word that no write has defined."""


class Ambiguous(Exception):
    """The stimulus reaches a case whose outcome the specification leaves free."""


# lane solve

@dataclass
class SolveResult:
    error: bool
    currents: list


def solve(matrix, voltages, entries):
    """One LU solve. matrix is 6x6 encodings, entries[i] is (lower, upper, resistance, offset)."""
    a = [list(row) for row in matrix]
    b = [0] * PORTS

    # formation
    for i in range(PORTS):
        if not fp.is_finite(voltages[i]):
            return SolveResult(True, None)
        a[i][i] = fp.add(matrix[i][i], entries[i][2])
        b[i] = fp.subtract(voltages[i], entries[i][3])
        if not fp.is_finite(b[i]):
            return SolveResult(True, None)

    # factorization and forward elimination
    reciprocal = [0] * PORTS
    for k in range(PORTS):
        pivot = a[k][k]
        if not fp.is_finite(pivot) or fp.is_zero(pivot) or fp.sign_of(pivot):
            return SolveResult(True, None)
        reciprocal[k] = fp.recip(pivot)
        for i in range(k + 1, PORTS):
            factor = fp.multiply(a[i][k], reciprocal[k])
            for j in range(k + 1, PORTS):
                a[i][j] = fp.fma(fp.negate(factor), a[k][j], a[i][j])
            b[i] = fp.fma(fp.negate(factor), b[k], b[i])

    # back substitution by columns
    x = [0] * PORTS
    for k in range(PORTS - 1, -1, -1):
        x[k] = fp.multiply(b[k], reciprocal[k])
        for i in range(k):
            b[i] = fp.multiply_subtract(b[i], a[i][k], x[k])

    if not all(fp.is_finite(value) for value in x):
        return SolveResult(True, None)
    return SolveResult(False, x)


@dataclass
class StepResult:
    currents: list
    segments: list
    count: int
    flags: int
    # the last check alone, and any check of the step (the HELD flag)
    held_last: bool = False
    held_any: bool = False


def segment_check(currents, segments, entries):
    """Moves wanted after one solve: (new segments, moved, held)."""
    wanted = list(segments)
    moved = False
    held = False
    for port in range(PORTS):
        lower, upper = entries[port][0], entries[port][1]
        current = currents[port]
        if fp.less(current, lower):
            if segments[port] == 0:
                held = True
            else:
                wanted[port] = segments[port] - 1
                moved = True
        elif fp.less_equal(upper, current):
            if segments[port] == SEGMENTS - 1:
                held = True
            else:
                wanted[port] = segments[port] + 1
                moved = True
    return wanted, moved, held


def lane_step(tables, config, voltages, segments, stale):
    """Whole segment loop of one lane for one step. Returns a StepResult; segments are the new state."""
    at_strobe = list(segments)
    segments = list(segments)
    flags = FLAG_STALE if stale else 0
    held_any = False
    held_last = False
    matrix = tables.matrix(config)

    for count in range(1, MAX_SOLVES + 1):
        entries = [tables.segment(port, segments[port]) for port in range(PORTS)]
        outcome = solve(matrix, voltages, entries)
        if outcome.error:
            result = StepResult([fp.POSITIVE_ZERO] * PORTS, at_strobe, count, flags | FLAG_ERROR)
            result.held_any = held_any
            result.held_last = False
            return result

        wanted, moved, held_last = segment_check(outcome.currents, segments, entries)
        held_any = held_any or held_last
        if held_any:
            flags |= FLAG_HELD
        if not moved:
            break
        if count == MAX_SOLVES:
            flags |= FLAG_NOT_CONVERGED
            break
        segments = wanted

    result = StepResult(outcome.currents, segments, count, flags)
    result.held_any = held_any
    result.held_last = held_last
    return result


# tables of one lane

class LaneTables:
    """Six matrix macros and the two segment macros of a lane, as 256 x 64-bit words each."""

    def __init__(self):
        self.macros = [dict() for _ in range(8)]

    def read(self, macro, address):
        return self.macros[macro].get(address)

    def write(self, macro, address, word):
        self.macros[macro][address] = word

    def matrix(self, config):
        rows = []
        for row in range(PORTS):
            values = []
            for pair in range(3):
                macro = (3 + pair) if row & 1 else pair
                word = self.read(macro, 3 * config + row // 2)
                if word is None:
                    raise UnwrittenTable("config %d row %d macro %d" % (config, row, macro))
                values += [word & 0xFFFFFFFF, word >> 32]
            rows.append(values)
        return rows

    def segment(self, port, segment):
        address = SEGMENTS * port + segment
        low = self.read(6, address)
        high = self.read(7, address)
        if low is None or high is None:
            raise UnwrittenTable("port %d segment %d" % (port, segment))
        return (low & 0xFFFFFFFF, low >> 32, high & 0xFFFFFFFF, high >> 32)


def matrix_words(config, matrix):
    """(macro, address, word) of a 6x6 matrix of encodings."""
    words = []
    for row in range(PORTS):
        for pair in range(3):
            macro = (3 + pair) if row & 1 else pair
            word = matrix[row][2 * pair] | (matrix[row][2 * pair + 1] << 32)
            words.append((macro, 3 * config + row // 2, word))
    return words


def segment_words(port, segment, entry):
    lower, upper, resistance, offset = entry
    address = SEGMENTS * port + segment
    return [(6, address, lower | (upper << 32)), (7, address, resistance | (offset << 32))]


def table_byte_address(lane, macro, address):
    """AXI byte address of the lower half of a macro word."""
    base = LANE_WINDOW_BASE + LANE_WINDOW_SIZE * lane
    if macro < 6:
        return base + 8 * (256 * macro + address)
    return base + SEGMENT_TABLE_OFFSET + 16 * address + 8 * (macro - 6)


def decode_table_address(address, lanes):
    """(lane, macro, macro address, upper) of an AXI byte address in a lane window, or None."""
    if address < LANE_WINDOW_BASE:
        return None
    lane = (address - LANE_WINDOW_BASE) // LANE_WINDOW_SIZE
    if lane >= lanes:
        return None
    offset = (address - LANE_WINDOW_BASE) % LANE_WINDOW_SIZE
    upper = (offset >> 2) & 1
    if offset < SEGMENT_TABLE_OFFSET:
        word = offset >> 3
        return lane, word >> 8, word & 255, upper
    word = (offset - SEGMENT_TABLE_OFFSET) >> 3
    return lane, 6 + (word & 1), word >> 1, upper


# beats

def pack_west(lane, config, voltages, extra=0):
    data = extra & ~((1 << 203) - 1) & ((1 << 256) - 1)
    for port in range(PORTS):
        data |= voltages[port] << (32 * port)
    data |= (config & 63) << 192
    data |= (lane & 7) << 200
    data |= extra & (3 << 198)
    return data


def pack_east(result, lane, step):
    data = 0
    for port in range(PORTS):
        data |= result.currents[port] << (32 * port)
        data |= result.segments[port] << (192 + 5 * port)
    data |= result.count << 222
    data |= lane << 225
    data |= result.flags << 228
    data |= (step & 0xFFFF) << 232
    return data


# AXI target against core resets
# Edges are clk edges of the bench's count, in which aclk rises on the even ones.

def aclk_edge(edge):
    """The first aclk edge at or after a clk edge."""
    return edge + edge % ACLK_RATIO


def tap_asserted(core_resets, edge):
    """Whether a clk edge samples the early tap asserted, which it does from b + 3 to a + 2 of each
    core reset. core_resets holds (b, length) with a = b + length."""
    return any(reset + EARLY_TAP_DELAY < edge <= reset + length + EARLY_TAP_DELAY for reset, length in core_resets)


def target_open(core_resets, edge):
    """Whether the target may hand an access over at an aclk edge and raise its readies after it.

    It must sample the tap released at that edge and at the aclk edge before, so after a core reset
    it opens at A + 1. Where A + 1 samples the tap asserted again, it is edge B of the next reset,
    and B wins."""
    return not tap_asserted(core_resets, edge) and not tap_asserted(core_resets, edge - ACLK_RATIO)


def target_closing(reset):
    """Edge B of the core reset that begins at clk edge reset."""
    return aclk_edge(reset + EARLY_TAP_DELAY + 1)


def target_reopening(core_resets, reset):
    """The aclk edge at which the target opens again after the core reset that begins at clk edge
    reset, and hands over an access that waited: its A + 1, or that of a later reset whose B came
    first."""
    edge = target_closing(reset)
    while not target_open(core_resets, edge):
        edge += ACLK_RATIO
    return edge


# block

@dataclass
class Beat:
    accept: int
    data: int
    lane: int
    step: int
    strobe: int


@dataclass
class Stimulus:
    """Inputs at clk edges counted from the bench's time origin."""
    west: list = field(default_factory=list)          # (edge, data)
    strobes: list = field(default_factory=list)       # edge
    east_ready: list = field(default_factory=list)    # (edge, level), level holds from that edge on
    core_resets: list = field(default_factory=list)   # (first edge low, edges low)
    axi_resets: list = field(default_factory=list)
    end: int = 0


class Block:
    """Edge-by-edge model of the block with the solves done at step granularity."""

    def __init__(self, lanes=3):
        self.lanes = lanes
        self.tables = [LaneTables() for _ in range(lanes)]
        self.beats = []
        self.reset_core()

    # state after a core reset; the tables survive it
    def reset_core(self):
        lanes = self.lanes
        self.next_bank = [([fp.POSITIVE_ZERO] * PORTS, 0, False) for _ in range(lanes)]
        self.bank = [([fp.POSITIVE_ZERO] * PORTS, 0) for _ in range(lanes)]
        self.segments = [[0] * PORTS for _ in range(lanes)]
        self.start_load = True
        self.start_segments = [0] * lanes
        self.last_strobe = None
        self.step_count = 0
        self.computed = {}            # result edge -> (step, strobe, [StepResult])
        self.send_starts = set()
        self.result = [None] * lanes  # (data, step, strobe, pending)
        self.last_error = [False] * lanes
        self.east = None              # (data, lane, step, strobe)
        self.pointer = None
        self.overrun_count = 0
        self.drop_count = 0
        self.stale_count = 0
        self.error_count = 0
        self.stage = None
        self.step_active_until = None

    # registers
    def read_register(self, offset, edge):
        if offset == REGISTER_ID:
            return 0x50574C00 + self.lanes
        if offset == REGISTER_CONTROL:
            return 1 if self.start_load else 0
        if offset == REGISTER_STATUS:
            active = self.step_active_until is not None and edge < self.step_active_until
            value = 1 if active else 0
            for lane in range(self.lanes):
                if self.last_error[lane]:
                    value |= 1 << (8 + lane)
            return value
        if offset == REGISTER_STEP_COUNT:
            return self.step_count & 0xFFFFFFFF
        if offset == REGISTER_OVERRUN_COUNT:
            return self.overrun_count
        if offset == REGISTER_DROP_COUNT:
            return self.drop_count
        if offset == REGISTER_STALE_COUNT:
            return self.stale_count
        if offset == REGISTER_ERROR_COUNT:
            return self.error_count
        lane = (offset - REGISTER_START_SEGMENT) >> 2
        if REGISTER_START_SEGMENT <= offset and lane < self.lanes:
            return self.start_segments[lane]
        return None

    def axi_read(self, address, edge):
        """(data, response) of a read, data None where it is not defined."""
        address &= 0xFFFFC
        if address < LANE_WINDOW_BASE:
            value = self.read_register(address, edge)
            return (value, OKAY) if value is not None else (None, SLVERR)
        decoded = decode_table_address(address, self.lanes)
        if decoded is None:
            return None, SLVERR
        lane, macro, macro_address, upper = decoded
        word = self.tables[lane].read(macro, macro_address)
        if word is None:
            return None, OKAY
        return (word >> 32 if upper else word & 0xFFFFFFFF), OKAY

    def axi_write(self, address, data, strobes, edge):
        address &= 0xFFFFC
        if address < LANE_WINDOW_BASE:
            return self._write_register(address, data, strobes)
        decoded = decode_table_address(address, self.lanes)
        if decoded is None or strobes != 0xF:
            return SLVERR
        lane, macro, macro_address, upper = decoded
        if not upper:
            self.stage = (lane, macro, macro_address, data)
            return OKAY
        if self.stage is None or self.stage[:3] != (lane, macro, macro_address):
            return SLVERR
        self.tables[lane].write(macro, macro_address, self.stage[3] | (data << 32))
        self.stage = None
        return OKAY

    def _write_register(self, offset, data, strobes):
        mask = 0
        for byte in range(4):
            if strobes >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if offset == REGISTER_CONTROL:
            if data & mask & 1:
                self.start_load = True
            if data & mask & 2:
                self.overrun_count = self.drop_count = self.stale_count = self.error_count = 0
            return OKAY
        lane = (offset - REGISTER_START_SEGMENT) >> 2
        if offset >= REGISTER_START_SEGMENT and lane < self.lanes:
            old = self.start_segments[lane]
            self.start_segments[lane] = ((old & ~mask) | (data & mask)) & 0x3FFFFFFF
            return OKAY
        return SLVERR

    # edges
    def _strobe(self, edge):
        accepted = self.last_strobe is None or edge - self.last_strobe >= STEP_CYCLES
        if not accepted:
            self.overrun_count = min(self.overrun_count + 1, 0xFFFF)
            return
        self.last_strobe = edge
        step = self.step_count
        self.step_count += 1
        self.step_active_until = edge + STEP_CYCLES
        results = []
        for lane in range(self.lanes):
            voltages, config, valid = self.next_bank[lane]
            if valid:
                self.bank[lane] = (voltages, config)
                self.next_bank[lane] = (voltages, config, False)
            else:
                self.stale_count = min(self.stale_count + 1, 0xFFFF)
            if self.start_load:
                value = self.start_segments[lane]
                self.segments[lane] = [(value >> (5 * port)) & 31 for port in range(PORTS)]
            voltages, config = self.bank[lane]
            result = lane_step(self.tables[lane], config, voltages, self.segments[lane], not valid)
            self.segments[lane] = list(result.segments)
            results.append(result)
        self.start_load = False
        self.computed[edge + RESULT_WRITE_CYCLE] = (step, edge, results)
        self.send_starts.add(edge + SEND_START_CYCLE)

    def _write_results(self, edge, taken):
        step, strobe, results = self.computed.pop(edge)
        for lane, result in enumerate(results):
            # a result taken into the east register at this edge is sent, not dropped
            if self.result[lane] is not None and self.result[lane][3] and lane != taken:
                self.drop_count = min(self.drop_count + 1, 0xFFFF)
            self.result[lane] = (pack_east(result, lane, step), step, strobe, True)
            error = bool(result.flags & FLAG_ERROR)
            self.last_error[lane] = error
            if error:
                self.error_count = min(self.error_count + 1, 0xFFFF)

    def _sequence(self, edge):
        """Load the east register from the pass in progress; returns the lane taken or None.

        A pass walks the lanes in order, and a lane without a pending result costs no cycle. A pass
        that is still waiting at the next result write goes on with the lanes it has not reached,
        which then hold the new results, until the next pass starts at lane 0."""
        if edge in self.send_starts:
            self.send_starts.discard(edge)
            self.pointer = 0
        if self.pointer is None:
            return None
        while self.pointer < self.lanes and not (self.result[self.pointer] and self.result[self.pointer][3]):
            self.pointer += 1
        if self.pointer >= self.lanes:
            self.pointer = None
            return None
        if self.east is not None:
            return None
        data, step, strobe, _ = self.result[self.pointer]
        self.east = (data, self.pointer, step, strobe)
        self.result[self.pointer] = (data, step, strobe, False)
        taken = self.pointer
        self.pointer += 1
        return taken

    def run(self, stimulus, axi_operations=(), start=0):
        """Step the model over the stimulus. axi_operations are (edge, callable(block, edge)) in order."""
        west = {}
        for edge, data in stimulus.west:
            west.setdefault(edge, []).append(data)
        strobes = set(stimulus.strobes)
        ready_changes = dict(stimulus.east_ready)
        resets = {edge: length for edge, length in stimulus.core_resets}
        operations = sorted(axi_operations, key=lambda item: item[0])
        operation_index = 0
        ready = ready_changes.get(start, True)
        ports_close = None
        west_opens = None

        for edge in range(start, stimulus.end + 1):
            if edge in ready_changes:
                ready = ready_changes[edge]
            while operation_index < len(operations) and operations[operation_index][0] <= edge:
                operations[operation_index][1](self, edge)
                operation_index += 1

            # A core reset closes the ports at edge b + 2, and the east port runs on until then.
            # West beats and strobes at b to b + 2 are taken but leave nothing behind once the reset
            # has cleared the banks and the lanes, and the west port stays closed until it opens at
            # a + 3, so all of them up to a + 2 are dropped here. A reset that begins before the
            # last one has opened the port takes over its edges, since both clear the same state.
            if edge in resets:
                if resets[edge] < RESET_CYCLES_MIN:
                    raise Ambiguous("core reset at edge %d is shorter than %d cycles" % (edge, RESET_CYCLES_MIN))
                if west_opens is not None and edge <= west_opens - WEST_OPEN_DELAY:
                    raise Ambiguous("core reset at edge %d begins before the one before it has ended" % edge)
                ports_close = edge + EARLY_TAP_DELAY
                west_opens = edge + resets[edge] + WEST_OPEN_DELAY
            closing = False
            if west_opens is not None:
                if edge >= west_opens:
                    west_opens = None
                elif edge > ports_close:
                    continue
                else:
                    closing = True

            # east acceptance
            if self.east is not None and ready:
                data, lane, step, strobe = self.east
                self.beats.append(Beat(edge, data, lane, step, strobe))
                self.east = None

            # output pass and result writes see the state before this edge
            taken = self._sequence(edge)
            if edge in self.computed:
                self._write_results(edge, taken)
            if closing:
                if edge == ports_close:
                    self.reset_core()
                continue

            # a strobe takes the banks before this edge's beat
            if edge in strobes:
                self._strobe(edge)
            for data in west.get(edge, []):
                lane = (data >> 200) & 7
                if lane < self.lanes:
                    voltages = [(data >> (32 * port)) & 0xFFFFFFFF for port in range(PORTS)]
                    self.next_bank[lane] = (voltages, (data >> 192) & 63, True)
        return self.beats


# self-test

def _exact_solve(matrix, voltages, entries):
    """Solve with exact fractions, for comparison."""
    from fractions import Fraction
    size = PORTS
    a = [[fp.to_fraction(matrix[i][j]) for j in range(size)] for i in range(size)]
    b = [fp.to_fraction(voltages[i]) - fp.to_fraction(entries[i][3]) for i in range(size)]
    for i in range(size):
        a[i][i] += fp.to_fraction(entries[i][2])
    for k in range(size):
        for i in range(k + 1, size):
            factor = a[i][k] / a[k][k]
            for j in range(k, size):
                a[i][j] -= factor * a[k][j]
            b[i] -= factor * b[k]
    x = [Fraction(0)] * size
    for k in range(size - 1, -1, -1):
        x[k] = (b[k] - sum(a[k][j] * x[j] for j in range(k + 1, size))) / a[k][k]
    return x


def self_test():
    import random
    generator = random.Random(5)
    failures = 0

    # the FP32 solve stays within a few units of the exact one on well-conditioned systems
    for trial in range(40):
        base = [[generator.uniform(-1.0, 1.0) for _ in range(PORTS)] for _ in range(PORTS)]
        matrix = [[0] * PORTS for _ in range(PORTS)]
        for i in range(PORTS):
            for j in range(i, PORTS):
                value = sum(base[i][k] * base[j][k] for k in range(PORTS)) + (8.0 if i == j else 0.0)
                matrix[i][j] = matrix[j][i] = fp.float_to_bits(value)
        voltages = [fp.float_to_bits(generator.uniform(-100.0, 100.0)) for _ in range(PORTS)]
        entries = [(0, 0, fp.float_to_bits(generator.uniform(0.001, 5.0)), fp.float_to_bits(generator.uniform(-1, 1)))
                   for _ in range(PORTS)]
        outcome = solve(matrix, voltages, entries)
        exact = _exact_solve(matrix, voltages, entries)
        for port in range(PORTS):
            error = abs(fp.to_fraction(outcome.currents[port]) - exact[port])
            if error > abs(exact[port]) * 1e-5 + 1e-6:
                failures += 1
                print("FAIL solve %d port %d: %r against %r" % (trial, port,
                                                               fp.bits_to_float(outcome.currents[port]),
                                                               float(exact[port])))

    # a non-positive pivot ends the solve
    identity = [[fp.ONE if i == j else 0 for j in range(PORTS)] for i in range(PORTS)]
    entry = (0, 0, fp.MINUS_ONE, 0)
    if not solve(identity, [fp.ONE] * PORTS, [entry] * PORTS).error:
        failures += 1
        print("FAIL zero pivot not reported")

    # After a pair of core resets the target opens at A + 1 of the second where B of the second falls
    # on A + 1 of the first, for a second reset at a + 1 or a + 2, or at a + 3 off an aclk edge.
    for first in (101, 102):
        release = first + RESET_CYCLES_MIN
        for gap in range(1, 5):
            second = release + gap
            resets = [(first, RESET_CYCLES_MIN), (second, RESET_CYCLES_MIN)]
            wins = gap <= 2 or (gap == 3 and (release + 3) % ACLK_RATIO != 0)
            opens = aclk_edge((second if wins else first) + RESET_CYCLES_MIN + EARLY_TAP_DELAY + 1) + ACLK_RATIO
            if target_reopening(resets, first) != opens:
                failures += 1
                print("FAIL reset pair at edge %d, gap %d: the target opens at %d, not %d" % (
                    first, gap, target_reopening(resets, first), opens))
    print("pwl_model self-test: %d failures" % failures)
    return failures == 0


if __name__ == "__main__":
    import sys
    sys.exit(0 if self_test() else 1)

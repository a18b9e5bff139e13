"""Write the lane testbench vectors in tests/cases/lane/ from the reference model.

Each line is one 512-bit record in hexadecimal, with its kind in bits 511:504:
  1 table word   macro 66:64, address 79:72, word 63:0
  2 step         voltages 191:0, configuration 197:192, stale 198, load_start 199,
                 start segments 229:200, step number 245:230, leave the result untaken 246
  3 result       the expected result register, 244:0
  4 table read   macro 66:64, address 79:72, expected word 63:0 (read during the next step)
  5 table write  macro 66:64, address 79:72, word 63:0 (written during the next step)
  6 reset        a core reset of four cycles from step cycle 15:0 of the next step, whose result is
                 neither written nor checked
  0 end
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import pwl_fp32 as fp          # noqa: E402
from model import pwl_model as pm         # noqa: E402
from model import gen_cases as cases      # noqa: E402

TABLE = 1
STEP = 2
RESULT = 3
TABLE_READ = 4
TABLE_WRITE = 5
RESET = 6
END = 0


def record(kind, value):
    return "%0128x" % ((kind << 504) | value)


def pack_result(result, step):
    value = 0
    for port in range(pm.PORTS):
        value |= result.currents[port] << (32 * port)
        value |= result.segments[port] << (192 + 5 * port)
    value |= result.count << 222
    value |= result.flags << 225
    value |= (step & 0xFFFF) << 229
    return value


class LaneRun:
    """Steps of one lane of a cases.Builder, with the lane's tables and expected results."""

    def __init__(self, builder, lane):
        self.builder = builder
        self.lane = lane
        self.lines = []
        self.step = 0xFFFA
        self.counts = {}
        self.flags = 0
        for macro, words in enumerate(builder.tables[lane].macros):
            for address, word in sorted(words.items()):
                self.lines.append(record(TABLE, (macro << 64) | (address << 72) | word))

    def run(self, config, voltages, start_load=False, stale=False, untaken=False, reads=(), writes=()):
        """One step; reads and writes are table accesses made while it runs, writes first."""
        builder = self.builder
        lane = self.lane
        if not stale:
            builder.beat(0, lane, config, voltages, junk=False)
        for macro, address, word in writes:
            self.lines.append(record(TABLE_WRITE, (macro << 64) | (address << 72) | word))
            builder.tables[lane].write(macro, address, word)
        for macro, address in reads:
            word = builder.tables[lane].read(macro, address)
            self.lines.append(record(TABLE_READ, (macro << 64) | (address << 72) | word))
        results = builder.strobe(0, start_load=start_load)
        result = results[lane]
        bank_voltages, bank_config = builder.bank[lane]
        value = 0
        for port in range(pm.PORTS):
            value |= bank_voltages[port] << (32 * port)
        value |= bank_config << 192
        value |= int(stale) << 198
        value |= int(start_load) << 199
        value |= builder.pack_segments(builder.start_segments[lane]) << 200
        value |= (self.step & 0xFFFF) << 230
        value |= int(untaken) << 246
        self.lines.append(record(STEP, value))
        self.lines.append(record(RESULT, pack_result(result, self.step)))
        self.counts[result.count] = self.counts.get(result.count, 0) + 1
        self.flags |= result.flags
        self.step += 1
        return result

    def reset_during(self, cycle, config, voltages):
        """A step cut by a core reset at the given step cycle. The next step must load start segments."""
        value = 0
        for port in range(pm.PORTS):
            value |= voltages[port] << (32 * port)
        value |= config << 192
        value |= (self.step & 0xFFFF) << 230
        self.lines.append(record(RESET, cycle))
        self.lines.append(record(STEP, value))
        self.lines.append(record(RESULT, 0))
        self.builder.segments[self.lane] = list(self.builder.start_segments[self.lane])
        self.step += 1

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("// lane testbench vectors from tests/unit/lane/make_vectors.py; do not edit\n")
            for line in self.lines + [record(END, 0)]:
                handle.write(line + "\n")
        print("%-40s %3d steps, solves %s, flags %x" % (
            path, self.step - 0xFFFA, dict(sorted(self.counts.items())), self.flags))


def mixed_run(directory):
    builder = cases.Builder("lane_mixed", "mixed solve counts", 31)
    builder.load_tables()
    run = LaneRun(builder, 2)
    wanted = [1, 2, 3, 4, 5, 6, 3, 2, 5, 4, 6, 1, 2, 3, 5]
    for index, count in enumerate(wanted):
        config = (index // 4) & 1
        if count == 6:
            voltages = builder.choose(2, config, 5, spread=7)
        else:
            voltages = builder.choose(2, config, count)
        reads = []
        for macro in (index % 8, (index + 5) % 8):
            written = sorted(builder.tables[2].macros[macro])
            reads.append((macro, written[(7 * index) % len(written)]))
        # words that no step reads: configuration 60 and port 5 segment 31
        spare = 180 + index % 3 if index % 8 < 6 else 32 * 5 + 31
        writes = [(index % 8, spare, (0x5A5A0000 + index) << 32 | (0xA5A50000 + index))]
        reads.append((index % 8, spare))
        run.run(config, voltages, start_load=(index == 0), untaken=(index == 6), reads=reads, writes=writes)
        if index == 9:
            run.run(config, voltages, stale=True)
        if index == 11:
            builder.start_segments[2] = [port.base + 2 for port in builder.ports[2]]
            run.run(config, builder.choose(2, config, 3), start_load=True)
        if index == 13:
            # a core reset in mid-solve, then a step that loads the start segments again
            run.reset_during(300, config, builder.choose(2, config, 4))
            run.run(config, builder.choose(2, config, 2), start_load=True)
    run.write(os.path.join(directory, "mixed.hex"))


def limit_run(directory):
    kinds, bases, limits = cases.end_kinds()
    builder = cases.Builder("lane_limits", "ports held at the table ends", 15, kinds=kinds, bases=bases,
                            end_limits=limits)
    builder.start_segments[1][2] = pm.SEGMENTS - 2
    builder.segments = [list(segments) for segments in builder.start_segments]
    builder.load_tables()
    run = LaneRun(builder, 1)
    held = pm.FLAG_HELD
    for index, (solves, flags, push) in enumerate([(3, 0, False), (3, held, True), (6, None, False),
                                                   (2, held, True), (1, held, True), (2, 0, False)]):
        force = {2: 20.0} if push else None
        if solves == 6:
            voltages = builder.choose(1, 0, 5, spread=8, flags=pm.FLAG_NOT_CONVERGED, attempts=150)
        else:
            voltages = builder.choose(1, 0, solves, force=force, flags=flags, attempts=150)
        run.run(0, voltages, start_load=(index == 0))
    run.write(os.path.join(directory, "limits.hex"))


def error_run(directory):
    builder = cases.Builder("lane_errors", "non-finite inputs and bad pivots", 16)
    builder.start_segments = [[port.base + 6 for port in builder.ports[lane]] for lane in range(cases.LANES)]
    builder.segments = [list(segments) for segments in builder.start_segments]
    top = builder.ports[1][0].base + cases.WINDOW - 1
    cases.poison(builder, 1, 0, top, fp.negate(builder.matrices[(1, 0)][0][0]))
    cases.poison(builder, 1, 0, top + 1, fp.negate(builder.matrices[(1, 0)][0][0]))
    top2 = builder.ports[1][3].base + cases.WINDOW - 1
    cases.poison(builder, 1, 3, top2, cases.f32(-2000.0))
    cases.poison(builder, 1, 3, top2 + 1, cases.f32(-2000.0))
    builder.load_tables()
    run = LaneRun(builder, 1)
    far = lambda port: builder.ports[1][port].breakpoints[-1] + 15.0
    clean = lambda: builder.choose(1, 0, 2)
    for index in range(9):
        voltages = clean()
        if index == 1:
            voltages[4] = fp.POSITIVE_INFINITY
        elif index == 2:
            voltages = builder.choose(1, 0, 3, force={0: far(0)}, flags=pm.FLAG_ERROR, attempts=200)
        elif index == 4:
            voltages[2] = fp.CANONICAL_NAN
        elif index == 5:
            voltages = builder.choose(1, 0, 3, force={3: far(3)}, flags=pm.FLAG_ERROR, attempts=200)
        elif index == 7:
            voltages[1] = fp.NEGATIVE_INFINITY
        run.run(0, voltages, start_load=(index == 0))
    run.write(os.path.join(directory, "errors.hex"))


def long_run(directory):
    """Fifty steps of another lane and seed, solve counts drawn at random, with table traffic."""
    builder = cases.Builder("lane_long", "long mixed run", 41)
    builder.load_tables()
    run = LaneRun(builder, 0)
    rng = builder.rng
    for index in range(50):
        config = rng.choice([0, 1])
        wanted = rng.choice([1, 2, 3, 4, 5, 5, 6])
        if wanted == 6:
            voltages = builder.choose(0, config, 5, spread=7)
        else:
            voltages = builder.choose(0, config, wanted)
        reads = []
        for _ in range(rng.randint(0, 6)):
            macro = rng.randrange(8)
            written = sorted(builder.tables[0].macros[macro])
            reads.append((macro, rng.choice(written)))
        run.run(config, voltages, start_load=(index == 0), stale=(index % 17 == 9), untaken=(index % 13 == 5),
                reads=reads)
    run.write(os.path.join(directory, "long.hex"))


def bad_run(directory):
    """The limit steps with one bit of the first expected current flipped; the testbench must fail."""
    with open(os.path.join(directory, "limits.hex")) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines):
        if line.startswith("%02x" % RESULT):
            lines[number] = "%0128x" % (int(line, 16) ^ 1)
            break
    with open(os.path.join(directory, "bad_result.hex"), "w") as handle:
        note = "// the first expected current has its lowest bit flipped"
        handle.write("\n".join(lines[:1] + [note] + lines[1:]))
        handle.write("\n")


def main(argv):
    directory = argv[1] if len(argv) > 1 else os.path.normpath(
        os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "cases", "lane"))
    os.makedirs(directory, exist_ok=True)
    mixed_run(directory)
    limit_run(directory)
    error_run(directory)
    long_run(directory)
    bad_run(directory)


if __name__ == "__main__":
    main(sys.argv)

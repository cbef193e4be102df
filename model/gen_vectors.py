#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_vectors.py  Testbench vectors from the reference model
# ----------------------------------------------------------------------------

import argparse
import filecmp
import os
import random
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import farnham_model as fm
from farnham_model import Command, Segment, OP_WRITE, OP_READ, OP_APPLY, \
    OP_STATS

GENERATOR = "model/gen_vectors.py"
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
FILES = ("ffe.hex", "pcs.hex", "segments.hex", "events.hex", "README.txt")


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

class Random:
    # Integer-only generator built on getrandbits, so that the vectors are the
    # same on every Python version and platform.
    def __init__(self, seed):
        self.source = random.Random(seed)

    def bits(self, count):
        return self.source.getrandbits(count)

    def below(self, limit):
        width = max(1, (limit - 1).bit_length())
        while True:
            value = self.source.getrandbits(width)
            if value < limit:
                return value

    def between(self, low, high):
        return low + self.below(high - low + 1)


class Channel:
    # Levels are step times -3, -1, 1 or 3, taps and noise in 1/256 units
    def __init__(self, seed, step, post, pre, sigma):
        self.random = Random(seed)
        self.step = step
        self.post = post
        self.pre = pre
        self.sigma = sigma
        self.previous = 0
        self.current = self.symbol()
        self.following = self.symbol()

    def symbol(self):
        return (-3, -1, 1, 3)[self.random.bits(2)]

    def noise(self):
        total = sum(self.random.bits(8) for _ in range(12)) - 1530
        return total * self.sigma // 256

    def sample(self):
        value = self.step * (256 * self.current + self.post * self.previous
                             + self.pre * self.following) + self.noise()
        self.previous = self.current
        self.current = self.following
        self.following = self.symbol()
        value = (value + 128) >> 8
        return max(-64, min(63, value))

    def words(self, count, invalid=()):
        invalid = set(invalid)
        return [(t not in invalid, [self.sample() for _ in range(25)])
                for t in range(count)]


DEFAULT_CHANNEL = dict(step=16, post=64, pre=16, sigma=1280)
LONG_CHANNEL = dict(step=12, post=115, pre=26, sigma=640)


def write(address, value):
    return Command(None, OP_WRITE, address, value)


def read(address):
    return Command(None, OP_READ, address, 0)


def apply_command():
    return Command(None, OP_APPLY, 0, 0)


def stats():
    return Command(None, OP_STATS, 0, 0)


def at(cycle, command):
    return command._replace(cycle=cycle)


def spaced(first, commands, spacing=24):
    return [at(first + spacing * i, command)
            for i, command in enumerate(commands)]


def level_writes(levels):
    return [write(fm.REG_LEVEL0 + i, level & 0x7F)
            for i, level in enumerate(levels)]


def force_low(words, positions, config, threshold):
    # Moves one sample at each position until its result has a reliability
    # below the threshold, so that runs meet the gaps and window edges.
    # Neighbouring positions disturb each other, hence the repeated passes.
    stream = fm.Stream(words)

    def reliability(position):
        b = (position + 1) // fm.BLOCK_NEW
        results = fm.run_block(stream.block_samples(b), config)
        return results[position + 1 - fm.BLOCK_NEW * b][1]

    for _ in range(8):
        missing = [p for p in positions if reliability(p) >= threshold]
        if not missing:
            return words
        for position in missing:
            word, lane = divmod(position, fm.WORD_SAMPLES)
            for value in sorted(range(-64, 64), key=abs):
                words[word][1][lane] = value
                if reliability(position) < threshold:
                    break
    raise fm.ModelError("no samples give a low reliability at %s" % missing)


def check_pcs_valid(words, valid, invalid):
    stream = fm.Stream(words)
    for k in list(valid) + list(invalid):
        flag = all(stream.result_valid(j) for j in range(4 * k, 4 * k + 4))
        if flag != (k in valid):
            raise fm.ModelError("PCS word %d has the wrong valid flag" % k)


def segment(words, commands=(), holds=(), end=("end", 0, 0)):
    kind, cycle, length = end
    return Segment(words, list(commands), list(holds), kind, cycle, length)


def words_for(end_cycle):
    return 4 * ((end_cycle - 4 - fm.FIRST_PCS_EDGE) // 4 + 1)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

LONG_SET = [write(fm.REG_H1, 14), write(fm.REG_HM1, 3)] + \
    level_writes((-36, -12, 12, 36)) + \
    [write(fm.REG_NOISE, 5), write(fm.REG_RELIABILITY, 0x31)]


def run_workload(engines):
    channel = Channel(101, **DEFAULT_CHANNEL)
    end = 3000
    text = ("Steady traffic with the default configuration and every input"
            " word valid. The delivered rate after the fill is the figure"
            " symbols_per_clk_f, and the run is the power workload.")
    return text, [segment(channel.words(words_for(end)), end=("end", end, 0))]


def run_gaps(engines):
    channel = Channel(202, **DEFAULT_CHANNEL)
    random = Random(203)
    end = 2000
    count = words_for(end)
    invalid = set()
    for start, length in ((40, 1), (97, 2), (150, 5), (211, 1), (212, 1),
                          (300, 12), (371, 2), (372, 1), (420, 3)):
        invalid.update(range(start, start + length))
    while len(invalid) < 40:
        invalid.add(random.between(1, count - 1))
    words = channel.words(count, invalid)
    threshold = fm.register_fields(fm.DEFAULT_REGISTERS)[5]
    force_low(words, (998, 1099, 7498, 7899, 12898, 12899), fm.DEFAULT_SET,
              threshold)
    check_pcs_valid(words, (9, 11, 74, 79, 128, 129), (10, 75, 76, 77, 78))
    commands = [at(700, stats()), at(1900, stats())]
    text = ("Default configuration with ffe_valid low on single words, pairs"
            " and runs of up to 12 words, placed by a fixed seed. Each invalid"
            " input word t clears the result words t and t+1. Two STATS"
            " commands show that only valid PCS words are counted. Low"
            " reliability is forced at positions 998 and 1099 and at 7498 and"
            " 7899, on both sides of the invalid PCS words 10 and 75 to 78,"
            " so each pair counts as two bursts. Positions 12898 and 12899"
            " form one run across the first STATS boundary, which is counted"
            " in the first snapshot only.")
    return text, [segment(words, commands, end=("end", end, 0))]


def run_config(engines):
    channel = Channel(303, **LONG_CHANNEL)
    end = 3000
    commands = [at(16, write(fm.REG_RELIABILITY, 0x31))]
    commands += spaced(40, LONG_SET[:-1])
    commands += spaced(208, [read(address) for address in range(8)])
    commands += spaced(400, [
        read(fm.REG_ID),
        read(fm.REG_ENGINES),
        Command(None, 7, 0, 0),
        read(fm.REG_STATUS),
        read(fm.REG_STATUS)])
    commands += [at(520, write(fm.REG_ID, 0x1234)),
                 at(552, read(fm.REG_STATUS)),
                 at(576, read(12)),
                 at(600, read(fm.REG_STATUS)),
                 at(640, stats()),
                 at(800, apply_command()),
                 at(900, read(fm.REG_STATUS)),
                 at(1100, read(fm.REG_STATUS)),
                 at(1400, stats()),
                 at(2800, stats())]
    holds = [(1396, 60)]
    text = ("A long-reach channel (h1 0.45, h-1 0.1, levels 12 and 36) with"
            " every register written and read back while the default set is"
            " still in use. RELIABILITY is written first, before any PCS word"
            " is counted. An unknown opcode, a WRITE to ID and a READ of an"
            " unused address each set the STATUS error bit, which a READ of"
            " STATUS returns and clears. The APPLY falls in mid-traffic, and"
            " STATUS shows it pending during the hold-off. The second STATS"
            " answers while cfg_out_ready is held low for 60 cycles.")
    return text, [segment(channel.words(words_for(end)), commands, holds,
                          ("end", end, 0))]


# test_clk cycles of the scan shift in run rst_alone: more than the longest
# scan chain of the netlist (1,810 flip-flops), so that a shift through the
# chains replaces every register's value.
SHIFT_CYCLES = 2000


def run_rst_alone(engines):
    channel = Channel(404, **DEFAULT_CHANNEL)
    first_end = 1001
    second_end = 1300
    third_end = 900
    first = [at(16, write(fm.REG_H1, 12)),
             at(40, write(fm.REG_NOISE, 4)),
             at(64, apply_command()),
             at(400, read(fm.REG_H1))]
    second = [at(0, read(fm.REG_H1)),
              at(24, read(fm.REG_NOISE)),
              at(48, read(fm.REG_STATUS)),
              at(72, write(fm.REG_H1, 12)),
              at(96, write(fm.REG_RELIABILITY, 0x32)),
              at(120, apply_command()),
              at(1000, stats())]
    third = [at(0, read(fm.REG_H1)),
             at(24, read(fm.REG_RELIABILITY)),
             at(48, read(fm.REG_STATUS)),
             at(700, stats())]
    text = ("A non-default set (H1 12, NOISE 4) is applied early, then rst_n"
            " alone falls in mid-traffic for 40 cycles, long enough for the"
            " dividers to stop. After the release the registers and the"
            " engines are back to the defaults. An FFE word and a READ are"
            " presented in cycle 0 of the new segment. H1 12 and RT 3 are"
            " then applied again, and after 1,300 cycles of traffic the block"
            " enters scan shift with rst_n and dp_rst_n high: clk_f is held"
            " low, test_mode and scan_en are 1, test_clk toggles for %d"
            " cycles of 10 ns with random scan_in, and the configuration"
            " inputs are idle. clk_q_out must carry test_clk and no"
            " simulation check may fire. The block then returns to"
            " functional mode and rst_n is held low for %d cycles from the"
            " shift, as at power-up. After that reset the registers and the"
            " engines are back to the defaults and every output is checked"
            " again." % (SHIFT_CYCLES, fm.SHIFT_RESET_LOW))
    return text, [
        segment(channel.words(words_for(first_end)), first,
                end=("rst", first_end, 40)),
        segment(channel.words(words_for(second_end)), second,
                end=("shift", second_end, SHIFT_CYCLES)),
        segment(channel.words(words_for(third_end)), third,
                end=("end", third_end, 0))]


# STATS near a datapath reset: the STATS is accepted at clk_q edge
# STATS_EDGE of its segment and dp_rst_n falls at STATS_EDGE plus each offset
# below (cycle m-8 to m+5), so that the reset asserts at A = m-4, m, m+4
# (falls at m-3 to m), m+8 (m+1 to m+4) and m+12. The previous STATS of the
# segment is 69 PCS words earlier. Pulse lengths vary between the minimum of
# 3 clk_f and longer pulses.
STATS_EDGE = 540
STATS_RESET_OFFSETS = ((-8, 3), (-4, 3), (-3, 3), (-2, 4), (-1, 3), (0, 3),
                       (1, 3), (2, 9), (3, 3), (4, 3), (5, 3))


def stats_reset_segments(channel):
    segments = []
    for offset, length in STATS_RESET_OFFSETS:
        end = STATS_EDGE + offset
        words = channel.words(words_for(STATS_EDGE + 16))
        commands = [at(260, stats()), at(STATS_EDGE - 4, stats())]
        segments.append(segment(words, commands, end=("dp", end, length)))
    return segments


def run_dprst_alone(engines):
    channel = Channel(505, **DEFAULT_CHANNEL)
    first_end = 1002
    second_end = 1400
    last_end = 700
    first = [at(16, write(fm.REG_H1, 10)),
             at(40, write(fm.REG_NOISE, 6))]
    first += spaced(64, level_writes((-40, -14, 14, 40)))
    first += [at(160, write(fm.REG_RELIABILITY, 0x23)),
              at(250, apply_command()),
              at(800, stats()),
              at(1012, read(fm.REG_LEVEL0 + 1)),
              at(1032, stats())]
    second = [at(0, read(fm.REG_LEVEL0)),
              at(1200, stats())]
    last = [at(120, read(fm.REG_LEVEL0)),
            at(600, stats())]
    text = ("A non-default set (H1 10, levels 14 and 40, NOISE 6, RS 3) is"
            " applied, then dp_rst_n alone falls in mid-traffic for 160"
            " cycles. During the reset a READ is answered and a STATS returns"
            " zero counters. After the release the applied set is still in"
            " use and every delivered word is checked. Segments 2 to 12 each"
            " accept a STATS at clk_q edge m = %d, 69 PCS words after the"
            " previous STATS, and dp_rst_n falls in cycle m%+d to m%+d, one"
            " cycle a segment, for 3 to 9 cycles. Where the datapath reset"
            " asserts after m (at A = m+4, m+8 or m+12) the snapshot holds the"
            " valid PCS words presented before A; where it asserts at m-4 or"
            " m the STATS is one during dp_rst_n and returns zero counters."
            " The first STATS of every later segment shows that the reset"
            " cleared the counters." % (
                STATS_EDGE, STATS_RESET_OFFSETS[0][0],
                STATS_RESET_OFFSETS[-1][0]))
    return text, [
        segment(channel.words(words_for(first_end)), first,
                end=("dp", first_end, 160)),
        segment(channel.words(words_for(second_end)), second,
                end=("dp", second_end, 3))] + \
        stats_reset_segments(channel) + [
        segment(channel.words(words_for(last_end)), last,
                end=("end", last_end, 0))]


def run_apply_in_dprst(engines):
    channel = Channel(606, **LONG_CHANNEL)
    first_end = 900
    second_end = 1300
    first = spaced(16, LONG_SET[:-2])
    first += [at(920, write(fm.REG_NOISE, 3)),
              at(952, apply_command())]
    second = [at(0, read(fm.REG_NOISE)),
              at(400, read(fm.REG_STATUS))]
    text = ("Default set in use on a long-reach channel while the long-reach"
            " registers are written. dp_rst_n falls for 240 cycles, during"
            " which NOISE is written and an APPLY is sent. The set is loaded"
            " before the release, so every block after the release uses it.")
    return text, [
        segment(channel.words(words_for(first_end)), first,
                end=("dp", first_end, 240)),
        segment(channel.words(words_for(second_end)), second,
                end=("end", second_end, 0))]


def run_both_min(engines):
    channel = Channel(707, **DEFAULT_CHANNEL)
    random = Random(708)
    reset_cycle = random.between(616, 640)
    second_end = 1500
    first = [at(16, write(fm.REG_H1, 12)),
             at(600, apply_command())]
    second = [at(0, read(fm.REG_H1)),
              at(24, read(fm.REG_STATUS))]
    text = ("rst_n and dp_rst_n fall together for 3 cycles, the minimum, at a"
            " cycle drawn from a fixed seed, while traffic flows and an APPLY"
            " is still being computed. The APPLY is lost, and after the"
            " release the registers and the engines use the defaults.")
    return text, [
        segment(channel.words(words_for(reset_cycle)), first,
                end=("both", reset_cycle, 3)),
        segment(channel.words(words_for(second_end)), second,
                end=("end", second_end, 0))]


def run_reset_phase(engines):
    channel = Channel(808, **DEFAULT_CHANNEL)
    length = 300
    segments = []
    commands = [at(8, write(fm.REG_H1, 12)),
                at(32, apply_command())]
    registers = (fm.REG_H1, fm.REG_STATUS, fm.REG_ID, fm.REG_ENGINES)
    for index, kind in enumerate(["dp"] * 4 + ["rst"] * 4):
        end = length + index % 4
        segments.append(segment(channel.words(words_for(end)), commands,
                                end=(kind, end, 3)))
        commands = [at(0, read(registers[index % 4]))]
    segments.append(segment(channel.words(words_for(length)), commands,
                            end=("end", length, 0)))
    text = ("Eight resets of the minimum length (3 cycles), one alone in each"
            " of the four clk_f cycles of a clk_q cycle: dp_rst_n in phases"
            " 0 to 3, then rst_n in phases 0 to 3. The set applied in the"
            " first segment survives the dp_rst_n resets and is dropped by"
            " the first rst_n. Each new segment starts with an FFE word and a"
            " READ in cycle 0.")
    return text, segments


def run_holdoff(engines):
    channel = Channel(909, **LONG_CHANNEL)
    end = 1500
    commands = [at(16, write(fm.REG_H1, 14)),
                at(40, write(fm.REG_NOISE, 5)),
                at(64, write(fm.REG_HM1, 3)),
                at(200, apply_command())]
    commands += spaced(300, level_writes((-36, -12, 12, 36)))
    commands += [at(400, read(fm.REG_STATUS)),
                 at(420, apply_command()),
                 at(600, read(fm.REG_STATUS)),
                 at(800, read(fm.REG_STATUS))]
    text = ("A first APPLY loads the long-reach taps with the default levels."
            " The levels are then written during its hold-off and a second"
            " APPLY is sent before the hold-off ends. The second APPLY waits,"
            " starts when the hold-off ends, and its set is used from the"
            " block that the delayed edge gives.")
    return text, [segment(channel.words(words_for(end)), commands,
                          end=("end", end, 0))]


def run_rs_zero(engines):
    channel = Channel(1010, step=16, post=64, pre=16, sigma=2200)
    end = 3000
    first_set = [write(fm.REG_RELIABILITY, 0x50), write(fm.REG_H1, 11),
                 write(fm.REG_HM1, 31)]
    first_set += level_writes((-44, -20, 12, 44)) + [write(fm.REG_NOISE, 20)]
    second_set = [write(fm.REG_HM1, -32 & 0x3F)]
    second_set += level_writes((-64, -10, 18, 50))
    second_set += [write(fm.REG_NOISE, 13), write(fm.REG_RELIABILITY, 0x55)]
    commands = spaced(16, first_set)
    commands += [at(260, apply_command())]
    commands += spaced(900, second_set)
    commands += [at(1200, stats()), at(1500, apply_command()),
                 at(2880, stats())]
    text = ("Two sets with uneven levels and large pre-cursor tables on a"
            " noisy channel. The first APPLY, early in the run, sets the"
            " reliability shift RS to 0, so every bit of the distance to the"
            " nearest centre below 8 reaches the reliability. It loads the"
            " second shadow set, which every engine then uses in pass 1 and"
            " pass 2 for several engine periods. The second APPLY loads the"
            " first shadow set with RS 5, h-1 at -32/32 and LEVEL0 at -64,"
            " so that the upper distance bits, the other sign of every table"
            " entry and the clamp of Q[0] at 127 are used as well. RT is 5"
            " throughout.")
    return text, [segment(channel.words(words_for(end)), commands,
                          end=("end", end, 0))]


def block_flag_words(random, count, density):
    # Every word is near L3 with the default set, so LEVEL3 and LOWREL count
    # every delivered symbol. Blocks with an invalid word are drawn at random,
    # the invalid word being the first or the second of the block.
    invalid = set()
    for b in range(1, count // fm.WORDS_PER_BLOCK):
        if random.below(100) < density:
            invalid.add(fm.WORDS_PER_BLOCK * b + random.below(2))
    return [(t not in invalid,
             [56 + random.below(5) for _ in range(fm.WORD_SAMPLES)])
            for t in range(count)]


def run_block_flags(engines):
    random = Random(1206)
    end = 6200
    count = words_for(end)
    words = block_flag_words(random, count, 35)
    check_flag_slots("block_flags", [valid for valid, _ in words], engines)
    commands = [at(8, stats()),
                at(130, write(fm.REG_RELIABILITY, 0x72)),
                at(end - 150, stats())]
    text = ("ffe_valid is low on the first or second word of about a third"
            " of some 2,000 blocks, drawn at random, so that the"
            " valid flags of the blocks in each engine slot of every group"
            " differ from those of every other slot and of the other blocks"
            " of the group. A mix-up of the group flag entries therefore"
            " changes pcs_valid. The first STATS comes before the fill, at an"
            " invalid PCS word. Every sample lies near L3 and RT is 7, so"
            " LEVEL3 and LOWREL pass 65,535 within the one snapshot of the"
            " second STATS, and the upper half of each counter takes a"
            " carry.")
    return text, [segment(words, commands, end=("end", end, 0))]


RUNS = (
    ("workload", run_workload),
    ("gaps", run_gaps),
    ("config", run_config),
    ("rst_alone", run_rst_alone),
    ("dprst_alone", run_dprst_alone),
    ("apply_in_dprst", run_apply_in_dprst),
    ("both_min", run_both_min),
    ("reset_phase", run_reset_phase),
    ("holdoff", run_holdoff),
    ("rs_zero", run_rs_zero),
    ("block_flags", run_block_flags),
)


# ----------------------------------------------------------------------------
# Set change checks
# ----------------------------------------------------------------------------

def check_switches(switches):
    # Each set change must alter the results of the blocks on both sides, so
    # that a switch one block early or late is seen by the testbench.
    for name, stream, b, old, new in switches:
        for block in (b - 1, b):
            if block < 0:
                continue
            samples = stream.block_samples(block)
            if fm.run_block(samples, old) == fm.run_block(samples, new):
                raise fm.ModelError("%s: block %d gives the same results with"
                                    " both sets" % (name, block))


def check_flag_slots(name, valid, engines):
    # A group keeps the valid flags of a block in the entry of its engine
    # slot. Each way of writing one entry wrongly (never, for every block of
    # the group, for every other slot, or for the slot one index bit away)
    # must change pcs_valid. Flags are written 3b+12 and read 3b+90 clk_f
    # after the release. An entry never written holds any of 16 values.
    slot_count = fm.slots(engines)
    pcs_count = len(valid) // fm.PCS_RESULT_WORDS
    block_count = (fm.PCS_RESULT_WORDS * pcs_count - 1) // \
        fm.WORDS_PER_BLOCK + 1

    def v(t):
        return 0 <= t < len(valid) and valid[t]

    flags = [tuple(v(3 * b - 1 + i) for i in range(4))
             for b in range(block_count)]

    def word_valid(entry, part):
        return entry[part] and entry[part + 1]

    true_words = [word_valid(flags[j // 3], j % 3)
                  for j in range(fm.PCS_RESULT_WORDS * pcs_count)]

    def visible(b, entry):
        for k in {j // 4 for j in range(3 * b, 3 * b + 3)
                  if j < len(true_words)}:
            words = range(4 * k, 4 * k + 4)
            changed = [word_valid(entry, j % 3) if j // 3 == b
                       else true_words[j] for j in words]
            if all(changed) != all(true_words[j] for j in words):
                return True
        return False

    def entry_of(b):
        e = fm.engine_of(b, engines)
        return e % fm.GROUPS, (e // fm.GROUPS) * slot_count + \
            (b // engines) % slot_count

    unknown = [tuple(bool(x >> i & 1) for i in range(4)) for x in range(16)]
    missed = []
    for group in range(fm.GROUPS):
        members = (engines - group + fm.GROUPS - 1) // fm.GROUPS
        entries = range(members * slot_count)
        blocks = [(b, entry_of(b)[1]) for b in range(block_count)
                  if entry_of(b)[0] == group]
        for entry in entries:
            writers = [("never", set()), ("always", set(range(16))),
                       ("inverted", set(range(16)) - {entry})]
            writers += [("bit %d" % i, {entry ^ (1 << i)}) for i in range(4)]
            for label, sources in writers:
                events = sorted(
                    [(3 * b + 12, 0, b) for b, e in blocks if e in sources] +
                    [(3 * b + 90, 1, b) for b, e in blocks if e == entry])
                latest = None
                early = []
                seen = False
                for _, kind, b in events:
                    if kind == 0:
                        latest = b
                    elif latest is None:
                        early.append(b)
                    elif visible(b, flags[latest]):
                        seen = True
                if not seen and not all(any(visible(b, value) for b in early)
                                        for value in unknown):
                    missed.append("group %d entry %d (%s)" % (group, entry,
                                                              label))
    if missed:
        raise fm.ModelError("%s: pcs_valid does not show a wrong flag write"
                            " for %s" % (name, ", ".join(missed[:4])))


def set_name(config, names):
    for known, name in names:
        if known == config:
            return name
    name = "set %d" % len(names)
    names.append((config, name))
    return name


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def header(run, engines):
    return "// generated by %s, run %s, ENGINES %d\n" % (GENERATOR, run, engines)


def mnemonic(entry):
    opcode = entry["opcode"]
    address = entry["address"]
    if opcode == OP_WRITE:
        name = fm.REGISTER_NAMES[address] if address < 11 else str(address)
        return "WRITE %s" % name
    if opcode == OP_READ:
        name = fm.REGISTER_NAMES[address] if address < 11 else str(address)
        return "READ %s" % name
    if opcode == OP_APPLY:
        return "APPLY"
    if opcode == OP_STATS:
        return "STATS"
    return "opcode %d" % opcode


def generate_run(name, builder, engines, folder):
    text, segments = builder(engines)
    lane = fm.Lane(engines)
    results = []
    switches = []
    previous_set = None
    for index, seg in enumerate(segments):
        stream = fm.Stream(seg.words)
        result = lane.run_segment(seg)
        changes = result["set_blocks"]
        for b, config in changes:
            if previous_set is not None and config != previous_set:
                switches.append(("%s segment %d" % (name, index), stream, b,
                                 previous_set, config))
            previous_set = config
        results.append(result)
    check_switches(switches)

    ffe_lines = []
    pcs_lines = []
    segment_lines = []
    event_lines = []
    for result in results:
        first_ffe = len(ffe_lines)
        first_pcs = len(pcs_lines)
        ffe_lines += ["%044x" % value for value in result["ffe"]]
        pcs_lines += ["%0126x" % fm.pcs_value(valid, symbols)
                      for valid, symbols in result["pcs"]]
        segment_lines.append("%04x%04x%04x%04x" % (
            first_ffe, len(result["ffe"]), first_pcs, len(result["pcs"])))
        for cycle, kind, argument in result["events"]:
            event_lines.append("%02x%02x%06x%06x" % (
                result["index"], kind, cycle, argument))

    os.makedirs(folder, exist_ok=True)
    for file_name, lines in (("ffe.hex", ffe_lines), ("pcs.hex", pcs_lines),
                             ("segments.hex", segment_lines),
                             ("events.hex", event_lines)):
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write(header(name, engines))
            handle.write("".join(line + "\n" for line in lines))

    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write(describe(name, text, engines, results, segments))


def describe(name, text, engines, results, segments):
    lines = ["Run %s, generated by %s for ENGINES %d. Do not edit it,"
             " run the generator again." % (name, GENERATOR, engines), ""]
    lines += wrap(text) + [""]

    lines.append("Segments (cycles are clk_f cycles after the segment's"
                 " release edge)")
    lines.append("  seg  ffe words  pcs words  ends with")
    for result, seg in zip(results, segments):
        if seg.end_kind == "end":
            ending = "end of run at cycle %d" % seg.end_cycle
        elif seg.end_kind == "shift":
            timing = result["timing"]
            ending = ("scan shift after cycle %d for %d test_clk cycles, then"
                      " rst_n low for %d cycles, clocks restarted at edge %d,"
                      " released at edge %d" % (
                          seg.end_cycle, seg.end_length, fm.SHIFT_RESET_LOW,
                          timing.restart_edge, timing.release))
        else:
            timing = result["timing"]
            port = {"rst": "rst_n", "dp": "dp_rst_n",
                    "both": "rst_n and dp_rst_n"}[seg.end_kind]
            ending = ("%s low from cycle %d for %d cycles, resets asserted"
                      " at edge %d, %sreleased at edge %d" % (
                          port, seg.end_cycle, seg.end_length,
                          timing.assert_edge,
                          "dividers stopped and restarted at edge %d, " %
                          timing.restart_edge if timing.stopped else "",
                          timing.release))
        lines.append("  %3d  %9d  %9d  %s" % (result["index"],
                                               len(result["ffe"]),
                                               len(result["pcs"]), ending))
    lines.append("")

    names = [(fm.DEFAULT_SET, "default set")]
    for result in results:
        for b, config in result["set_blocks"]:
            set_name(config, names)
        for entry in result["log"]:
            if entry["opcode"] == OP_APPLY:
                set_name(entry["set"], names)
    lines.append("Sets in use (first block of each change, with its first"
                 " result word and PCS word)")
    for result in results:
        for b, config in result["set_blocks"]:
            word = 3 * b
            lines.append("  seg %d  from block %4d (result word %4d, PCS"
                         " word %3d, start edge %5d)  %s" % (
                             result["index"], b, word, word // 4,
                             fm.block_start(b), set_name(config, names)))
    for config, label in names:
        lines.append("  %-12s T %s  P %s  Q %s  c %s  RS %d" % (
            label, list(config.thresholds), list(config.post_taps),
            list(config.pre_taps), list(config.centres), config.shift))
    lines.append("")

    lines.append("Configuration commands (edge = acceptance edge)")
    for result in results:
        for entry in result["log"]:
            detail = ""
            if entry["opcode"] == OP_WRITE:
                detail = "data accepted at edge %d" % entry["data_edge"]
            if entry["opcode"] == OP_APPLY:
                detail = "starts at edge %d, %s" % (
                    entry["effective"], set_name(entry["set"], names))
            if entry.get("stats"):
                window = entry.get("window")
                if window is None:
                    detail = "during dp_rst_n, zero counters"
                elif window[1] < window[0]:
                    detail = "no PCS word yet"
                else:
                    detail = "PCS words %d..%d" % window
                if window is not None and entry.get("cut"):
                    detail += (", word %d presented at the reset's assertion"
                               " with pcs_valid low" % window[1])
            if entry["responses"] and not entry.get("stats"):
                detail = "returns %04x" % entry["responses"][0]
            lines.append("  seg %d  cycle %5d  edge %5d  %-18s %s" % (
                result["index"], entry["cycle"], entry["edge"],
                mnemonic(entry), detail))
            if entry.get("stats"):
                values = entry["responses"]
                counts = [(values[2 * i] << 16) | values[2 * i + 1]
                          for i in range(6)]
                lines.append("        LEVEL0..3 %s  LOWREL %d  BURSTS %d" % (
                    counts[:4], counts[4], counts[5]))
    lines.append("")
    return "\n".join(lines)


def wrap(text, width=76):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = word if not line else line + " " + word
    if line:
        lines.append(line)
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def generate(folder, engines):
    for name, builder in RUNS:
        generate_run(name, builder, engines, os.path.join(folder, name))


def compare(engines):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, engines)
        differences = []
        for name, _ in RUNS:
            for file_name in FILES:
                fresh = os.path.join(scratch, name, file_name)
                kept = os.path.join(CASES, name, file_name)
                if not os.path.exists(kept):
                    differences.append("missing %s/%s" % (name, file_name))
                elif not filecmp.cmp(fresh, kept, shallow=False):
                    differences.append("differs %s/%s" % (name, file_name))
    for line in differences:
        print(line)
    print("gen_vectors check: %s" % ("FAIL" if differences else "PASS"))
    return 1 if differences else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engines", type=int, default=fm.DEFAULT_ENGINES)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare")
    parser.add_argument("--out", default=CASES)
    options = parser.parse_args()
    if options.check:
        return compare(options.engines)
    generate(options.out, options.engines)
    for name, _ in RUNS:
        folder = os.path.join(options.out, name)
        sizes = ", ".join("%s %d" % (file_name, count_lines(folder, file_name))
                          for file_name in FILES[:4])
        print("%-15s %s" % (name, sizes))
    return 0


def count_lines(folder, file_name):
    with open(os.path.join(folder, file_name)) as handle:
        return sum(1 for line in handle if not line.startswith("//"))


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# farnham_model.py  Bit-accurate reference model of the DFE lane
# ----------------------------------------------------------------------------

import collections

# ----------------------------------------------------------------------------
# Sizes and schedule constants
# ----------------------------------------------------------------------------

ALLOWED_ENGINES   = (54, 55, 56, 59, 60, 61, 62, 63, 64)
DEFAULT_ENGINES   = 54
GROUPS            = 8
WORD_SAMPLES      = 25
BLOCK_NEW         = 75
WARMUP            = 6
BLOCK_LENGTH      = 81
RESULT_WORD       = 25
WORDS_PER_BLOCK   = 3
PCS_RESULT_WORDS  = 4
PCS_SYMBOLS       = 100
SAMPLE_RAM_WORD   = 9
SAMPLE_RAM_DEPTH  = 128
HISTORY_DEPTH     = 256
HISTORY_READ      = 191
FIRST_PCS_EDGE    = 196
SET_LOAD_DELAY    = 64
GROUP_LOAD_DELAY  = 66
APPLY_DELAY       = 68
STATS_WINDOW      = 4
RT_DELAY          = 8
RESET_HOLD        = 16
READY_AFTER_RESET = 8
BANK_PATTERN      = (0, 0, 1, 1, 0, 1)
COUNTER_MAX       = 0xFFFFFFFF
ID_VALUE          = 0xDFE1

# ----------------------------------------------------------------------------
# Registers and commands
# ----------------------------------------------------------------------------

REG_H1          = 0
REG_HM1         = 1
REG_LEVEL0      = 2
REG_NOISE       = 6
REG_RELIABILITY = 7
REG_STATUS      = 8
REG_ID          = 9
REG_ENGINES     = 10

REGISTER_NAMES = ("H1", "HM1", "LEVEL0", "LEVEL1", "LEVEL2", "LEVEL3",
                  "NOISE", "RELIABILITY", "STATUS", "ID", "ENGINES")
WRITABLE_MASK  = {0: 0x3F, 1: 0x3F, 2: 0x7F, 3: 0x7F, 4: 0x7F, 5: 0x7F,
                  6: 0x3F, 7: 0x77}
DEFAULT_REGISTERS = {0: 8, 1: 2, 2: -48 & 0x7F, 3: -16 & 0x7F, 4: 16, 5: 48,
                     6: 8, 7: 0x22}

OP_WRITE = 1
OP_READ  = 2
OP_APPLY = 3
OP_STATS = 4

EV_CFG_WORD     = 1
EV_RST          = 2
EV_DP_RST       = 3
EV_BOTH_RST     = 4
EV_OUT_HOLD     = 5
EV_EXPECT_OUT   = 6
EV_FFE_INVALID  = 7
EV_END          = 8
EV_SHIFT        = 9

RESET_KINDS = {"rst": EV_RST, "dp": EV_DP_RST, "both": EV_BOTH_RST,
               "shift": EV_SHIFT}
FULL_KINDS  = ("rst", "both", "shift")

# A segment that ends in scan shift (Specification, section 8.4) leaves every
# register arbitrary, as power-up does. The bench holds clk_f low, shifts for
# the event's count of test_clk cycles with rst_n and dp_rst_n high, returns
# to functional mode and holds rst_n low from the shift's cycle for
# SHIFT_RESET_LOW clk_f, long enough to stop the clocks from any state. The
# clocks restart three edges after rst_n rises and the release follows the
# hold (section 12.2, rules 3 and 4), as at power-up.
SHIFT_RESET_LOW = 64


class ModelError(Exception):
    pass


def command_word(opcode, address=0):
    return ((opcode & 0xF) << 12) | ((address & 0xF) << 8)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def holdoff_clkq(engines):
    return (3 * engines + 8 + 3) // 4


# ----------------------------------------------------------------------------
# Derived set
# ----------------------------------------------------------------------------

ConfigSet = collections.namedtuple(
    "ConfigSet", "thresholds post_taps pre_taps centres shift")


def register_fields(registers):
    h1 = signed(registers[REG_H1], 6)
    hm1 = signed(registers[REG_HM1], 6)
    levels = [signed(registers[REG_LEVEL0 + i], 7) for i in range(4)]
    width = registers[REG_NOISE] & 0x3F
    shift = registers[REG_RELIABILITY] & 0x7
    threshold = (registers[REG_RELIABILITY] >> 4) & 0x7
    return h1, hm1, levels, width, shift, threshold


def derive_set(registers):
    h1, hm1, levels, width, shift, _ = register_fields(registers)
    doubled = [2 * level for level in levels]
    centres = [levels[i] + levels[i + 1] for i in range(3)]
    means = []
    for i in range(3):
        means += [doubled[i], centres[i]]
    means.append(doubled[3])

    thresholds = []
    for centre in centres:
        thresholds += [centre - width, centre + width]

    post_taps = [saturate((h1 * mean + 16) >> 5, 8) for mean in means]
    pre_taps = [saturate((hm1 * mean + 16) >> 5, 8) for mean in means]
    return ConfigSet(tuple(thresholds), tuple(post_taps), tuple(pre_taps),
                     tuple(centres), shift)


DEFAULT_SET = derive_set(DEFAULT_REGISTERS)


def pack_set(config):
    fields = ([(t, 9) for t in config.thresholds]
              + [(p, 8) for p in config.post_taps]
              + [(q, 8) for q in config.pre_taps]
              + [(c, 8) for c in config.centres]
              + [(config.shift, 3)])
    packed = 0
    position = 0
    for value, bits in fields:
        packed |= (value & ((1 << bits) - 1)) << position
        position += bits
    return packed


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

def pass1_codes(samples, config):
    thresholds = config.thresholds
    post_taps = config.post_taps
    codes = []
    code = None
    for sample in samples:
        z = 2 * sample if code is None else 2 * sample - post_taps[code]
        code = 0
        for threshold in thresholds:
            if z > threshold:
                code += 1
        codes.append(code)
    return codes


def run_block(samples, config):
    if len(samples) != BLOCK_LENGTH:
        raise ModelError("a block holds %d samples" % BLOCK_LENGTH)
    codes = pass1_codes(samples, config)
    post_taps = config.post_taps
    pre_taps = config.pre_taps
    centres = config.centres
    results = []
    for i in range(WARMUP - 1, BLOCK_LENGTH - 1):
        r = 2 * samples[i] - post_taps[codes[i - 1]] - pre_taps[codes[i + 1]]
        level = 0
        distance = None
        for centre in centres:
            if r > centre:
                level += 1
            gap = abs(r - centre)
            if distance is None or gap < distance:
                distance = gap
        results.append((level, min(7, distance >> config.shift)))
    return results


def symbol_code(result):
    level, reliability = result
    return (reliability << 2) | level


def slicer_level(sample, config):
    return sum(1 for centre in config.centres if 2 * sample > centre)


# ----------------------------------------------------------------------------
# Block schedule
# ----------------------------------------------------------------------------

def block_start(b):
    return 3 * b + 24 + (b % 2)


def engine_of(b, engines):
    return b % engines


def group_of(b, engines):
    return engine_of(b, engines) % GROUPS


def local_engine(b, engines):
    return engine_of(b, engines) // GROUPS


def slots(engines):
    return 2 if (engines + GROUPS - 1) // GROUPS <= 7 else 1


def sample_address(b, w, engines):
    slot = (b // engines) % slots(engines)
    return (local_engine(b, engines) * slots(engines) + slot) * 9 + w


def sample_write_edge(b, w):
    return 3 * b + w + 4


def sample_read_request(b, w):
    return block_start(b) + 18 * w - 20


def sample_current_edge(b, w):
    return block_start(b) + 18 * w


def result_load_edge(j):
    b, k = divmod(j, WORDS_PER_BLOCK)
    return block_start(b) + 66 + 50 * k


def history_read_edge(j):
    return j + HISTORY_READ


def pcs_load_edge(k):
    return 4 * k + FIRST_PCS_EDGE


# ----------------------------------------------------------------------------
# Reset sequencer
# ----------------------------------------------------------------------------

ResetTiming = collections.namedtuple(
    "ResetTiming", "kind start length assert_edge stopped restart_edge release")


def shift_timing(start, length):
    # clk_f edges are counted on the running clk_f, so the shift itself takes
    # no edge. Nothing is defined between the shift and the restart, so the
    # datapath is taken as reset from the edge after the shift starts.
    restart = start + SHIFT_RESET_LOW + 3
    return ResetTiming("shift", start, length, start + 1, True, restart,
                       restart + RESET_HOLD)


def reset_timing(kind, start, length):
    if kind == "shift":
        return shift_timing(start, length)
    # A captured request is held until the sequencer acts on it, so a pulse of
    # three clk_f cycles is never lost whatever its phase.
    if length < 3:
        raise ModelError("reset pulses shorter than 3 clk_f may be missed")
    first_visible = start + 2
    last_visible = start + length + 1
    sequencer_edge = first_visible + 1
    while sequencer_edge % 4 != 3:
        sequencer_edge += 1
    assert_edge = sequencer_edge + 1

    full = kind in ("rst", "both")
    if full and first_visible <= assert_edge + 14 <= last_visible:
        cycle = max(assert_edge + 15, last_visible + 1)
        restart = cycle + 1
        return ResetTiming(kind, start, length, assert_edge, True, restart,
                           restart + RESET_HOLD)

    release = assert_edge + RESET_HOLD
    while release % 4 != 0 or first_visible <= release - 2 <= last_visible:
        release += 1
    return ResetTiming(kind, start, length, assert_edge, False, None, release)


# ----------------------------------------------------------------------------
# Input stream and result words
# ----------------------------------------------------------------------------

def word_value(valid, samples):
    value = 1 << 175 if valid else 0
    for i, sample in enumerate(samples):
        value |= (sample & 0x7F) << (7 * i)
    return value


class Stream:
    def __init__(self, words):
        self.words = words

    def sample(self, position):
        # Positions past the known words only feed results that are never
        # compared, because result word j depends on input words up to j.
        word, lane = divmod(position, WORD_SAMPLES)
        if position < 0 or word >= len(self.words):
            return 0
        return self.words[word][1][lane]

    def valid(self, t):
        return t >= 0 and bool(self.words[t][0])

    def block_samples(self, b):
        first = BLOCK_NEW * b - WARMUP
        return [self.sample(first + i) for i in range(BLOCK_LENGTH)]

    def result_valid(self, j):
        return self.valid(j - 1) and self.valid(j)


# ----------------------------------------------------------------------------
# Lane model
# ----------------------------------------------------------------------------

Command = collections.namedtuple("Command", "cycle opcode address data")
Segment = collections.namedtuple(
    "Segment", "words commands holds end_kind end_cycle end_length")


class Statistics:
    def __init__(self):
        self.levels = [0, 0, 0, 0]
        self.low = 0
        self.bursts = 0
        self.in_run = False

    @staticmethod
    def increment(counter):
        return min(COUNTER_MAX, counter + 1)

    def count_word(self, symbols, threshold):
        for level, reliability in symbols:
            self.levels[level] = self.increment(self.levels[level])
            if reliability < threshold:
                self.low = self.increment(self.low)
                if not self.in_run:
                    self.bursts = self.increment(self.bursts)
                self.in_run = True
            else:
                self.in_run = False

    def break_run(self):
        self.in_run = False

    def snapshot(self):
        values = self.levels + [self.low, self.bursts]
        self.levels = [0, 0, 0, 0]
        self.low = 0
        self.bursts = 0
        return values


class Lane:
    def __init__(self, engines=DEFAULT_ENGINES):
        if engines not in ALLOWED_ENGINES:
            raise ModelError("ENGINES must be 54, 55, 56 or 59 to 64")
        self.engines = engines
        self.holdoff = SET_LOAD_DELAY + 4 * holdoff_clkq(engines)
        self.base = 0
        self.segment_index = 0
        self.full_reset()
        self.block_cache = {}

    def full_reset(self):
        self.registers = dict(DEFAULT_REGISTERS)
        self.sticky_error = False
        self.sets = [(None, DEFAULT_SET)]
        self.applies = []
        self.holdoff_end = None
        self.busy_until = None
        self.rt_changes = [(None, register_fields(self.registers)[5])]
        self.ready_from = self.base + READY_AFTER_RESET

    # ------------------------------------------------------------------------
    # Configuration channel
    # ------------------------------------------------------------------------

    def accept_edge(self, cycle):
        edge = cycle + 1
        while edge % 4 != 0:
            edge += 1
        absolute = self.base + edge
        if absolute < self.ready_from:
            absolute = self.ready_from
            edge = absolute - self.base
        if self.busy_until is not None and self.base + cycle < self.busy_until:
            raise ModelError("cfg word presented at cycle %d while the decoder"
                             " is busy until %d" %
                             (cycle, self.busy_until - self.base))
        return edge

    def after_holds(self, until, holds):
        for cycle, length in holds:
            start = self.base + cycle
            if start < until and start + length > until - 112:
                until += length
        return until

    def pending(self, absolute):
        for accepted, effective in self.applies:
            if accepted <= absolute < effective + self.holdoff:
                return True
        return False

    def check_steady_status(self, absolute):
        for accepted, effective in self.applies:
            for edge in (accepted, effective + self.holdoff):
                if abs(absolute - edge) <= 16:
                    raise ModelError("STATUS read within 16 clk_f of an apply"
                                     " pending change")

    def read_register(self, address, absolute):
        if address in WRITABLE_MASK:
            return self.registers[address]
        if address == REG_STATUS:
            self.check_steady_status(absolute)
            value = int(self.pending(absolute)) | (int(self.sticky_error) << 1)
            self.sticky_error = False
            return value
        if address == REG_ID:
            return ID_VALUE
        if address == REG_ENGINES:
            return self.engines
        self.sticky_error = True
        return 0

    def execute(self, command, segment_log, holds):
        opcode = command.opcode
        address = command.address
        header = command_word(opcode, address)
        events = []
        edge = self.accept_edge(command.cycle)
        absolute = self.base + edge
        events.append((command.cycle, EV_CFG_WORD, header))
        entry = {"cycle": command.cycle, "edge": edge, "opcode": opcode,
                 "address": address, "responses": []}

        if opcode == OP_WRITE:
            data_cycle = edge + 4
            data_edge = self.accept_edge(data_cycle)
            events.append((data_cycle, EV_CFG_WORD, command.data & 0xFFFF))
            entry["data_edge"] = data_edge
            if address in WRITABLE_MASK:
                self.registers[address] = command.data & WRITABLE_MASK[address]
                # A write that leaves RT as it was changes no count
                threshold = register_fields(self.registers)[5]
                if address == REG_RELIABILITY and \
                        threshold != self.rt_changes[-1][1]:
                    self.rt_changes.append((self.base + data_edge, threshold))
            else:
                self.sticky_error = True
            self.busy_until = self.base + data_edge + 8

        elif opcode == OP_READ:
            value = self.read_register(address, absolute)
            entry["responses"] = [value]
            self.busy_until = self.after_holds(absolute + 16, holds)

        elif opcode == OP_APPLY:
            effective = absolute
            if self.holdoff_end is not None and absolute < self.holdoff_end:
                effective = self.holdoff_end
            config = derive_set(self.registers)
            self.applies.append((absolute, effective))
            self.sets.append((effective, config))
            self.holdoff_end = effective + self.holdoff
            entry["effective"] = effective - self.base
            entry["set"] = config
            self.busy_until = effective + SET_LOAD_DELAY + 8

        elif opcode == OP_STATS:
            entry["stats"] = True
            self.busy_until = self.after_holds(absolute + 112, holds)

        else:
            self.sticky_error = True
            self.busy_until = absolute + 16

        segment_log.append(entry)
        return events, entry

    # ------------------------------------------------------------------------
    # Set selection
    # ------------------------------------------------------------------------

    def set_for_block(self, b):
        start = self.base + block_start(b)
        chosen = self.sets[0][1]
        for effective, config in self.sets[1:]:
            if start >= effective + APPLY_DELAY:
                chosen = config
        return chosen

    def block_results(self, stream, b):
        config = self.set_for_block(b)
        samples = tuple(stream.block_samples(b))
        key = (samples, config)
        if key not in self.block_cache:
            self.block_cache[key] = run_block(list(samples), config)
        return self.block_cache[key]

    def rt_at(self, absolute):
        threshold = self.rt_changes[0][1]
        for edge, value in self.rt_changes[1:]:
            if abs(absolute - (edge + RT_DELAY)) <= 8:
                raise ModelError("RT changes too close to a counted PCS word")
            if absolute >= edge + RT_DELAY:
                threshold = value
        return threshold

    # ------------------------------------------------------------------------
    # Segment
    # ------------------------------------------------------------------------

    def run_segment(self, segment):
        if segment.end_kind == "end":
            stop = segment.end_cycle - 4
            timing = None
        else:
            stop = segment.end_cycle - 4
            timing = reset_timing(segment.end_kind, segment.end_cycle,
                                  segment.end_length)
        pcs_count = 0
        if stop >= FIRST_PCS_EDGE:
            pcs_count = (stop - FIRST_PCS_EDGE) // 4 + 1
        log = []
        events = []
        responses = []
        for hold_cycle, hold_length in segment.holds:
            events.append((hold_cycle, EV_OUT_HOLD, hold_length))
        for command in sorted(segment.commands, key=lambda c: c.cycle):
            in_reset = timing is not None and command.cycle >= segment.end_cycle
            if in_reset and segment.end_kind != "dp":
                raise ModelError("no cfg word is accepted during rst_n")
            if timing is None and command.cycle >= segment.end_cycle:
                raise ModelError("command after the end of the run")
            new_events, entry = self.execute(command, log, segment.holds)
            events += new_events
            entry["in_reset"] = in_reset
            responses.append(entry)
            self.check_command_window(entry, segment, timing)

        pcs_count = max(pcs_count, self.stats_words_needed(responses, timing))
        ffe_count = PCS_RESULT_WORDS * pcs_count
        if len(segment.words) < ffe_count:
            raise ModelError("segment needs %d input words" % ffe_count)
        stream = Stream(segment.words[:ffe_count])

        # result words and PCS words
        pcs_words = []
        for k in range(pcs_count):
            symbols = []
            valid = True
            for j in range(PCS_RESULT_WORDS * k, PCS_RESULT_WORDS * k + 4):
                b, part = divmod(j, WORDS_PER_BLOCK)
                results = self.block_results(stream, b)
                symbols += results[RESULT_WORD * part:RESULT_WORD * (part + 1)]
                valid = valid and stream.result_valid(j)
            if timing is not None and pcs_load_edge(k) >= timing.assert_edge:
                valid = False
            pcs_words.append((valid, symbols))

        # statistics snapshots
        statistics = Statistics()
        next_word = 0
        for entry in responses:
            if not entry.get("stats"):
                continue
            edge = entry["edge"]
            if timing is not None and edge >= timing.assert_edge:
                # Accepted while the datapath reset is asserted: answered
                # with the counters as cleared (Interface, section 6).
                entry["responses"] = self.split_counters([0] * 6)
                entry["window"] = None
                continue
            last = self.stats_last_word(edge)
            entry["cut"] = timing is not None and \
                pcs_load_edge(last) >= timing.assert_edge
            if last >= pcs_count:
                raise ModelError("STATS covers PCS words that are not known")
            first = next_word
            while next_word <= last:
                valid, symbols = pcs_words[next_word]
                if valid:
                    threshold = self.rt_at(self.base + pcs_load_edge(next_word))
                    statistics.count_word(symbols, threshold)
                else:
                    statistics.break_run()
                next_word += 1
            entry["window"] = (first, last)
            entry["responses"] = self.split_counters(statistics.snapshot())

        for entry in responses:
            for value in entry["responses"]:
                events.append((entry["edge"], EV_EXPECT_OUT, value & 0xFFFF))
        for t in range(ffe_count):
            if not stream.valid(t):
                events.append((t, EV_FFE_INVALID, 0))
        if timing is None:
            events.append((segment.end_cycle, EV_END, 0))
        else:
            events.append((segment.end_cycle, RESET_KINDS[segment.end_kind],
                           segment.end_length))

        order = {EV_FFE_INVALID: 0}
        events = sorted(enumerate(events),
                        key=lambda item: (item[1][0], order.get(item[1][1], 1),
                                          item[0]))
        events = [event for _, event in events]

        result = {
            "index": self.segment_index,
            "base": self.base,
            "ffe": [word_value(valid, samples)
                    for valid, samples in segment.words[:ffe_count]],
            "pcs": pcs_words,
            "events": events,
            "log": log,
            "timing": timing,
            "set_blocks": self.describe_sets(pcs_count),
        }

        # next segment
        if timing is not None:
            full = segment.end_kind in FULL_KINDS
            self.base += timing.release
            self.segment_index += 1
            if full:
                self.full_reset()
            self.block_cache = {}
        return result

    @staticmethod
    def stats_last_word(edge):
        # A STATS accepted at clk_q edge m holds the PCS words presented up
        # to m+4 (Interface, section 6).
        return (edge + STATS_WINDOW - FIRST_PCS_EDGE) // 4

    def stats_words_needed(self, responses, timing):
        # A STATS accepted at edge m before the reset asserts at edge A
        # (m+4 <= A) keeps its window. The PCS words presented after the
        # reset's port edge, up to m+4, are then part of the segment: those
        # before A as computed, one presented at A with pcs_valid low
        # (Specification, section 12.5).
        if timing is None:
            return 0
        needed = 0
        for entry in responses:
            if entry.get("stats") and entry["edge"] < timing.assert_edge:
                needed = max(needed, self.stats_last_word(entry["edge"]) + 1)
        return needed

    def check_command_window(self, entry, segment, timing):
        if timing is None:
            return
        last_edge = entry.get("data_edge", entry["edge"])
        if entry["in_reset"] and last_edge >= timing.release - 8:
            raise ModelError("cfg word during dp_rst_n accepted too close to"
                             " the release")
        full = segment.end_kind in FULL_KINDS
        answered = entry["opcode"] in (OP_READ, OP_STATS)
        if full and answered and \
                self.busy_until > self.base + segment.end_cycle:
            raise ModelError("response still in flight when rst_n falls")

    def describe_sets(self, pcs_count):
        last_block = (PCS_RESULT_WORDS * pcs_count - 1) // WORDS_PER_BLOCK
        changes = []
        previous = None
        for b in range(last_block + 1):
            config = self.set_for_block(b)
            if config is not previous:
                changes.append((b, config))
                previous = config
        return changes

    @staticmethod
    def split_counters(values):
        words = []
        for value in values:
            words += [(value >> 16) & 0xFFFF, value & 0xFFFF]
        return words


def pcs_value(valid, symbols):
    if not valid:
        return 0
    value = 1 << 500
    for i, result in enumerate(symbols):
        value |= symbol_code(result) << (5 * i)
    return value

#!/usr/bin/env python3
"""Generates tests/cases/*.txt, the stimulus and expected data of the nco_bank and nco_channel testbenches, from model/nco_model.py."""

import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nco_model  # noqa: E402

MASK64 = (1 << 64) - 1
GOLDEN = 0x9E3779B97F4A7C15
SIGNATURE_START = 0xCBF29CE484222325
SIGNATURE_PRIME = 0x100000001B3

# Timing plan of a case, in clk cycles. A transfer is given TRANSFER_CYCLES, and one
# started at stream cycle k takes effect somewhere in k .. k + EFFECT_LATE. The model
# applies it at k + EFFECT, and a case must not depend on where in that window it lands.
TRANSFER_CYCLES = 72
EFFECT = 24
EFFECT_LATE = 140
STATUS_WRITE_CYCLES = 26
SETUP_MARGIN = 160
OP_CYCLES = 30
BIST_CYCLES = 3200

INPUT_ZERO = 0
INPUT_RANDOM = 1
INPUT_CONSTANT = 2


def channel_base(channel):
    return 0x100 * (channel + 1)


def freq_addr(channel, profile):
    return channel_base(channel) + nco_model.REG_FREQ + profile


def offset_addr(channel, profile):
    return channel_base(channel) + nco_model.REG_OFFSET + profile


def reg(channel, offset):
    return channel_base(channel) + offset


def entry(time, profile, reset):
    return ((time & nco_model.SAMPLE_TIME_MASK) << 6) | ((profile & 0x1F) << 1) | (reset & 1)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class Xorshift:
    """xorshift64 (13, 7, 17); the testbench runs the same generator."""

    def __init__(self, seed, channel):
        self.state = (seed + (channel + 1) * GOLDEN) & MASK64
        if self.state == 0:
            self.state = 1

    def next(self):
        x = self.state
        x ^= (x << 13) & MASK64
        x ^= x >> 7
        x ^= (x << 17) & MASK64
        self.state = x
        return x


def signature(value, word):
    return ((value ^ word) * SIGNATURE_PRIME) & MASK64


def pack_dac(samples):
    (i0, q0), (i1, q1) = samples
    return ((q1 & 0xFFFF) << 48) | ((i1 & 0xFFFF) << 32) | ((q0 & 0xFFFF) << 16) | (i0 & 0xFFFF)


class Stream:
    """A stretch of cycles with samples, fast hops and control transfers, checked cycle by cycle."""

    def __init__(self, length, seed):
        self.length = length
        self.seed = seed & MASK64
        self.hops = {}
        self.alternate = None
        self.inputs = {}
        self.valid = {0: 1}
        self.ops = []
        self.cuts = []
        self.signature_block = 0
        self.exact_limit = length
        self.landings = []

    def hop(self, k, mask, profile, sample=0, reset=0):
        assert 0 <= k < self.length and k not in self.hops
        self.hops[k] = (mask & 0xFF, profile & 0x1F, sample & 1, reset & 1)

    def alternate_hops(self, first, last, mask):
        """Hops on every cycle of first..last-1: profile k mod 2, sample (k / 2) mod 2, no reset."""
        self.alternate = (first, last, mask & 0xFF)
        for k in range(first, last):
            self.hop(k, mask, k & 1, (k >> 1) & 1, 0)

    def inputs_from(self, k, channel, kind, shift=0, i=0, q=0):
        self.inputs[(k, channel)] = (kind, shift, i, q)

    def all_inputs_from(self, k, kind, shift=0, i=0, q=0):
        for channel in range(nco_model.CHANNELS):
            self.inputs_from(k, channel, kind, shift, i, q)

    def valid_from(self, k, value):
        self.valid[k] = value

    def write(self, k, addr, data):
        self.ops.append((k, "w", addr, data))

    def read(self, k, addr, mask=0xFFFFFFFF):
        self.ops.append((k, "r", addr, mask))

    def landing_write(self, k, addr, data):
        """A write whose landing the bench finds in the data. A stream has no other transfer,
        and either one such write or one for each channel with input, to FREQ of the profile
        that the channel plays."""
        self.write(k, addr, data)
        self.landings.append(k)

    def cut(self, k):
        self.cuts.append(k)

    def signatures(self, block, exact_limit):
        # long streams carry per-block signatures and exact data only at the start
        self.signature_block = block
        self.exact_limit = exact_limit


class Case:
    """One run's case file. Numbers are hex except the marked decimal ones (d).

    profiles N(d)                       NUM_PROFILES of the model
    ops ... end                         transfers in order: w ADDR DATA, r ADDR VALUE MASK,
                                        bist ADDR (a BIST start that is accepted),
                                        poll ADDR MASK VALUE LIMIT(d), wait CYCLES(d), timebase,
                                        and status PROFILES ERRORS for the hop_status pins
    corereset [PULSE(d)]                the bench resets the core, the model starts afresh; with
                                        PULSE, by an rst_n pulse of that many ps that falls just
                                        after a rising clk edge
    measure AMPLITUDE(d) SPACING(d)     the next stream measures the hop latency
    stream TAG0(d) LENGTH(d) SEED       a stream of cycles K(d) = 0 .. LENGTH - 1 with tags TAG0 + K:
      hop K MASK PROFILE SAMPLE RESET     fast hop of tag TAG0 + K
      alt FIRST(d) LAST(d) MASK           a hop in every cycle, profile K mod 2, sample (K / 2) mod 2
      in K CHANNEL KIND SHIFT I Q         channel input from K on: 0 zero, 1 random >> SHIFT, 2 constant
      valid K V                           sample_in_valid from K on
      cut K                               a reset that the run places at K
      land K                              the stream's write lands on cycle K of the expected data;
                                          the bench aligns K with the first DAC word that differs
      mix CHANNEL PAIR                    with a write for each channel with input, the channel's
                                          mixed pair (17 bits a component, as on a partition's
                                          sample_out_data), first the one before its write lands
                                          and then one a cycle from the landing on; the writes
                                          land in order, and the DAC pair is the sum of the
                                          channels' pairs, in place of x
      op K w ADDR DATA, op K r ADDR VALUE MASK   a transfer started at K
      x DAC                               expected dac_data, one line per cycle from K = 0
      st K PROFILES ERRORS MASK           expected hop_status from K on, MASK the error bits checked
      sig K N DAC PROFILES ERRORS         signatures of cycles K .. K + N - 1
    end

    The random input of a channel is xorshift64 (13, 7, 17) seeded with
    SEED + (channel + 1) * 0x9E3779B97F4A7C15, stepped once per cycle. Its word holds
    sample 0 I, sample 0 Q, sample 1 I and sample 1 Q from bit 0 up. A signature is
    s = (s ^ word) * 0x100000001B3 mod 2^64 from 0xCBF29CE484222325 (FNV-1a on words).
    """

    def __init__(self, name, title):
        self.name = name
        self.lines = ["# " + title,
                      "# Generated by model/cases.py from the reference model; do not edit.",
                      "profiles %d" % nco_model.NUM_PROFILES]
        self.bank = nco_model.Bank()
        self.tag = 0
        self.anchor = 0
        self.budget = 0
        self.last_result = None

    # Control transfers outside streams. The model lets a little time pass after each
    # one, and the budget keeps a generous estimate of the cycles it takes in the design.

    def ops(self, operations):
        self.lines.append("ops")
        for operation in operations:
            kind = operation[0]
            if kind in ("w", "r", "bist", "timebase"):
                self.budget += TRANSFER_CYCLES
            elif kind == "poll":
                self.budget += BIST_CYCLES
            if kind == "w":
                _, addr, data = operation
                self.bank.write_reg(addr, data)
                self.lines.append("w %03x %08x" % (addr, data & 0xFFFFFFFF))
            elif kind == "r":
                addr = operation[1]
                mask = operation[2] if len(operation) > 2 else 0xFFFFFFFF
                value = self.bank.read_reg(addr) & mask
                self.lines.append("r %03x %08x %08x" % (addr, value, mask))
            elif kind == "poll":
                # wait for the BIST of a channel to end, then read its result
                _, channel = operation
                self.bank.channels[channel].bist_end()
                self.lines.append("poll %03x %08x %08x %d" % (reg(channel, nco_model.REG_BIST), 1, 0, 400))
            elif kind == "status":
                self.lines.append("status %010x %02x" % self.status_word())
            elif kind == "bist":
                # the test keeps running until its poll
                _, channel = operation
                accepted = self.bank.channels[channel].bist_start(hold_busy=True)
                if accepted:
                    self.lines.append("bist %03x" % reg(channel, nco_model.REG_BIST))
                else:
                    self.lines.append("w %03x %08x" % (reg(channel, nco_model.REG_BIST), 1))
            elif kind == "idle":
                # the bench waits as many clk cycles
                self.idle_until(self.tag + operation[1])
                self.budget += operation[1]
                self.lines.append("wait %d" % operation[1])
            elif kind == "timebase":
                self.lines.append("timebase")
            else:
                raise ValueError(kind)
            if kind in ("w", "r", "bist", "poll", "timebase"):
                self.idle_until(self.tag + OP_CYCLES)
        self.lines.append("end")

    def status_word(self):
        profiles = 0
        errors = 0
        for index, channel in enumerate(self.bank.channels):
            profiles |= channel.status_profile << (5 * index)
            errors |= channel.status_error << index
        return profiles, errors

    def idle_until(self, tag):
        while self.tag < tag:
            self.bank.cycle(self.tag & 0x1FFFFFF)
            self.tag += 1

    def core_reset(self, first_tag=0, pulse_ps=None):
        """The bench resets the core here; the model starts afresh at first_tag."""
        self.lines.append("corereset" if pulse_ps is None else "corereset %d" % pulse_ps)
        self.bank = nco_model.Bank()
        self.tag = first_tag
        self.anchor = first_tag
        self.budget = 0

    def marker(self, text):
        self.lines.append(text)

    # a stream, checked against the model

    def stream(self, stream, tag0=None, after_reset=False):
        if tag0 is None:
            tag0 = self.anchor + SETUP_MARGIN + self.budget
        assert after_reset or tag0 >= self.anchor + SETUP_MARGIN + self.budget, (self.name, "setup overruns")
        assert tag0 >= self.tag, (self.name, "model past the stream start")
        self.idle_until(tag0)
        lines = self.lines
        lines.append("stream %d %d %016x" % (tag0, stream.length, stream.seed))

        # stimulus
        if stream.alternate:
            lines.append("alt %d %d %02x" % stream.alternate)
        for k in sorted(stream.hops):
            if stream.alternate and stream.alternate[0] <= k < stream.alternate[1]:
                continue
            lines.append("hop %d %02x %02x %d %d" % ((k,) + stream.hops[k]))
        for (k, channel) in sorted(stream.inputs):
            kind, shift, i, q = stream.inputs[(k, channel)]
            lines.append("in %d %d %d %d %04x %04x" % (k, channel, kind, shift, i & 0xFFFF, q & 0xFFFF))
        for k in sorted(stream.valid):
            lines.append("valid %d %d" % (k, stream.valid[k]))
        for k in stream.cuts:
            lines.append("cut %d" % k)

        # In-stream transfers are serialized by the port. A transfer started at cycle k
        # takes effect somewhere in k .. k + EFFECT_LATE, so the case must give the same
        # data, profiles and read values wherever it lands in that window.
        ops = sorted(stream.ops, key=lambda op: op[0])
        for first, second in zip(ops, ops[1:]):
            assert second[0] - first[0] >= TRANSFER_CYCLES, (self.name, first, second)
        for op in ops:
            assert op[0] + EFFECT_LATE < stream.length, (self.name, op)
        if ops:
            early = self.simulate(stream, tag0, ops, 0)
            late = self.simulate(stream, tag0, ops, EFFECT_LATE)
        pairs = self.mixed_pairs(stream, tag0) if len(stream.landings) > 1 else None
        result = self.simulate(stream, tag0, ops, EFFECT, keep=True)
        self.last_result = result
        if len(stream.landings) == 1:
            assert len(ops) == 1 and ops[0][1] == "w", (self.name, "a landing stream has one write")
            lines.append("land %d" % (stream.landings[0] + EFFECT))
        if ops:
            for other, effect in ((early, 0), (late, EFFECT_LATE)):
                if not stream.landings:
                    assert other["words"] == result["words"], (self.name, "data depends on transfer timing")
                elif pairs is None:
                    self.check_landing(stream, result["words"], other["words"], effect - EFFECT)
                assert other["profiles"] == result["profiles"], (self.name, "profiles depend on transfer timing")
                assert other["reads"] == result["reads"], (self.name, "a read depends on transfer timing")
                for k in range(stream.length):
                    mask = result["error_masks"][k]
                    assert (other["errors"][k] ^ result["errors"][k]) & mask == 0, (self.name, k)

        for (k, kind, addr, value) in ops:
            if kind == "w":
                lines.append("op %d w %03x %08x" % (k, addr, value & 0xFFFFFFFF))
            else:
                lines.append("op %d r %03x %08x %08x" % (k, addr, result["reads"][(k, addr)], value))

        # With several landings the data is checked channel by channel, and the pairs must add
        # up to the model's data wherever the writes land.
        if pairs is not None:
            for words, effect in ((early, 0), (result, EFFECT), (late, EFFECT_LATE)):
                landings = {channel: k + effect for channel, (k, _) in pairs.items()}
                assert self.compose(pairs, landings, stream.length) == words["words"], (self.name, effect)
            for channel, (_, sequence) in sorted(pairs.items()):
                lines += ["mix %d %017x" % (channel, pack_channel(pair)) for pair in sequence]

        status_last = None
        signatures = [SIGNATURE_START] * 3
        for k in range(stream.length):
            word = result["words"][k]
            profiles = result["profiles"][k]
            errors = result["errors"][k]
            error_mask = result["error_masks"][k]
            if k < stream.exact_limit:
                if pairs is None:
                    lines.append("x %016x" % word)
                current = (profiles, errors & error_mask, error_mask)
                if current != status_last:
                    lines.append("st %d %010x %02x %02x" % ((k,) + current))
                    status_last = current
            if stream.signature_block:
                assert error_mask == 0xFF
                signatures = [signature(signatures[0], word), signature(signatures[1], profiles),
                              signature(signatures[2], errors)]
                if (k + 1) % stream.signature_block == 0 or k + 1 == stream.length:
                    start = k - (k % stream.signature_block)
                    lines.append("sig %d %d %016x %016x %016x" % ((start, k + 1 - start) + tuple(signatures)))
                    signatures = [SIGNATURE_START] * 3
        self.tag = tag0 + stream.length
        self.anchor = self.tag
        self.budget = 0
        lines.append("end")
        return tag0

    def check_landing(self, stream, nominal, other, shift):
        # Before the write lands the data repeats cycle 0, and from the landing on it depends
        # only on the distance from it, so a landing moved by shift moves the data by as much.
        landing = stream.landings[0] + EFFECT
        assert all(word == nominal[0] for word in nominal[:landing]), (self.name, "data varies before the landing")
        assert nominal[landing] != nominal[landing - 1], (self.name, "the landing does not show in the data")
        for k in range(stream.length):
            j = k - shift
            if j < landing:
                assert other[k] == nominal[0], (self.name, "data varies before the landing", k)
            elif j < stream.length:
                assert other[k] == nominal[j], (self.name, "data is not moved with the landing", k, shift)

    def mixed_pairs(self, stream, tag0):
        """{channel: (write cycle, pairs)} of a stream with a landing write for each channel
        with input, the pairs being the one before the write lands and then one a cycle from
        the landing on.

        Each channel must play a steady tone until its write lands, so that what follows
        depends only on the distance from the landing. The stream checks this against the
        model for three landings of every write.
        """
        assert not stream.hops and stream.valid == {0: 1}, (self.name, "a mixed stream has no hops")
        assert self.bank.gain == nco_model.GAIN_UNITY, (self.name, "a mixed stream needs unity gain")
        pairs = {}
        for (k, kind, addr, value) in sorted(stream.ops):
            channel = (addr >> 8) - 1
            assert kind == "w" and 0 <= channel < nco_model.CHANNELS and channel not in pairs, (self.name, addr)
            inputs = stream.inputs.get((0, channel), (INPUT_ZERO, 0, 0, 0))
            assert inputs[0] == INPUT_CONSTANT, (self.name, "a mixed channel has constant input")
            x = (signed16(inputs[2]), signed16(inputs[3]))
            model = copy.deepcopy(self.bank.channels[channel])

            def mixed(oscillators):
                return tuple(nco_model.mix(x[0], x[1], cos, sin) for cos, sin in oscillators)

            sequence = [mixed(copy.deepcopy(model).step(tag0))]
            model.write_reg(addr & 0xFF, value)
            sequence += [mixed(model.step(tag0 + k + j)) for j in range(stream.length - k)]
            assert sequence[1] != sequence[0], (self.name, "channel %d does not show its landing" % channel)
            pairs[channel] = (k, sequence)
        for (k, channel), inputs in stream.inputs.items():
            assert k == 0 and (channel in pairs or inputs[0] == INPUT_ZERO), (self.name, channel)
        return pairs

    @staticmethod
    def compose(pairs, landings, length):
        """The DAC words of channel pairs with the writes landing at landings, at unity gain."""
        words = []
        for k in range(length):
            sums = [0, 0, 0, 0]
            for channel, (_, sequence) in pairs.items():
                pair = sequence[0] if k < landings[channel] else sequence[1 + k - landings[channel]]
                parts = (pair[0][0], pair[0][1], pair[1][0], pair[1][1])
                sums = [total + part for total, part in zip(sums, parts)]
            assert all(-32768 <= total <= 32767 for total in sums), ("the channels saturate", k)
            words.append(pack_dac(((sums[0], sums[1]), (sums[2], sums[3]))))
        return words

    def simulate(self, stream, tag0, ops, effect, keep=False, bank=None):
        if bank is None:
            bank = self.bank if keep else copy.deepcopy(self.bank)
        pending = {}
        for op in ops:
            pending.setdefault(op[0] + effect, []).append(op)
        generators = [Xorshift(stream.seed, channel) for channel in range(nco_model.CHANNELS)]
        kinds = [(INPUT_ZERO, 0, 0, 0)] * nco_model.CHANNELS
        valid = 0
        dont_care_until = -1
        result = {"words": [], "profiles": [], "errors": [], "error_masks": [], "reads": {}, "feedback": []}
        for k in range(stream.length):
            error_before = [channel.error for channel in bank.channels]
            for (start, kind, addr, value) in pending.get(k, []):
                if kind == "w":
                    bank.write_reg(addr, value)
                else:
                    result["reads"][(start, addr)] = bank.read_reg(addr) & value
                dont_care_until = max(dont_care_until, start + EFFECT_LATE + STATUS_WRITE_CYCLES)
            if [channel.error for channel in bank.channels] != error_before:
                assert dont_care_until >= k

            # inputs of this cycle
            if k in stream.valid:
                valid = stream.valid[k]
            samples = []
            for channel in range(nco_model.CHANNELS):
                if (k, channel) in stream.inputs:
                    kinds[channel] = stream.inputs[(k, channel)]
                word = generators[channel].next()
                kind, shift, i, q = kinds[channel]
                if not valid or kind == INPUT_ZERO:
                    pair = ((0, 0), (0, 0))
                elif kind == INPUT_RANDOM:
                    parts = [signed16(word >> (16 * n)) >> shift for n in range(4)]
                    pair = ((parts[0], parts[1]), (parts[2], parts[3]))
                else:
                    pair = ((signed16(i), signed16(q)), (signed16(i), signed16(q)))
                samples.append(pair)

            hop = stream.hops.get(k)
            out, _ = bank.cycle((tag0 + k) & 0x1FFFFFF, hop, samples)
            result["words"].append(pack_dac(out) if valid else 0)
            profiles = 0
            errors = 0
            for index, channel in enumerate(bank.channels):
                profiles |= channel.status_profile << (5 * index)
                errors |= channel.status_error << index
            result["profiles"].append(profiles)
            result["errors"].append(errors)
            result["feedback"].append([channel.e for channel in bank.channels])
            # error bits that a transfer may set or clear are left out while it is in flight
            result["error_masks"].append(0x00 if k <= dont_care_until else 0xFF)
        return result

    def write(self, directory):
        path = os.path.join(directory, self.name + ".txt")
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        return path


# Helpers for building cases

def profile_writes(settings):
    """settings: {(channel, profile): (freq, offset)} -> register writes."""
    writes = []
    for (channel, profile), (freq, offset) in sorted(settings.items()):
        writes.append(("w", freq_addr(channel, profile), freq))
        writes.append(("w", offset_addr(channel, profile), offset))
    return writes


def schedule_writes(channel, bank, entries):
    writes = [("w", reg(channel, nco_model.REG_LOAD_ADDR), bank << 8)]
    for value in entries:
        writes.append(("w", reg(channel, nco_model.REG_LOAD_DATA), value))
    return writes


def arm_write(channel, bank, count):
    return ("w", reg(channel, nco_model.REG_ARM), (bank << 8) | (count - 1))


def run_write(channel, value):
    return ("w", reg(channel, nco_model.REG_CTRL), value)


def sample_time(tag0, k, sample):
    return 2 * (tag0 + k) + sample


def next_tag0(case, transfers):
    return case.anchor + case.budget + SETUP_MARGIN + TRANSFER_CYCLES * transfers


def reset_all_profiles(stream, profiles, start=0, mask=0xFF):
    # phases are defined only after a phase reset of each profile in use
    for index, profile in enumerate(profiles):
        stream.hop(start + index, mask, profile, 0, 1)


# Runs

def workload(rng):
    case = Case("workload", "Sustained traffic on all eight channels with fast hops and a schedule playing.")
    profiles = range(5)
    settings = {}
    for channel in range(8):
        for profile in profiles:
            if profile == 0:
                freq = rng.randrange(1 << 24)
            else:
                freq = rng.getrandbits(32)
            settings[(channel, profile)] = (freq, rng.getrandbits(16))
    setup = [("w", nco_model.REG_GAIN, 0x2E00)] + profile_writes(settings)
    setup += [("r", nco_model.REG_GAIN)]

    length = 2000
    entries_per_bank = 6
    schedules = {}
    for channel in range(8):
        banks = []
        for bank in range(2):
            low = 40 + bank * 980
            high = low + 900
            ks = sorted(rng.sample(range(low, high), entries_per_bank))
            banks.append([(k, rng.randrange(2), rng.choice(list(profiles)), 1 if rng.random() < 0.3 else 0)
                          for k in ks])
        schedules[channel] = banks
    schedule_count = 8 * (2 * (entries_per_bank + 1) + 3)
    tag0 = next_tag0(case, len(setup) + schedule_count)
    for channel in range(8):
        for bank in range(2):
            values = [entry(sample_time(tag0, k, s), p, r) for (k, s, p, r) in schedules[channel][bank]]
            setup += schedule_writes(channel, bank, values)
            setup.append(arm_write(channel, bank, entries_per_bank))
        setup.append(run_write(channel, 1))
    case.ops(setup)

    stream = Stream(length, 0x5EED0001)
    stream.all_inputs_from(0, INPUT_RANDOM, 2)
    stream.inputs_from(700, 3, INPUT_RANDOM, 1)
    stream.inputs_from(1300, 3, INPUT_RANDOM, 3)
    reset_all_profiles(stream, profiles)
    for k in range(len(profiles), length):
        if rng.random() < 0.3:
            stream.hop(k, rng.getrandbits(8), rng.choice(list(profiles)), rng.randrange(2),
                       1 if rng.random() < 0.15 else 0)
    case.stream(stream, tag0=tag0)
    case.ops([("r", nco_model.REG_STATUS, 0xFF02)] +
             [("r", reg(c, nco_model.REG_ERROR)) for c in range(8)] +
             [("r", reg(c, nco_model.REG_STATE)) for c in range(8)] + [("status",)])
    return case


def virus(rng):
    case = Case("virus", "Power virus: every channel hops each cycle between a near-Nyquist and a near-DC profile.")
    settings = {}
    for channel in range(8):
        nyquist = 0x80000000 - 0x00400000 - channel * 0x000A3D71
        dc = 0x00060000 + channel * 0x00011111
        settings[(channel, 0)] = (nyquist, rng.getrandbits(16))
        settings[(channel, 1)] = (dc, rng.getrandbits(16))
    setup = profile_writes(settings)
    case.ops(setup)

    length = 6144
    stream = Stream(length, 0x5EED0002)
    stream.all_inputs_from(0, INPUT_RANDOM, 0)
    stream.hop(0, 0xFF, 1, 0, 1)
    stream.hop(1, 0xFF, 0, 0, 1)
    stream.alternate_hops(2, length, 0xFF)
    stream.signatures(512, 128)
    case.stream(stream)
    case.ops([("r", nco_model.REG_STATUS, 0xFF02), ("status",)])
    return case


LATENCY_AMPLITUDE = 100


def latency(rng):
    case = Case("latency", "Hop latency on both samples and several channel masks.")
    setup = [("w", offset_addr(c, 1), 0x8000) for c in range(8)]
    case.ops(setup)

    spacing = 24
    masks = [0xFF, 0x01, 0x80, 0x5A, 0xA5, 0x0F, 0xF0, 0x3C, 0x42, 0xFF]
    hops = []
    current = [0] * 8
    for index in range(24):
        mask = masks[index] if index < len(masks) else rng.randrange(1, 256)
        first = min(c for c in range(8) if (mask >> c) & 1)
        profile = 1 - current[first]
        sample = index & 1
        reset = 1 if index % 5 == 3 else 0
        hops.append((mask, profile, sample, reset))
        for c in range(8):
            if (mask >> c) & 1:
                current[c] = profile

    length = 40 + spacing * len(hops) + 40
    stream = Stream(length, 0x5EED0003)
    for c in range(8):
        stream.inputs_from(0, c, INPUT_CONSTANT, 0, LATENCY_AMPLITUDE << c, 0)
    stream.hop(0, 0xFF, 1, 0, 1)
    stream.hop(1, 0xFF, 0, 0, 1)
    for index, hop in enumerate(hops):
        stream.hop(40 + spacing * index, *hop)
    case.marker("measure %d %d" % (LATENCY_AMPLITUDE, spacing))
    case.stream(stream)
    return case


def phase(rng):
    case = Case("phase", "Phase resets on either sample, to the playing profile and to another.")
    settings = {}
    for channel in range(8):
        for profile in range(4):
            settings[(channel, profile)] = (rng.getrandbits(32), rng.getrandbits(16))
    setup = [("w", nco_model.REG_GAIN, 0x2000)] + profile_writes(settings)

    length = 420
    tag0 = next_tag0(case, len(setup) + 8 * 7)

    # scheduled partners of the fast hops below, per channel
    base = 40
    sched = {c: [] for c in range(8)}
    fast = []
    # A on sample 0 with a phase reset (fast), B without reset on sample 1 (scheduled)
    fast.append((base + 0, 0xFF, 2, 0, 1))
    for c in range(8):
        sched[c].append((base + 0, 1, 3, 0))
    # the same with a scheduled reset of B
    fast.append((base + 10, 0x0F, 1, 0, 1))
    for c in range(4):
        sched[c].append((base + 10, 1, 0, 1))
    # scheduled reset on sample 0, fast hop to the same profile without reset on sample 1
    fast.append((base + 20, 0xF0, 2, 1, 0))
    for c in range(4, 8):
        sched[c].append((base + 20, 0, 2, 1))
    # scheduled reset on sample 0 and fast reset on sample 1 of the same profile
    fast.append((base + 30, 0x33, 3, 1, 1))
    for c in (0, 1, 4, 5):
        sched[c].append((base + 30, 0, 3, 1))
    # scheduled reset on sample 1 of the playing profile, alone
    for c in (2, 3, 6, 7):
        sched[c].append((base + 40, 1, 3 if c in (2, 3) else 2, 1))
    case_setup = list(setup)
    for c in range(8):
        values = [entry(sample_time(tag0, k, s), p, r) for (k, s, p, r) in sched[c]]
        case_setup += schedule_writes(c, 0, values)
        case_setup.append(arm_write(c, 0, len(values)))
        case_setup.append(run_write(c, 1))
    assert len(case_setup) <= len(setup) + 8 * 7
    case.ops(case_setup)

    stream = Stream(length, 0x5EED0004)
    stream.all_inputs_from(0, INPUT_RANDOM, 2)
    reset_all_profiles(stream, range(4))
    # accumulators run on through pairs without valid input
    stream.valid_from(300, 0)
    stream.valid_from(310, 1)
    stream.valid_from(350, 0)
    stream.valid_from(351, 1)
    for item in fast:
        stream.hop(*item)

    # fast-hop cases on both samples
    k = 120
    plan = [
        (0xFF, 1, 0, 1),   # reset on sample 0 to another profile
        (0xFF, 1, 1, 1),   # reset on sample 1 of the playing profile
        (0xFF, 1, 0, 1),   # reset on sample 0 of the playing profile
        (0x55, 3, 1, 1),   # reset on sample 1 to another profile
        (0xAA, 0, 1, 0),   # hop without reset on sample 1
        (0xFF, 2, 0, 0),   # hop without reset on sample 0
        (0x0F, 2, 1, 1),
        (0xF0, 0, 0, 1),
    ]
    for item in plan:
        stream.hop(k, *item)
        stream.hop(k + 1, item[0] ^ 0x3C, item[1] ^ 1, item[2] ^ 1, 1)
        k += 12
    # resets on consecutive cycles
    for index in range(8):
        stream.hop(k + index, rng.getrandbits(8) | 1, rng.randrange(4), rng.randrange(2), 1)
    k += 20
    for index in range(k, length - 10):
        if rng.random() < 0.3:
            stream.hop(index, rng.getrandbits(8), rng.randrange(4), rng.randrange(2), rng.randrange(2))
    case.stream(stream, tag0=tag0)
    case.ops([("r", reg(c, nco_model.REG_ERROR)) for c in range(8)] + [("status",)])

    profile_sweep(case, rng)
    return case


def profile_sweep(case, rng):
    """Every channel lands on every profile, on sample 1 and on sample 0.

    One channel at a time carries input, so each output is that channel's alone. The
    frequency words and offsets are random in the first pass and complemented in the
    second, so every bit of every profile's words is seen both ways on both samples.
    """
    profiles = nco_model.NUM_PROFILES
    words = {(c, p): (rng.getrandbits(32), rng.getrandbits(16)) for c in range(8) for p in range(profiles)}
    for complement in (0, 1):
        settings = {}
        for key, (freq, offset) in words.items():
            settings[key] = (freq ^ (0xFFFFFFFF * complement), offset ^ (0xFFFF * complement))
        case.ops([("w", nco_model.REG_GAIN, 0x4000)] + profile_writes(settings))

        stream = Stream(8 * profiles * 6 + 40, 0x5EED000C + complement)
        reset_all_profiles(stream, range(profiles))
        k = profiles + 4
        for c in range(8):
            for other in range(8):
                stream.inputs_from(k, other, INPUT_RANDOM if other == c else INPUT_ZERO, 1)
            order = list(range(profiles))
            rng.shuffle(order)
            for sample in (1, 0):
                for profile in order:
                    stream.hop(k, 0xFF, profile, sample, 0)
                    k += 3
        case.stream(stream)


def merge(rng):
    case = Case("merge", "Fast and scheduled hops on the same and on different samples; out-of-range profiles.")
    profiles = nco_model.NUM_PROFILES
    settings = {}
    for channel in range(8):
        for profile in range(profiles):
            settings[(channel, profile)] = (rng.getrandbits(32), rng.getrandbits(16))
    setup = [("w", nco_model.REG_GAIN, 0x2400)] + profile_writes(settings)

    sched = {c: [] for c in range(8)}
    fast = {}
    ops = []

    # Collisions on sample 1 come first, so that ERROR[3] is the only error bit when it is
    # read and its rise on hop_status_error is checked on every channel. The two hops differ
    # in profile and in the reset flag, both ways round.
    k = 30
    fast[k] = (0xFF, 5, 1, 0)
    for c in range(8):
        sched[c].append((k, 1, c % 4, 1))
    read_at = 50
    for c in range(8):
        ops.append((read_at, "r", reg(c, nco_model.REG_ERROR), 0x7F))
        read_at += TRANSFER_CYCLES
    for c in range(8):
        ops.append((read_at, "w", reg(c, nco_model.REG_ERROR), 0x08))
        read_at += TRANSFER_CYCLES
    k = read_at + EFFECT_LATE + STATUS_WRITE_CYCLES + 10
    fast[k] = (0xFF, 6, 1, 1)
    for c in range(8):
        sched[c].append((k, 1, (0, 1, 2, 3, 4, 5, 7, 0)[c], 0))
    k += 12
    # a fast hop on sample 0 and an entry on sample 1 of the same pair both land
    fast[k] = (0xFF, 7, 0, 0)
    for c in range(8):
        sched[c].append((k, 1, c, c & 1))
    k += 12

    # same sample: the fast hop lands, the entry is consumed and flagged
    fast[k] = (0xFF, 1, 0, 1)
    for c in range(8):
        sched[c].append((k, 0, 2, 1))
    k += 12
    fast[k] = (0xFF, 3, 1, 0)
    for c in range(8):
        sched[c].append((k, 1, 0, 0))
    k += 12
    # different samples: both land
    fast[k] = (0xFF, 2, 1, 1)
    for c in range(8):
        sched[c].append((k, 0, 3, 1))
    k += 12
    fast[k] = (0xFF, 0, 0, 0)
    for c in range(8):
        sched[c].append((k, 1, 1, 1))
    k += 12
    # channel by channel mixtures
    for step in range(6):
        mask = rng.getrandbits(8)
        fsample = rng.randrange(2)
        fast[k] = (mask, rng.randrange(profiles), fsample, rng.randrange(2))
        for c in range(8):
            sched[c].append((k, rng.randrange(2), rng.randrange(profiles), rng.randrange(2)))
        k += 9
    # a mask of zero does nothing, not even for a bad profile
    fast[k] = (0x00, 21, 0, 1)
    k += 3
    # out-of-range profiles from the pins, the first one out and the last, alone and
    # against a scheduled entry
    fast[k] = (0xFF, profiles, 0, 1)
    k += 12
    fast[k] = (0x0F, 31, 1, 0)
    for c in range(8):
        sched[c].append((k, 1, 2, 0))
    k += 12
    # out-of-range profiles from the schedule, alone and against a fast hop
    for c in range(8):
        sched[c].append((k, c & 1, profiles + (3 * c) % (32 - profiles), 1))
    k += 12
    fast[k] = (0xF0, 1, 0, 0)
    for c in range(8):
        sched[c].append((k, 0, 31 - c, 0))
    k += 12
    # two entries due in one cycle: the second plays one cycle late on sample 0
    for c in range(8):
        sched[c].append((k, 0, 2, 0))
        sched[c].append((k, 1, 3, 1))
    k += 12
    # an entry already past when its turn comes
    for c in range(8):
        sched[c].append((k, 1, 1, 0))
        sched[c].append((k - 6, 0, 0, 1))
    k += 12
    length = k + 10 + 200

    tag0 = next_tag0(case, len(setup) + sum(len(sched[c]) + 3 for c in range(8)))
    full = list(setup)
    for c in range(8):
        values = [entry(sample_time(tag0, kk, s), p, r) for (kk, s, p, r) in sched[c]]
        full += schedule_writes(c, 0, values)
        full.append(arm_write(c, 0, len(values)))
        full.append(run_write(c, 1))
    case.ops(full)

    stream = Stream(length, 0x5EED0005)
    stream.all_inputs_from(0, INPUT_RANDOM, 2)
    reset_all_profiles(stream, range(profiles))
    for kk, item in fast.items():
        stream.hop(kk, *item)
    for index in range(k + 10, length - 10):
        if rng.random() < 0.3:
            stream.hop(index, rng.getrandbits(8), rng.randrange(profiles + 4), rng.randrange(2), rng.randrange(2))
    for op in ops:
        if op[1] == "w":
            stream.write(op[0], op[2], op[3])
        else:
            stream.read(op[0], op[2], op[3])
    case.stream(stream, tag0=tag0)

    # sticky error bits, their summaries and write-one-to-clear
    checks = [("r", reg(c, nco_model.REG_ERROR)) for c in range(8)]
    checks += [("r", nco_model.REG_STATUS, 0xFF00), ("status",)]
    for c in range(8):
        checks.append(("w", reg(c, nco_model.REG_ERROR), 1 << (c % 4)))
        checks.append(("r", reg(c, nco_model.REG_ERROR)))
    checks += [("status",)]
    for c in range(8):
        checks.append(("w", reg(c, nco_model.REG_ERROR), 0x7F))
    checks += [("r", nco_model.REG_STATUS, 0xFF00), ("status",)]
    case.ops(checks)
    return case


def overflow(rng):
    case = Case("overflow", "Full-scale complex input against an oscillator at 45 and 135 degrees.")
    corners = [(32767, -32768), (-32768, -32768), (32767, 32767), (-32768, 32767)]
    angles = {0: 0x2000, 1: 0x6000, 2: 0xA000, 3: 0xE000, 4: 0x4000}
    setup = [("w", nco_model.REG_GAIN, 0x0580)]
    setup += [("w", offset_addr(c, p), angles[p]) for c in range(8) for p in angles]
    case.ops(setup)

    # all eight channels add up near the 20-bit limit of the sum
    length = 160
    stream = Stream(length, 0x5EED0006)
    for c in range(8):
        stream.inputs_from(0, c, INPUT_CONSTANT, 0, *corners[0])
    reset_all_profiles(stream, range(5))
    for k, profile in ((20, 0), (40, 1), (60, 2), (80, 3), (100, 4)):
        stream.hop(k, 0xFF, profile, k // 20 & 1, 0)
        for c in range(8):
            stream.inputs_from(k + 8, c, INPUT_CONSTANT, 0, *corners[(k // 20 + c) % 4])
    for k in range(110, 150):
        stream.hop(k, rng.getrandbits(8), rng.randrange(5), rng.randrange(2), rng.randrange(2))
        if k % 3 == 0:
            for c in range(8):
                stream.inputs_from(k, c, INPUT_CONSTANT, 0, *rng.choice(corners))
    case.stream(stream)
    case.ops([("r", nco_model.REG_STATUS, 0x0002)])

    # unity gain saturates, and the sticky bit clears on request
    setup = [("w", nco_model.REG_GAIN, 0x4000), ("w", nco_model.REG_SAT_CLEAR, 0),
             ("r", nco_model.REG_STATUS, 0x0002)]
    # Writes whose offset within their window is GAIN's, or whose data looks like a gain,
    # must leave the gain alone, as the next stream shows.
    setup += [("w", 0x903, 0x00007777), ("w", 0xF03, 0x00001111),
              ("w", reg(2, nco_model.REG_LOAD_ADDR), 0x00005100), ("w", reg(2, nco_model.REG_LOAD_DATA), 0x00004321),
              ("w", reg(2, nco_model.REG_ARM), 0x00003100), ("r", nco_model.REG_GAIN), ("r", reg(2, nco_model.REG_STATE))]
    case.ops(setup)
    length = 200
    stream = Stream(length, 0x5EED0007)
    stream.inputs_from(0, 0, INPUT_CONSTANT, 0, *corners[0])
    stream.inputs_from(0, 5, INPUT_CONSTANT, 0, *corners[2])
    reset_all_profiles(stream, range(5))
    for k in range(10, 190, 7):
        stream.hop(k, rng.getrandbits(8), rng.randrange(5), rng.randrange(2), rng.randrange(2))
        stream.inputs_from(k, rng.randrange(8), INPUT_CONSTANT, 0, *rng.choice(corners))
    stream.inputs_from(150, 1, INPUT_RANDOM, 0)
    stream.inputs_from(150, 6, INPUT_RANDOM, 0)
    case.stream(stream)

    # the reserved windows and the low channel offsets repeat SAT_CLEAR's offset but clear nothing
    case.ops([("r", nco_model.REG_STATUS, 0x0002), ("w", 0x905, 0xFFFFFFFF), ("w", 0xC05, 0x00000001),
              ("w", reg(4, nco_model.REG_LOAD_DATA), 0x00000005), ("r", nco_model.REG_STATUS, 0x0002),
              ("w", nco_model.REG_SAT_CLEAR, 0x12345678), ("r", nco_model.REG_STATUS, 0x0002)])
    return case


def schedule(rng):
    case = Case("schedule", "Hop schedule: loading, arming, ping-pong, late entries, refusals and races.")
    settings = {}
    for channel in range(8):
        for profile in range(4):
            settings[(channel, profile)] = (rng.getrandbits(32), rng.getrandbits(16))
    setup = [("w", nco_model.REG_GAIN, 0x2000)] + profile_writes(settings)
    length = 2600

    # (k, sample, profile, reset) per channel and bank, loaded before the stream
    plan = {c: [[], []] for c in range(8)}
    armed = {c: [False, False] for c in range(8)}
    # channel 0: back-to-back entries, both banks armed, bank 0 reloaded after it ends
    plan[0][0] = [(60, 0, 1, 1), (61, 1, 2, 0), (62, 0, 3, 1), (100, 1, 0, 0), (140, 0, 2, 0)]
    plan[0][1] = [(200, 0, 1, 0), (230, 1, 3, 1), (231, 0, 0, 0), (260, 1, 2, 1)]
    armed[0] = [True, True]
    # channel 1: refused writes to the playing and to an armed bank
    plan[1][0] = [(100, 1, 1, 1), (500, 0, 2, 0), (1900, 1, 3, 0)]
    armed[1] = [True, False]
    # channel 2: two entries in one pair, the late boundary, and one that waits
    late_boundary = (1 << 25) - 1
    plan[2][0] = [(150, 0, 1, 0), (150, 1, 2, 1), ("late", 152, 3), ("ahead", 153, 0)]
    plan[2][1] = [(2200, 0, 2, 1), (2201, 1, 0, 0)]
    armed[2] = [True, True]
    # channel 3: run = 0 stops the playing bank at once
    plan[3][0] = [(120, 1, 2, 1), (2300, 0, 3, 0)]
    plan[3][1] = [(2400, 0, 1, 1), (2401, 1, 0, 0), (2402, 0, 2, 0)]
    armed[3] = [True, True]
    # channels 4 to 7: ARM of bank 1 racing the end of bank 0
    race = {4: (840, 860), 5: (920, 955), 6: (1000, 1050), 7: (1080, 1145)}
    for c, (slot, last) in race.items():
        plan[c][0] = [(50, 0, 1, 0), (51, 1, 2, 1), (52, 0, 3, 0), (53, 1, 0, 1), (last, c & 1, 2, 0)]
        plan[c][1] = [(last + 200, 0, 3, 1), (last + 201, 1, 1, 0)]
        armed[c] = [True, False]

    transfers = len(setup) + sum(len(plan[c][b]) + 1 for c in range(8) for b in range(2)) + 8 * 3
    tag0 = next_tag0(case, transfers)

    def value(item):
        if item[0] == "late":
            return entry(2 * (tag0 + item[1]) - late_boundary, item[2], 1)
        if item[0] == "ahead":
            return entry(2 * (tag0 + item[1]) + (1 << 25), item[2], 0)
        k, sample, profile, reset = item
        return entry(sample_time(tag0, k, sample), profile, reset)

    full = list(setup)
    for c in range(8):
        for b in range(2):
            if plan[c][b]:
                full += schedule_writes(c, b, [value(item) for item in plan[c][b]])
            if armed[c][b]:
                full.append(arm_write(c, b, len(plan[c][b])))
        full.append(run_write(c, 1))
    case.ops(full)

    stream = Stream(length, 0x5EED0008)
    stream.all_inputs_from(0, INPUT_RANDOM, 2)
    reset_all_profiles(stream, range(4))
    for k in range(8, length - 10):
        if rng.random() < 0.12:
            stream.hop(k, rng.getrandbits(8) & 0xF0, rng.randrange(4), rng.randrange(2), rng.randrange(2))

    load_addr = nco_model.REG_LOAD_ADDR
    load_data = nco_model.REG_LOAD_DATA
    arm = nco_model.REG_ARM
    ops = [
        (200, "w", reg(0, load_addr), 0x000),
        (280, "w", reg(1, load_addr), 0x005),
        (360, "w", reg(1, load_data), 0xDEAD0001),
        (440, "w", reg(0, load_data), entry(sample_time(tag0, 1100, 0), 2, 1)),
        (520, "r", reg(1, load_addr), 0x1FF),
        (600, "w", reg(0, load_data), entry(sample_time(tag0, 1101, 1), 3, 0)),
        (680, "w", reg(1, arm), 0x000),
        (760, "w", reg(0, arm), 0x001),
        (840, "w", reg(4, arm), 0x101),
        (920, "w", reg(5, arm), 0x101),
        (1000, "w", reg(6, arm), 0x101),
        (1080, "w", reg(7, arm), 0x101),
        (1160, "w", reg(1, load_addr), 0x100),
        (1240, "w", reg(1, load_data), entry(sample_time(tag0, 2000, 1), 0, 1)),
        (1320, "w", reg(1, arm), 0x100),
        (1400, "w", reg(1, load_data), 0xDEAD0002),
        (1480, "w", reg(1, arm), 0x100),
        (1560, "r", reg(1, load_addr), 0x1FF),
        (1640, "r", reg(1, nco_model.REG_STATE), 0x3E0),
        (1720, "w", reg(2, nco_model.REG_CTRL), 0),
        (1800, "r", reg(2, nco_model.REG_STATE), 0x3E0),
        (1880, "w", reg(3, nco_model.REG_CTRL), 0),
        (1960, "w", reg(2, nco_model.REG_CTRL), 1),
        (2040, "r", reg(3, nco_model.REG_STATE), 0x3E0),
        (2120, "w", reg(3, nco_model.REG_CTRL), 1),
        (2200, "r", reg(0, nco_model.REG_STATE), 0x3E0),
    ]
    for op in ops:
        if op[1] == "w":
            stream.write(op[0], op[2], op[3])
        else:
            stream.read(op[0], op[2], op[3])
    case.stream(stream, tag0=tag0)

    checks = []
    for c in range(8):
        checks += [("r", reg(c, nco_model.REG_ERROR)), ("r", reg(c, nco_model.REG_STATE)),
                   ("r", reg(c, load_addr)), ("r", reg(c, nco_model.REG_CTRL))]
    checks += [("r", nco_model.REG_STATUS, 0xFF02), ("status",)]
    case.ops(checks)

    pingpong(case, rng)
    return case


def place_ops(stream, first, operations):
    """Transfers one after another from stream cycle first; returns the cycle after the last."""
    k = first
    for operation in operations:
        if operation[0] == "w":
            stream.write(k, operation[1], operation[2])
        else:
            stream.read(k, operation[1], operation[2])
        k += TRANSFER_CYCLES
    return k


def pingpong(case, rng):
    """Bank 1 plays first on every channel, then bank 0, then bank 1 again after a switch-over.

    STATE is read on every channel in each phase, away from the switches, and the entries of
    both banks land in the checked data.
    """
    state_mask = 0x3E0
    bank1_first = [(60, 0, 0), (400, 1, 0), (900, 0, 1), (1400, 1, 0), (2100, 0, 0)]
    bank0 = [(2200, 0, 1), (2500, 1, 1), (2900, 0, 0), (5400, 1, 0)]
    bank1_again = [(5600, 0, 1), (6300, 1, 0)]
    length = 6420

    def entries(c, items, shift):
        return [(k, sample, (c + shift + index) % 4, reset) for index, (k, sample, reset) in enumerate(items)]

    setup = []
    for c in range(8):
        setup += schedule_writes(c, 1, [0] * len(bank1_first))
        setup += schedule_writes(c, 0, [0] * len(bank0))
        setup.append(arm_write(c, 1, len(bank1_first)))
    tag0 = next_tag0(case, len(setup))

    def values(c, items, shift):
        return [entry(sample_time(tag0, k, s), p, r) for (k, s, p, r) in entries(c, items, shift)]

    setup = []
    for c in range(8):
        setup += schedule_writes(c, 1, values(c, bank1_first, 0))
        setup += schedule_writes(c, 0, values(c, bank0, 1))
        setup.append(arm_write(c, 1, len(bank1_first)))
    case.ops(setup)

    stream = Stream(length, 0x5EED000B)
    stream.all_inputs_from(0, INPUT_RANDOM, 2)
    reset_all_profiles(stream, range(4))
    for k in (150, 651, 1100, 1802, 2350, 3333, 4444, 5000, 6000):
        stream.hop(k, rng.getrandbits(8), rng.randrange(4), k & 1, rng.randrange(2))

    state = [("r", reg(c, nco_model.REG_STATE), state_mask) for c in range(8)]
    # bank 1 plays, bank 0 is IDLE, then ARMED behind it
    k = place_ops(stream, 100, state)
    k = place_ops(stream, k, [("w", reg(c, nco_model.REG_ARM), len(bank0) - 1) for c in range(8)])
    k = place_ops(stream, k, state)
    assert k + EFFECT_LATE < bank1_first[-1][0]
    # bank 0 plays, and bank 1 is reloaded and ARMED before bank 0 ends
    k = place_ops(stream, bank0[0][0], state)
    reload = []
    for c in range(8):
        reload += [("w",) + item[1:] for item in schedule_writes(c, 1, values(c, bank1_again, 2))]
        reload.append(("w", reg(c, nco_model.REG_ARM), 0x100 | (len(bank1_again) - 1)))
    k = place_ops(stream, k, reload)
    k = place_ops(stream, k, state[:2])
    assert k + EFFECT_LATE < bank0[-1][0]
    # bank 1 plays again after the switch-over
    k = place_ops(stream, bank0[-1][0] + 10, state)
    assert k + EFFECT_LATE < bank1_again[-1][0]
    case.stream(stream, tag0=tag0)

    case.ops([("r", reg(c, nco_model.REG_STATE)) for c in range(8)] +
             [("r", reg(c, nco_model.REG_ERROR)) for c in range(8)] + [("status",)])


def registers(rng):
    case = Case("registers", "Every register: reset values, access types, reserved addresses and readback.")
    profiles = nco_model.NUM_PROFILES
    top_reserved = [0x006, 0x007, 0x010, 0x080, 0x0FF]
    channel_reserved = [0x07, 0x08, 0x3F, nco_model.REG_FREQ + profiles, 0x5F,
                        nco_model.REG_OFFSET + profiles, 0x7F, 0x80, 0xC0, 0xFF]
    # the reserved windows repeat the top offsets, which must reach no top register
    far_reserved = [0x900, 0x901, 0x903, 0x904, 0x905, 0xA55, 0xB03, 0xF00, 0xF03, 0xFFF]
    channel_registers = [nco_model.REG_CTRL, nco_model.REG_STATE, nco_model.REG_ERROR, nco_model.REG_ARM,
                         nco_model.REG_LOAD_ADDR, nco_model.REG_LOAD_DATA, nco_model.REG_BIST]

    # reset values
    plain = [0x000, 0x001, 0x002, 0x003, 0x005]
    ops = [("r", addr) for addr in plain] + [("timebase",)]
    ops += [("r", addr) for addr in top_reserved + far_reserved]
    for c in range(8):
        ops += [("r", reg(c, offset)) for offset in channel_registers + channel_reserved]
        ops += [("r", freq_addr(c, p)) for p in range(profiles)]
        ops += [("r", offset_addr(c, p)) for p in range(profiles)]
    ops += [("status",)]
    case.ops(ops)

    # writes ignored where they must be
    ops = [("w", addr, 0xFFFFFFFF) for addr in (0x000, 0x001, 0x002, 0x004)]
    ops += [("w", addr, 0xFFFFFFFF) for addr in top_reserved + far_reserved]
    for c in range(8):
        ops += [("w", reg(c, offset), 0xFFFFFFFF) for offset in channel_reserved]
        ops.append(("w", reg(c, nco_model.REG_STATE), 0xFFFFFFFF))
    ops += [("r", addr) for addr in plain] + [("timebase",)]
    ops += [("r", addr) for addr in top_reserved + far_reserved]
    for c in range(8):
        ops += [("r", reg(c, offset)) for offset in channel_registers + channel_reserved]
        ops += [("r", freq_addr(c, p)) for p in (0, profiles - 1)]
        ops += [("r", offset_addr(c, p)) for p in (0, profiles - 1)]
    case.ops(ops)

    # read-write registers and their unused bits
    ops = [("w", nco_model.REG_GAIN, 0xFFFFFFFF), ("r", nco_model.REG_GAIN),
           ("w", nco_model.REG_GAIN, 0x00001234), ("r", nco_model.REG_GAIN),
           ("w", nco_model.REG_SAT_CLEAR, 0xFFFFFFFF), ("r", nco_model.REG_STATUS)]
    for c in range(8):
        for p in range(profiles):
            ops.append(("w", freq_addr(c, p), rng.getrandbits(32)))
            ops.append(("w", offset_addr(c, p), rng.getrandbits(32)))
    for c in range(8):
        ops += [("r", freq_addr(c, p)) for p in range(profiles)]
        ops += [("r", offset_addr(c, p)) for p in range(profiles)]
        ops += [("w", reg(c, nco_model.REG_CTRL), 0xFFFFFFFE), ("r", reg(c, nco_model.REG_CTRL)),
                ("w", reg(c, nco_model.REG_LOAD_ADDR), 0xFFFFFE00 | (c * 37)),
                ("r", reg(c, nco_model.REG_LOAD_ADDR))]
    case.ops(ops)

    # load address, wrapping, refusals and write-one-to-clear on channel 3 and 6
    case.ops([("idle", 10)])
    far = (2 * case.tag + (1 << 24)) & nco_model.SAMPLE_TIME_MASK
    ops = []
    for c in (3, 6):
        la = reg(c, nco_model.REG_LOAD_ADDR)
        ld = reg(c, nco_model.REG_LOAD_DATA)
        ops += [("w", la, 0xFFFFFFFF), ("r", la), ("w", ld, entry(far, 1, 0)), ("r", la),
                ("w", la, 0x0FE), ("w", ld, entry(far, 2, 0)), ("r", la), ("w", ld, entry(far + 2, 3, 1)),
                ("w", ld, entry(far + 4, 4, 0)), ("r", la), ("r", ld),
                ("w", reg(c, nco_model.REG_ARM), 0x000), ("r", reg(c, nco_model.REG_STATE)), ("r", reg(c, nco_model.REG_ARM)),
                ("w", ld, 0x12345678), ("r", la), ("r", reg(c, nco_model.REG_ERROR)),
                ("w", reg(c, nco_model.REG_ARM), 0x000), ("r", reg(c, nco_model.REG_ERROR)),
                ("w", reg(c, nco_model.REG_BIST), 1), ("r", reg(c, nco_model.REG_ERROR)),
                ("r", reg(c, nco_model.REG_BIST)), ("status",), ("r", nco_model.REG_STATUS),
                ("w", reg(c, nco_model.REG_ERROR), 0x10), ("r", reg(c, nco_model.REG_ERROR)),
                ("w", reg(c, nco_model.REG_ERROR), 0x0F), ("r", reg(c, nco_model.REG_ERROR)),
                ("w", reg(c, nco_model.REG_ARM), 0x1FF), ("r", reg(c, nco_model.REG_STATE)),
                ("w", reg(c, nco_model.REG_CTRL), 1), ("idle", 40), ("r", reg(c, nco_model.REG_STATE)),
                ("w", reg(c, nco_model.REG_BIST), 1), ("r", reg(c, nco_model.REG_ERROR)),
                ("w", ld, 0x12345678), ("w", reg(c, nco_model.REG_ARM), 0x100),
                ("r", reg(c, nco_model.REG_ERROR)), ("status",),
                ("w", reg(c, nco_model.REG_CTRL), 0), ("idle", 40), ("r", reg(c, nco_model.REG_STATE)),
                ("r", reg(c, nco_model.REG_CTRL)), ("w", reg(c, nco_model.REG_ERROR), 0xFFFFFFFF),
                ("r", reg(c, nco_model.REG_ERROR)), ("status",)]
    ops += [("r", nco_model.REG_STATUS), ("r", nco_model.REG_GAIN), ("timebase",)]
    case.ops(ops)
    return case


def bist(rng):
    case = Case("bist", "March C- BIST of the hop SRAMs: refusals, loads while it runs, and empty banks after it.")
    settings = {(c, p): (rng.getrandbits(32), rng.getrandbits(16)) for c in range(8) for p in range(4)}
    ops = [("w", nco_model.REG_GAIN, 0x2000)] + profile_writes(settings)
    case.ops(ops)

    # Non-zero words at both ends and in the middle of both banks of every channel, so that
    # a test that skips a write element reads them back. The entries lie far in the future.
    far = (2 * case.tag + (1 << 24)) & nco_model.SAMPLE_TIME_MASK
    ops = []
    for c in range(8):
        for b in range(2):
            ops += schedule_writes(c, b, [entry(far + 2 * i, 5 + b, 1 - b) for i in range(4)])
            ops += [("w", reg(c, nco_model.REG_LOAD_ADDR), (b << 8) | 0x80),
                    ("w", reg(c, nco_model.REG_LOAD_DATA), rng.getrandbits(32) | 0x80000001),
                    ("w", reg(c, nco_model.REG_LOAD_ADDR), (b << 8) | 0xFE),
                    ("w", reg(c, nco_model.REG_LOAD_DATA), 0xFFFFFFFF),
                    ("w", reg(c, nco_model.REG_LOAD_DATA), rng.getrandbits(32) | 0x00010000)]
    case.ops(ops)

    # refused starts on channels 1 to 3
    ops = [arm_write(1, 0, 2), run_write(1, 1), arm_write(2, 1, 1), run_write(3, 1)]
    for c in (1, 2, 3):
        ops += [("bist", c), ("r", reg(c, nco_model.REG_BIST)), ("r", reg(c, nco_model.REG_ERROR)),
                ("r", reg(c, nco_model.REG_STATE))]
    case.ops(ops)

    stream = Stream(120, 0x5EED0009)
    stream.all_inputs_from(0, INPUT_RANDOM, 2)
    reset_all_profiles(stream, range(4))
    stream.hop(20, 0xFF, 3, 1, 0)
    case.stream(stream)

    # The test runs, and loads and arms are refused meanwhile. Every channel is read while
    # its test runs, well after the first element and well before the end.
    first = (0, 4, 5, 6, 7)
    ops = [("bist", c) for c in first] + [("idle", 400)]
    ops += [("r", reg(c, nco_model.REG_BIST)) for c in first]
    ops += [("r", reg(0, nco_model.REG_STATE)),
            ("w", reg(0, nco_model.REG_LOAD_ADDR), 0x007), ("w", reg(0, nco_model.REG_LOAD_DATA), 0x55555555),
            ("r", reg(0, nco_model.REG_LOAD_ADDR)), ("w", reg(0, nco_model.REG_ARM), 0x003),
            ("w", reg(0, nco_model.REG_BIST), 1), ("r", reg(0, nco_model.REG_ERROR)),
            ("r", reg(0, nco_model.REG_STATE)), ("w", reg(0, nco_model.REG_ERROR), 0x70),
            ("r", reg(7, nco_model.REG_STATE))]
    for c in first:
        ops += [("poll", c), ("r", reg(c, nco_model.REG_BIST)), ("r", reg(c, nco_model.REG_STATE)),
                ("r", reg(c, nco_model.REG_ERROR))]
    ops += [("r", reg(c, nco_model.REG_STATE)) for c in (1, 2, 3)]
    ops += [("r", reg(0, nco_model.REG_LOAD_ADDR)), ("status",)]
    case.ops(ops)

    # the other three once they are stopped with both banks IDLE
    second = (1, 2, 3)
    ops = [run_write(1, 0), run_write(2, 1), ("idle", 60), run_write(2, 0), run_write(3, 0)]
    ops += [("r", reg(c, nco_model.REG_STATE)) for c in second]
    ops += [("bist", c) for c in second] + [("idle", 600)]
    ops += [("r", reg(c, nco_model.REG_BIST)) for c in second]
    for c in second:
        ops += [("poll", c), ("r", reg(c, nco_model.REG_BIST)), ("r", reg(c, nco_model.REG_STATE))]
    case.ops(ops)

    # both banks empty: zero entries are late and land profile 0 on sample 0
    ops = [arm_write(0, 0, 4), run_write(0, 1), ("idle", 60), arm_write(4, 1, 256), run_write(4, 1),
           ("idle", 400), ("r", reg(0, nco_model.REG_STATE)), ("r", reg(0, nco_model.REG_ERROR)),
           ("r", reg(4, nco_model.REG_STATE)), ("r", reg(4, nco_model.REG_ERROR)),
           arm_write(5, 1, 4), ("r", reg(5, nco_model.REG_STATE)), ("status",)]
    ops += [("r", reg(c, nco_model.REG_STATE)) for c in second]
    case.ops(ops)

    stream = Stream(200, 0x5EED000A)
    stream.all_inputs_from(0, INPUT_RANDOM, 2)
    reset_all_profiles(stream, range(4))
    for k in range(6, 190):
        if rng.random() < 0.3:
            stream.hop(k, rng.getrandbits(8), rng.randrange(4), rng.randrange(2), rng.randrange(2))
    case.stream(stream)
    case.ops([("r", reg(c, nco_model.REG_ERROR)) for c in range(8)] + [("status",)])
    return case


# The run's plusargs place a stuck cell in SRAM 0 of this channel (tb/sram_model.v).
FAULT_CHANNEL = 5


def bist_fault(rng):
    case = Case("bist_fault", "March C- BIST with a stuck cell in SRAM 0 of channel %d: fail there, pass elsewhere."
                % FAULT_CHANNEL)
    case.bank.channels[FAULT_CHANNEL].sram_fault = True

    # every channel at once, read while running and after the end
    ops = [("bist", c) for c in range(8)] + [("idle", 400)]
    ops += [("r", reg(c, nco_model.REG_BIST)) for c in range(8)]
    for c in range(8):
        ops += [("poll", c), ("r", reg(c, nco_model.REG_BIST)), ("r", reg(c, nco_model.REG_ERROR)),
                ("r", reg(c, nco_model.REG_STATE))]
    ops += [("r", nco_model.REG_STATUS), ("status",)]
    case.ops(ops)

    # a new start clears the result, which the faulty channel then sets again
    good = rng.choice([c for c in range(8) if c != FAULT_CHANNEL])
    ops = [("bist", FAULT_CHANNEL), ("bist", good), ("idle", 200)]
    ops += [("r", reg(FAULT_CHANNEL, nco_model.REG_BIST)), ("r", reg(good, nco_model.REG_BIST))]
    for c in (FAULT_CHANNEL, good):
        ops += [("poll", c), ("r", reg(c, nco_model.REG_BIST))]
    case.ops(ops)
    return case


def traffic(stream, rng, profiles, first, last, probability=0.3):
    for k in range(first, last):
        if rng.random() < probability:
            stream.hop(k, rng.getrandbits(8), rng.choice(profiles), rng.randrange(2), rng.randrange(2))


def resets(rng):
    case = Case("resets", "Core reset and control reset alone, in traffic and in transfers.")

    def configure():
        settings = {(c, p): (rng.getrandbits(32), rng.getrandbits(16)) for c in range(8) for p in range(4)}
        ops = [("w", nco_model.REG_GAIN, 0x2800)] + profile_writes(settings)
        case.ops(ops)


    def busy_stream(length, seed, cuts, core_reset):
        stream = Stream(length, seed)
        stream.all_inputs_from(0, INPUT_RANDOM, 2)
        reset_all_profiles(stream, range(4))
        traffic(stream, rng, [0, 1, 2, 3], 4, length - 4)
        for k in cuts:
            stream.cut(k)
        if core_reset:
            # nothing is checked past the reset
            stream.signatures(0, cuts[0] + 24)
        return stream

    def after_reset(length, seed):
        # starts at tag -1, the first pair that the numerics fix after a core reset
        stream = Stream(length, seed)
        stream.all_inputs_from(0, INPUT_RANDOM, 1)
        stream.hop(1, 0x3C, 2, 1, 1)
        last = nco_model.NUM_PROFILES - 1
        traffic(stream, rng, [0, 1, 2, 5, last], 2, length - 4)
        stream.hop(length - 3, 0xFF, last, 1, 0)
        return stream

    # four core resets, each in traffic and in a transfer
    for index in range(4):
        configure()
        case.stream(busy_stream(300, 0x5EED0010 + index, [150], True))
        case.core_reset(first_tag=-1)
        case.stream(after_reset(100, 0x5EED0020 + index), tag0=-1, after_reset=True)
        # the last reset leaves STATUS[0] set for the control reset to clear, so no STATUS read
        reads = [("r", nco_model.REG_GAIN), ("r", freq_addr(3, 1)), ("r", reg(3, nco_model.REG_CTRL)),
                 ("r", reg(5, nco_model.REG_STATE)), ("r", reg(5, nco_model.REG_ERROR)), ("status",)]
        if index < 3:
            reads.append(("r", nco_model.REG_STATUS, 0xFF02))
        case.ops(reads)

    # control resets in traffic: the core runs on
    configure()
    case.stream(busy_stream(4200, 0x5EED0030, [150, 350, 550, 750, 950, 1550, 2150, 2750, 3350], False))
    case.ops([("r", offset_addr(5, 2)), ("r", nco_model.REG_GAIN), ("status",)])

    shaper_reset(case)
    for width in PULSE_WIDTHS:
        pulse_reset(case, rng, width)
    return case


SHAPER_CUT = 150
SHAPER_WRITE = 400


def settled_feedback(freq, first, low, high):
    """First cycle from first on after which a tone of freq, started by a phase reset in
    cycle 1, leaves its error feedback between low and high."""
    channel = nco_model.Channel()
    channel.set_freq(1, freq)
    channel.step(1, (1, 0, 1))
    k = 2
    while k < first or not low <= channel.e <= high:
        channel.step(k)
        k += 1
    return k


def shaper_reset(case):
    """A core reset while channel 0 holds a large error feedback, then a tone from reset.

    The reset must clear the feedback. A phase reset clears it as well, so the tone after the
    reset runs without one: its frequency word is written into profile 0, which the channel
    plays from the reset with a zero accumulator. The write lands on a pair that the port does
    not fix, so the bench takes the landing from the data.
    """
    shaped = 0x0B5E3A27
    plain = 0x07D3C000
    case.ops([("w", nco_model.REG_GAIN, 0x4000), ("w", freq_addr(0, 0), plain), ("w", freq_addr(0, 1), shaped),
              ("w", offset_addr(0, 0), 0x1234), ("w", offset_addr(0, 1), 0x5678)])

    # Profile 1 shapes, and profile 0 keeps the feedback where profile 1 left it, because
    # its frequency word and accumulator have no low bits.
    hold = settled_feedback(shaped, 60, 0x1000, 0x3000)
    assert hold < SHAPER_CUT - 20
    before = Stream(SHAPER_CUT + 450, 0x5EED0040)
    before.inputs_from(0, 0, INPUT_RANDOM, 1)
    reset_all_profiles(before, range(2), mask=0x01)
    before.hop(hold, 0x01, 0, 0, 0)
    before.cut(SHAPER_CUT)
    before.signatures(0, SHAPER_CUT + 24)
    case.stream(before)
    # the bench asserts the reset some way past the cut, where the feedback still holds
    feedback = set(cycle[0] for cycle in case.last_result["feedback"][hold:])
    assert len(feedback) == 1, (case.name, "the feedback moves before the reset")
    feedback = feedback.pop()

    case.core_reset(first_tag=-1)
    after = Stream(SHAPER_WRITE + EFFECT_LATE + 600, 0x5EED0041)
    after.inputs_from(0, 0, INPUT_CONSTANT, 0, 21000, -12000)
    after.landing_write(SHAPER_WRITE, freq_addr(0, 0), 0x05A1C6E3)
    start = copy.deepcopy(case.bank)
    case.stream(after, tag0=-1, after_reset=True)

    # the feedback left from before the reset would change the data
    stale = copy.deepcopy(start)
    stale.channels[0].e = feedback
    words = case.simulate(after, -1, after.ops, EFFECT, bank=stale)["words"]
    differ = sum(1 for a, b in zip(words, case.last_result["words"]) if a != b)
    assert differ >= 100, (case.name, "a feedback of %d shows in %d words" % (feedback, differ))

    case.ops([("r", freq_addr(0, 0)), ("r", nco_model.REG_GAIN), ("status",)])


# rst_n pulses in ps, each falling 50 ps after a rising clk edge: one ends before the
# falling edge and one after it
PULSE_WIDTHS = (150, 650)
PULSE_CUT = 130
# The control side learns of a core reset three ctrl_clk edges after it, and a transfer
# that it starts before then ends as dropped, so the first write waits about 45 ns.
PULSE_WRITE = 48
# cycles after a channel's landing in which any offset of its feedback must show
PULSE_SHOWN = 240
# Channel c's constant input has |I| + |Q| = PULSE_SPAN - c. The eight mixed outputs then
# never add up past full scale, so at unity gain every LSB of each reaches the DAC.
PULSE_SPAN = 4095
FEEDBACK_RANGE = 1 << 14


def feedback_misses(freq, i, q, cycles):
    """The offsets of the error feedback, from 1 to 2^14 - 1, that leave a channel's mixed
    output unchanged for cycles after freq starts from a zero accumulator, with the
    constant input i + jq.

    An offset d adds d to the running sum of the dropped phase bits, so the carry into
    sample n moves by one exactly where the feedback after sample n enters or leaves its
    top d values. Each such sample shows an interval of offsets, if that step of theta
    changes its mixed output.
    """
    channel = nco_model.Channel()
    channel.set_freq(0, freq)
    shown = [0] * (FEEDBACK_RANGE + 1)
    feedback = 0
    for k in range(cycles):
        channel.step(k)
        for phase, theta in zip(channel.last_phases, channel.last_thetas):
            previous = feedback
            feedback = ((phase & 0x3FFF) + feedback) & 0x3FFF
            low, high = sorted((FEEDBACK_RANGE - feedback, FEEDBACK_RANGE - previous))
            moved = theta + 1 if feedback > previous else theta - 1
            if low < high and (nco_model.mix(i, q, *nco_model.sincos(moved)) !=
                               nco_model.mix(i, q, *nco_model.sincos(theta))):
                shown[low] += 1
                shown[high] -= 1
    misses = []
    count = 0
    for offset in range(FEEDBACK_RANGE):
        count += shown[offset]
        if offset > 0 and count == 0:
            misses.append(offset)
    return misses


def telling_word(rng, i, q):
    """A frequency word whose tone shows any offset of the feedback within PULSE_SHOWN cycles.

    The low bits bring the feedback to 2^14 - 1 after some sample n, where any offset
    carries, and words are drawn until every offset reaches the mixed output there or at
    another sample.
    """
    while True:
        n = rng.randrange(1, 2 * PULSE_SHOWN - 1)
        total = n * (n + 1) // 2
        if total % 2 == 0:
            continue
        low = -pow(total, -1, FEEDBACK_RANGE) % FEEDBACK_RANGE
        freq = (rng.getrandbits(18) << 14) | low
        if not feedback_misses(freq, i, q, PULSE_SHOWN):
            return freq


def channel_tone(freq, i, q, cycles, feedback):
    channel = nco_model.Channel()
    channel.e = feedback
    channel.set_freq(0, freq)
    return [tuple(nco_model.mix(i, q, cos, sin) for cos, sin in channel.step(k)) for k in range(cycles)]


def pulse_reset(case, rng, width_ps):
    """An rst_n pulse shorter than a clk cycle while every channel plays a frequency word with
    nonzero low bits.

    No edge samples the pulse low, yet the synchronizer holds the top in reset for two
    cycles and the spine reset register the partitions. Each channel then plays profile 0
    from the reset with no phase reset until a new word with low bits lands, one channel
    after the other, so any feedback that the reset leaves in a channel would show in its
    tone. The bench takes each landing from the data.
    """
    inputs = []
    for c in range(nco_model.CHANNELS):
        span = PULSE_SPAN - c
        q = rng.randrange(-(span // 2), span // 2 + 1)
        inputs.append(((span - abs(q)) * rng.choice((1, -1)), q))
    assert sum(abs(i) + abs(q) for i, q in inputs) <= 32767

    before = [(rng.getrandbits(18) << 14) | rng.randrange(1, FEEDBACK_RANGE) for _ in inputs]
    case.ops([("w", nco_model.REG_GAIN, nco_model.GAIN_UNITY)] +
             [("w", freq_addr(c, 0), word) for c, word in enumerate(before)])

    stream = Stream(PULSE_CUT + 40, 0x5EED0050 + width_ps)
    for c, (i, q) in enumerate(inputs):
        stream.inputs_from(0, c, INPUT_CONSTANT, 0, i, q)
    reset_all_profiles(stream, range(1))
    stream.cut(PULSE_CUT)
    stream.signatures(0, PULSE_CUT + 24)
    case.stream(stream)
    left = case.last_result["feedback"][PULSE_CUT]
    assert all(left), (case.name, "no feedback before the pulse", left)

    case.core_reset(first_tag=-1, pulse_ps=width_ps)
    length = PULSE_WRITE + (len(inputs) - 1) * TRANSFER_CYCLES + EFFECT_LATE + PULSE_SHOWN
    after = Stream(length, 0x5EED0060 + width_ps)
    words = []
    for c, (i, q) in enumerate(inputs):
        words.append(telling_word(rng, i, q))
        after.inputs_from(0, c, INPUT_CONSTANT, 0, i, q)
        after.landing_write(PULSE_WRITE + c * TRANSFER_CYCLES, freq_addr(c, 0), words[c])
    case.stream(after, tag0=-1, after_reset=True)

    # each bit of the feedback, and the feedback from before the pulse, in the model
    for c, (i, q) in enumerate(inputs):
        clean = channel_tone(words[c], i, q, PULSE_SHOWN, 0)
        for feedback in [1 << bit for bit in range(14)] + [left[c]]:
            stale = channel_tone(words[c], i, q, PULSE_SHOWN, feedback)
            assert stale != clean, (case.name, "channel %d hides a feedback of %d" % (c, feedback))

    case.ops([("r", freq_addr(c, 0)) for c in range(len(inputs))] + [("r", nco_model.REG_GAIN), ("status",)])


# Partition resets of rst_n low for exactly one and two edges. The frequency write follows
# CHANNEL_WRITE edges after the reset, and the partition's port does not fix the pair on
# which it lands, so the case gives the data for each landing in a window around it.
CHANNEL_RESET_CYCLES = (1, 2)
CHANNEL_WRITE = 10
CHANNEL_LENGTH = 200
CHANNEL_LANDINGS = range(CHANNEL_WRITE - 2, CHANNEL_WRITE + 6)


def pack_channel(samples):
    (i0, q0), (i1, q1) = samples
    mask = 0x1FFFF
    return ((q1 & mask) << 51) | ((i1 & mask) << 34) | ((q0 & mask) << 17) | (i0 & mask)


def channel_stream(seed, landing, freq, feedback=0):
    """sample_out_data of one partition from the reset state, random full-scale input, and
    FREQ[0] written before cycle landing."""
    channel = nco_model.Channel()
    channel.e = feedback
    generator = Xorshift(seed, 0)
    words = []
    for k in range(CHANNEL_LENGTH):
        if k == landing:
            channel.set_freq(0, freq)
        word = generator.next()
        parts = [signed16(word >> (16 * n)) for n in range(4)]
        (cos0, sin0), (cos1, sin1) = channel.step(k)
        words.append(pack_channel((nco_model.mix(parts[0], parts[1], cos0, sin0),
                                   nco_model.mix(parts[2], parts[3], cos1, sin1))))
    return words


def channel_resets(rng):
    """Resets of one and of two cycles at the rst_n pin of one partition, for tb/nco_channel_tb.sv.

    short CYCLES(d) FREQ PLAY(d) WRITE(d) FREQ SEED
        FREQ[0] takes the first word and profile 0 plays PLAY cycles with random input, then
        rst_n is low for CYCLES edges. With P0 the first edge at which rst_n is sampled high
        again, the second word is written by a cfg_req at edge P0 + WRITE, and cycle K of the
        expected data is the pair loaded at edge P0 + 8 + K, whose input is the random word
        of channel 0 from SEED, as in the bank's cases.
      land L(d)       expected data with the write landing on cycle L:
      y WORD          sample_out_data of cycle K, one line per cycle from K = 0
    end
    """
    case = Case("channel_resets", "Partition resets of one and two cycles with the error feedback in use.")
    after = 0x00012345
    for index, cycles in enumerate(CHANNEL_RESET_CYCLES):
        before = (0x01234567 + rng.randrange(1, 1 << 14)) & 0xFFFFFFFF
        assert before & 0x3FFF
        play = rng.randrange(100, 151)
        seed = 0x5EED0070 + index
        case.lines.append("short %d %08x %d %d %08x %016x" % (cycles, before, play, CHANNEL_WRITE, after, seed))
        for landing in CHANNEL_LANDINGS:
            case.lines.append("land %d" % landing)
            case.lines += ["y %017x" % word for word in channel_stream(seed, landing, after)]
        case.lines.append("end")

        # the feedback that profile 0 leaves before the reset would change the data
        channel = nco_model.Channel()
        channel.set_freq(0, before)
        for k in range(play):
            channel.step(k)
        nominal = CHANNEL_WRITE
        clean = channel_stream(seed, nominal, after)
        stale = channel_stream(seed, nominal, after, channel.e)
        differ = sum(1 for a, b in zip(clean, stale) if a != b)
        assert differ >= 5, (case.name, "a feedback of %d shows in %d words" % (channel.e, differ))
    return case


def main():
    directory = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    os.makedirs(directory, exist_ok=True)
    builders = [workload, virus, latency, resets, schedule, registers, bist, phase, merge, overflow,
                bist_fault, channel_resets]
    for index, builder in enumerate(builders):
        case = builder(random.Random(1000 + index))
        path = case.write(directory)
        print("%-40s %7d bytes" % (os.path.relpath(path), os.path.getsize(path)))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_top_cases.py : stimulus and expected maps for the top testbench
# ----------------------------------------------------------------------------

import argparse
import copy
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ddm_model import Config, Correlator, RING_BITS, STATUS_BITS, BLOCK_SAMPLES  # noqa: E402

# ----------------------------------------------------------------------------
# Bench timing and formats
# ----------------------------------------------------------------------------

CLK_NS          = 8.1459
RING_NS         = 40.0
SAMPLE_NS       = 6 * CLK_NS
RING_PER_SAMPLE = RING_NS / SAMPLE_NS
RELEASE_GAP     = 4
UPDATE_QUIET    = 16

# Worst-case delays of the design, in samples
PENDING_DELAY   = 20             # ring_update to pending set: 12 ring cycles plus 33 clk cycles
DETECT_DELAY    = 8 * BLOCK_SAMPLES
STATUS_WINDOW   = DETECT_DELAY + 40
SEND_CYCLES     = 33             # freeze and word send, clk cycles from the freeze strobe

def lags_per_tile():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "ddm_pkg.sv")
    return int(re.search(r"LAGS_PER_TILE\s*=\s*(\d+)", open(path).read()).group(1))


# Event kinds and flags, as in the testbench
EV_END, EV_RESIDUAL, EV_RESET, EV_TREADY, EV_SCAN = 0x00, 0x01, 0x02, 0x03, 0x04
EV_SHIFT, EV_UPDATE, EV_RING_RST, EV_RING_END = 0x10, 0x11, 0x12, 0x1F
FLAG_AFTER_UPDATE, FLAG_STEER_AFTER, FLAG_CAPTURE, FLAG_CAPTURE_SHIFT, FLAG_RELATIVE = 1, 2, 4, 8, 16
FLAG_STATUS_ONLY, FLAG_CLOCKED = 32, 64
MAP_REQUIRED, MAP_HAS_ALT, MAP_LAST = 1, 2, 1 << 15

# Stream stops: stop table flags, and clk cycles for a status change to reach
# the ring's copy
STOP_QUIET, STOP_MAP_DONE, STOP_LAST = 1, 2, 1 << 15
STATUS_SETTLE   = 300
RING_CLK        = RING_NS / CLK_NS

# Nominal steering values
CODE_RATE       = round(0.05 * 2 ** 32)      # 20 samples a chip
BIN_SPACING     = 8_400_000                  # about 40 kHz a bin
MASK32          = (1 << 32) - 1
HELD            = 1 << 40


def ring_cycles_to_samples(cycles):
    return math.ceil(cycles * RING_PER_SAMPLE * 1.03) + 2


def code_of(value):
    return (2 if value < 0 else 0) | (1 if abs(value) >= 1.0 else 0)


# ----------------------------------------------------------------------------
# One case: model branches, stimulus and expectations
# ----------------------------------------------------------------------------

class Branch:

    def __init__(self, model):
        self.model = model
        self.maps_seen = 0
        self.done_at = []            # maps still streaming
        self.status = {}             # file index -> status fields


class Case:

    def __init__(self, name, seed, lags=16):
        self.name = name
        self.seed = seed
        self.lags = lags
        self.cells = 24 * lags
        self.rng = random.Random(seed)
        self.branches = [Branch(Correlator(lags_per_tile=lags))]
        self.branches[0].model.reset()

        # Stimulus
        self.index = 0               # next file index
        self.samples = []
        self.clk_events = []
        self.ring_events = []
        self.ring_words = []
        self.captures = []           # file index of each status capture
        self.actions = {}            # file index -> [callable(model)]
        self.freezes = set()
        self.pending_windows = []    # (update, pending) file indices
        self.file_of = {}            # model sample index -> file index
        self.gaps = {}               # file index -> extra clk cycles after it

        # Ring side
        self.chain = Config()
        self.committed = None
        self.ring_free = 8
        self.updates = 0
        self.last_update = -10 ** 6

        # Sink
        self.tready = (0, 256)
        self.segment = 0
        self.entries = []            # expected map entries, in order
        self.group = 0
        self.forked = None
        self.retired = []

        # Signal
        self.signal_delay = 16
        self.signal_frequency = 0.0
        self.signal_amplitude = 0.7
        self.noise = 1.0
        self.carrier = 0.0
        self.gap_chance = 0.0

        # Stream stops
        self.folder_name = f"top_{name}"
        self.stop_case = False
        self.stops = {}              # file index -> (clk cycles, flags, map record) of the stop before it
        self.stop_open = None        # the stop before the next sample
        self.fixed_status = {}       # capture number -> (value, mask) known exactly

    # ------------------------------------------------------------------
    # Model state helpers
    # ------------------------------------------------------------------

    @property
    def main(self):
        return self.branches[0].model

    def samples_to_freeze(self):
        model = self.main
        if model.block_index < model.length - 1:
            return (model.length - 1 - model.block_index) * BLOCK_SAMPLES - model.block_sample
        if model.block_sample == 0:
            return 0
        return BLOCK_SAMPLES - model.block_sample + 15 * BLOCK_SAMPLES

    def samples_to_interval(self):
        model = self.main
        return (model.length - model.block_index) * BLOCK_SAMPLES - model.block_sample

    def at(self, index, action):
        if index < self.index:
            raise RuntimeError(f"{self.name}: action at {index} is in the past ({self.index})")
        self.actions.setdefault(index, []).append(action)

    # ------------------------------------------------------------------
    # Samples
    # ------------------------------------------------------------------

    def next_code(self):
        model = self.main
        back = model.sample_index - self.signal_delay
        chip = model.chip_log[back] if back >= 0 else self.rng.getrandbits(1)
        amplitude = self.signal_amplitude * (1 - 2 * chip)
        self.carrier = (self.carrier + self.signal_frequency) % 1.0
        angle = 2 * math.pi * self.carrier
        i_value = amplitude * math.cos(angle) + self.noise * self.rng.gauss(0.0, 1.0)
        q_value = amplitude * math.sin(angle) + self.noise * self.rng.gauss(0.0, 1.0)
        return code_of(i_value), code_of(q_value)

    def point_signal(self, lag, frequency_word):
        self.signal_delay = 4 * lag
        self.signal_frequency = (frequency_word & MASK32) / 2 ** 32

    def advance(self, target):
        while self.index < target:
            self.step()

    def step(self):
        index = self.index
        model = self.main
        if self.stop_open is not None and self.stop_open["index"] == index:
            self.stop_open = None
        if model.block_sample == 0 and model.block_index == model.length - 1:
            self.freezes.add(index)
        for action in self.actions.pop(index, []):
            for branch in self.branches:
                action(branch.model)
        i_code, q_code = self.next_code()
        gap = self.rng.randrange(1, 4) if self.rng.random() < self.gap_chance else 0
        gap = self.gaps.pop(index, gap)
        self.samples.append(gap << 4 | i_code << 2 | q_code)
        self.file_of[model.sample_index] = index
        for branch in self.branches:
            for entry in list(branch.done_at):
                if entry["done_at"] <= index:
                    branch.model.stream_done()
                    branch.done_at.remove(entry)
            branch.model.sample(i_code, q_code)
            status = branch.model.status()
            branch.status[index] = (status["missed_count"], status["overflow_count"],
                                    status["map_count"], int(bool(status["tracking"])))
        self.collect_maps(index)
        self.index += 1

    def stream_samples(self):
        mode, percent = self.tready
        rate = 1.0 if mode == 0 else max(percent, 16) / 256
        return math.ceil(self.cells / rate / 6) + 20

    def collect_maps(self, index):
        fresh = []
        for branch in self.branches:
            maps = branch.model.maps[branch.maps_seen:]
            branch.maps_seen += len(maps)
            fresh.append(maps)
            for entry in maps:
                if entry["dropped"]:
                    continue
                entry["stream_from"] = index + 3 * BLOCK_SAMPLES + self.cells // 6
                entry["done_at"] = index + DETECT_DELAY + self.stream_samples()
                if self.tready[0] == 2:
                    entry["done_at"] = HELD
                branch.done_at.append(entry)
        if not any(fresh):
            return
        if len({len(maps) for maps in fresh}) != 1:
            raise RuntimeError(f"{self.name}: branches complete maps apart at {index}")
        for position, entry in enumerate(fresh[0]):
            others = [maps[position] for maps in fresh[1:]]
            if any(other["dropped"] != entry["dropped"] for other in others):
                raise RuntimeError(f"{self.name}: branches drop maps apart at {index}")
            self.check_unambiguous(index)
            if entry["dropped"]:
                continue
            alternatives = [other for other in others if other["cells"] != entry["cells"]]
            record = dict(cells=entry["cells"], segment=self.segment, required=True,
                          first=self.file_of[entry["first_sample"]],
                          last=self.file_of[entry["last_sample"]],
                          source=entry, alt=None, group=0, closed=index)
            if alternatives:
                record["alt"] = alternatives[0]["cells"]
                record["group"] = self.forked
                if any(other["cells"] != record["alt"] for other in alternatives[1:]):
                    raise RuntimeError(f"{self.name}: more than two outcomes at {index}")
            self.entries.append(record)

    def check_unambiguous(self, index):
        # The previous map's stream must end well before the design can finish
        # this one, or well after, whatever the detector's delay.
        for record in reversed(self.entries):
            if record["segment"] != self.segment:
                return
            early = index + 3 * BLOCK_SAMPLES
            late = index + DETECT_DELAY
            source = record["source"]
            if not (source["done_at"] < early or source["stream_from"] > late):
                raise RuntimeError(f"{self.name}: the stream of the map before sample {index} may end "
                                   f"as this one finishes ({source['stream_from']} to {source['done_at']})")
            return

    # ------------------------------------------------------------------
    # Ring
    # ------------------------------------------------------------------

    def ring_event(self, kind, sample=0, flags=0, offset=0, length=0, param=0, value=0):
        self.ring_events.append((kind, flags, offset, length, param, value, sample))

    def clk_event(self, kind, sample=0, flags=0, offset=0, length=0, param=0, value=0):
        self.clk_events.append((kind, flags, offset, length, param, value, sample))

    def shift(self, config, capture=False, capture_shift=False, relative=None, start=None):
        """Shift a set into the chain, with an optional status capture first."""
        # The status bits of a shifted word are never used, so they carry a
        # pattern with bit 0 set, which shows a lost first shift.
        self.ring_words.append(config.ring_word(self.rng.getrandbits(STATUS_BITS) | 1))
        flags = (FLAG_CAPTURE if capture else 0) | (FLAG_CAPTURE_SHIFT if capture_shift else 0)
        if relative is not None:
            flags |= FLAG_RELATIVE
            start = self.index
            self.ring_event(EV_SHIFT, flags=flags, offset=relative, param=len(self.ring_words) - 1)
        else:
            start = max(self.index, self.ring_free) if start is None else start
            if start < self.ring_free:
                raise RuntimeError(f"{self.name}: shift at {start} while the ring is busy")
            quiet = self.last_update + ring_cycles_to_samples(UPDATE_QUIET + 1)
            start = max(start, quiet)
            self.ring_event(EV_SHIFT, sample=start, flags=flags, param=len(self.ring_words) - 1)
        if capture or capture_shift:
            self.captures.append(start)
        self.ring_free = start + ring_cycles_to_samples(RING_BITS + 3 + (relative or 0))
        self.chain = config
        return self.ring_free

    def read_status(self, at, offset, exact=None):
        """Capture and shift out the status part alone, offset ring cycles
        after strobe at. The status expected is the one before strobe at, or
        exact, which is then checked in every field."""
        if exact is not None:
            self.fixed_status[len(self.captures)] = (exact, (1 << STATUS_BITS) - 1)
        self.ring_words.append(self.rng.getrandbits(RING_BITS))
        self.ring_event(EV_SHIFT, sample=at, flags=FLAG_CAPTURE | FLAG_STATUS_ONLY, offset=offset,
                        param=len(self.ring_words) - 1)
        self.captures.append(at)
        self.ring_free = at + ring_cycles_to_samples(offset + STATUS_BITS + 3)
        self.chain = None

    def update(self, at=None, pending=True, avoid_freeze=True):
        """Commit the chain. The model takes the set as pending 20 samples later."""
        start = max(self.index, self.ring_free) if at is None else at
        self.advance(start)
        if avoid_freeze:
            distance = self.samples_to_freeze()
            if distance <= PENDING_DELAY + 2:
                start += distance + 1
                self.advance(start)
        self.ring_event(EV_UPDATE, sample=start)
        self.updates += 1
        self.last_update = start
        self.ring_free = start + ring_cycles_to_samples(2)
        self.committed = self.chain
        config = self.chain
        if pending:
            self.at(start + PENDING_DELAY, lambda model: model.set_pending(config))
            self.pending_windows.append((start, start + PENDING_DELAY))
        return start

    def update_after_release(self, resume, offset):
        """Commit the chain offset ring cycles after the first strobe that
        follows a compute reset, while the set committed before is sent again."""
        self.ring_event(EV_UPDATE, sample=resume, offset=offset)
        self.updates += 1
        self.last_update = resume
        self.ring_free = resume + ring_cycles_to_samples(offset + 2)
        self.committed = self.chain
        config = self.chain
        pending = resume + ring_cycles_to_samples(offset) + PENDING_DELAY
        self.at(pending, lambda model: model.set_pending(config))
        self.pending_windows.append((resume, pending))

    def ring_reset(self, length=4, relative=None, at=None, clocked=None, offset=0):
        if clocked is not None:
            self.advance(at + 1)
            self.ring_event(EV_RING_RST, sample=at, flags=FLAG_CLOCKED, offset=clocked, length=length)
            self.ring_free = at + math.ceil(clocked / 6) + ring_cycles_to_samples(length + 2)
        elif relative is not None:
            self.ring_event(EV_RING_RST, flags=FLAG_RELATIVE, offset=relative, length=length)
            self.ring_free = self.index + ring_cycles_to_samples(relative + length + 2)
        else:
            start = max(self.index, self.ring_free) if at is None else at
            self.advance(start)
            self.ring_event(EV_RING_RST, sample=start, offset=offset, length=length)
            self.ring_free = start + ring_cycles_to_samples(offset + length + 2)
        self.chain = Config()
        self.committed = None

    # ------------------------------------------------------------------
    # Clock domain events
    # ------------------------------------------------------------------

    def residual(self, value, at=None, offset=1):
        """A steer_ transfer offset cycles after strobe at; used from sample at + 1."""
        at = self.index if at is None else at
        self.advance(at + 1)
        self.clk_event(EV_RESIDUAL, sample=at, offset=offset, value=value & MASK32)
        for branch in self.branches:
            branch.model.residual(value)

    def set_tready(self, mode, percent=256):
        self.clk_event(EV_TREADY, sample=max(self.index - 1, 0), param=mode, value=percent)
        held = mode == 2
        self.tready = (mode, percent)
        for branch in self.branches:
            for entry in branch.done_at:
                if held:
                    entry["stream_from"] = HELD
                    entry["done_at"] = HELD
                elif entry["done_at"] == HELD:
                    entry["stream_from"] = self.index
                    entry["done_at"] = self.index + self.stream_samples()

    def scan_start(self, length=16, ring_length=4):
        """Start from the state that a scan shift leaves. Both resets fall as the
        shift ends, rst_n for length clk cycles and ring_rst_n for ring_length
        ring_clk edges, and the model starts from reset as at power-up."""
        if self.clk_events or self.index:
            raise RuntimeError(f"{self.name}: a scan start must come first")
        self.clk_event(EV_SCAN, length=length, param=ring_length)

    def compute_reset(self, length=16, offset=1, steer=None, after_update=False):
        """A compute reset after the last fed sample, or after the last update.

        The bench resumes the sample file at the returned index, so the first
        strobe after the release is known exactly. The set last committed is
        sent again, and a residual given in steer is offered from the release.
        """
        flags = FLAG_STEER_AFTER if steer is not None else 0
        if after_update:
            flags |= FLAG_AFTER_UPDATE
            trigger = self.updates
            base = self.index + ring_cycles_to_samples(2)
        else:
            trigger = self.index - 1
            base = self.index
        resume = base + math.ceil((offset + length + RELEASE_GAP + 6) / 6) + 1
        self.clk_event(EV_RESET, sample=trigger, flags=flags, offset=offset, length=length,
                       param=resume, value=(steer or 0) & MASK32)
        for record in self.entries:
            if record["segment"] == self.segment and record["source"]["done_at"] >= self.index - 2:
                record["required"] = False
        self.segment += 1
        committed = self.committed
        for branch in self.branches:
            branch.model.reset()
            branch.done_at = []
            if committed is not None:
                branch.model.set_pending(committed)
            if steer is not None:
                branch.model.residual(steer)
        for index in list(self.actions):
            if index < resume:
                del self.actions[index]
        while self.index < resume:
            self.samples.append(self.rng.getrandbits(4))
            self.index += 1
        return resume

    # ------------------------------------------------------------------
    # Stream stops
    # ------------------------------------------------------------------

    def stop(self, cycles, quiet=False, map_done=False):
        """No strobe for cycles clk cycles before the next sample.

        The detector, the stream and both crossings run on their clocks, so
        whatever was due in that time is done before the next sample, and the
        schedule moves up by the stop. With quiet, no map may stream in the
        stop. With map_done, the last sample is the dump that finishes a map's
        banks, and the map must stream completely in the stop.
        """
        index = self.index
        last = index - 1
        if last < 0 or self.stop_open is not None or index in self.stops:
            raise RuntimeError(f"{self.name}: stop before sample {index} overlaps another")
        for kind, flags, offset, length, param, value, sample in self.ring_events + self.clk_events:
            if not flags & (FLAG_RELATIVE | FLAG_AFTER_UPDATE) and sample > last:
                raise RuntimeError(f"{self.name}: event at sample {sample} is placed beyond the stop before {index}")
        ahead = cycles // 6

        if quiet:
            for branch in self.branches:
                if any(entry["done_at"] > last for entry in branch.done_at):
                    raise RuntimeError(f"{self.name}: a map may stream in the quiet stop before {index}")

        # Maps in flight end in the stop, stop_done clk cycles after the last strobe at the latest
        for branch in self.branches:
            for entry in branch.done_at:
                if entry["done_at"] == HELD:
                    continue
                entry["stop_done"] = 6 * (entry["done_at"] - last)
                entry["done_at"] = max(index, entry["done_at"] - ahead)
                entry["stream_from"] = min(entry["done_at"], max(last, entry["stream_from"] - ahead))

        closing = None
        if map_done:
            found = [record for record in self.entries if record["closed"] == last]
            if len(found) != 1 or found[0]["source"].get("stop_done", HELD) > cycles - 6:
                raise RuntimeError(f"{self.name}: no map ends and streams in the stop before {index}")
            closing = found[0]
            closing["in_stop"] = True

        # Pending sets and the ring move up
        moved = {}
        for position in sorted(self.actions):
            target = max(index, position - ahead) if position > index else position
            moved.setdefault(target, []).extend(self.actions[position])
        self.actions = moved
        self.pending_windows = [(update, max(index, pending - ahead) if pending > index else pending)
                                for update, pending in self.pending_windows]
        ring_idle = self.ring_free <= index
        quiet_ring = max(0, math.ceil((self.last_update + ring_cycles_to_samples(UPDATE_QUIET + 1) - last)
                                      * 6 / RING_CLK))
        if self.ring_free > index:
            self.ring_free = max(index, self.ring_free - ahead)
        self.last_update -= ahead

        self.stops[index] = (cycles, STOP_QUIET if quiet else 0, closing)
        self.stop_open = dict(index=index, cycles=cycles, ring_idle=ring_idle, ring=0, quiet=quiet_ring,
                              released=-2, update=None, capture=0, reset_until=0,
                              settle=6 * STATUS_WINDOW,
                              clk=sum(event[2] + 1 for event in self.clk_events
                                      if event[6] == last and not event[1] & FLAG_AFTER_UPDATE))

    def open_stop(self):
        if self.stop_open is None or self.stop_open["index"] != self.index:
            raise RuntimeError(f"{self.name}: no stop before sample {self.index}")
        return self.stop_open

    def stop_ring_event(self, kind, offset, duration, flags=0, length=0, param=0):
        """A ring event in the open stop, offset ring cycles after the one before."""
        stop = self.open_stop()
        if not stop["ring_idle"]:
            raise RuntimeError(f"{self.name}: ring busy at the stop before {stop['index']}")
        start = stop["ring"] + offset
        if start < stop["released"] + 2:
            raise RuntimeError(f"{self.name}: ring event inside the ring reset release")
        if kind == EV_SHIFT and start < stop["quiet"]:
            raise RuntimeError(f"{self.name}: shift within {UPDATE_QUIET} ring cycles of an update")
        stop["ring"] = start + duration
        if (stop["ring"] + 2) * RING_CLK > stop["cycles"] - 12:
            raise RuntimeError(f"{self.name}: ring event runs past the stop before {stop['index']}")
        self.ring_event(kind, sample=stop["index"] - 1, flags=flags, offset=offset, length=length, param=param)
        self.ring_free = max(self.ring_free, stop["index"])
        return start

    def stop_clk_event(self, kind, offset, flags=0, length=0, param=0, value=0):
        """A clock event in the open stop, offset clk cycles after the one before."""
        stop = self.open_stop()
        if offset >> 16:
            raise RuntimeError(f"{self.name}: clock event offset {offset} too large")
        fired = stop["clk"] + offset
        stop["clk"] = fired + 1
        self.clk_event(kind, sample=stop["index"] - 1, flags=flags, offset=offset, length=length,
                       param=param, value=value)
        return fired

    def shift_in_stop(self, config, offset=2):
        self.ring_words.append(config.ring_word(self.rng.getrandbits(STATUS_BITS) | 1))
        self.stop_ring_event(EV_SHIFT, offset, RING_BITS, param=len(self.ring_words) - 1)
        self.chain = config

    def update_in_stop(self, offset=2):
        """Commit the chain in the stop. The set is pending before the next
        sample: a commit waits 12 ring cycles at most, and the crossing takes
        12 more."""
        stop = self.open_stop()
        start = self.stop_ring_event(EV_UPDATE, offset, 1)
        pending = (start + 1 + 24 + 2) * RING_CLK + SEND_CYCLES
        if max(pending, (start + UPDATE_QUIET + 3) * RING_CLK) > stop["cycles"] - 12:
            raise RuntimeError(f"{self.name}: update too late in the stop before {stop['index']}")
        stop["quiet"] = start + 1 + UPDATE_QUIET
        stop["update"] = start
        self.updates += 1
        self.committed = self.chain
        config = self.chain
        self.at(stop["index"], lambda model: model.set_pending(config))
        self.last_update = stop["index"] - ring_cycles_to_samples(UPDATE_QUIET + 1)

    def read_status_in_stop(self, offset=2):
        """Capture and shift out the status part in the stop. Every field is
        settled by then, so the status is the model's as it stands."""
        stop = self.open_stop()
        if len(self.branches) != 1:
            raise RuntimeError(f"{self.name}: status read in a stop inside a fork")
        self.ring_words.append(self.rng.getrandbits(RING_BITS))
        start = self.stop_ring_event(EV_SHIFT, offset, 1 + STATUS_BITS,
                                     flags=FLAG_CAPTURE | FLAG_STATUS_ONLY, param=len(self.ring_words) - 1)
        if start * RING_CLK < stop["settle"]:
            raise RuntimeError(f"{self.name}: status read before the status settles in the stop")
        stop["capture"] = (start + 3) * RING_CLK
        value = Config.status_word(**self.main.status())
        self.fixed_status[len(self.captures)] = (value, (1 << STATUS_BITS) - 1)
        self.captures.append(stop["index"] - 1)
        self.chain = None

    def ring_reset_in_stop(self, offset=2, length=4):
        stop = self.open_stop()
        if stop["update"] is None:
            crossed = self.last_update <= stop["index"] - 1 - PENDING_DELAY - stop["cycles"] // 6
        else:
            crossed = stop["ring"] + offset >= stop["update"] + 40
        if not crossed:
            raise RuntimeError(f"{self.name}: ring reset in the stop may meet a transfer")
        start = self.stop_ring_event(EV_RING_RST, offset, length, length=length)
        stop["released"] = start + length
        stop["quiet"] = 0
        stop["settle"] = max(stop["settle"], (start + length + 2) * RING_CLK + STATUS_SETTLE)
        self.chain = Config()
        self.committed = None

    def compute_reset_in_stop(self, offset, length=16, steer=None):
        """Compute reset asserted and released in the stop. The next sample
        is the first after the release, and the set last committed is sent
        again meanwhile."""
        stop = self.open_stop()
        if len(self.branches) != 1:
            raise RuntimeError(f"{self.name}: compute reset in a stop inside a fork")
        flags = FLAG_STEER_AFTER if steer is not None else 0
        fired = self.stop_clk_event(EV_RESET, offset, flags=flags, length=length, param=stop["index"],
                                    value=(steer or 0) & MASK32)
        release = fired + length + 1
        if release + 3 + RELEASE_GAP + 6 > stop["cycles"] or fired < stop["capture"]:
            raise RuntimeError(f"{self.name}: compute reset does not fit the stop before {stop['index']}")
        stop["reset_until"] = release + RELEASE_GAP
        stop["settle"] = max(stop["settle"], release + 3 + STATUS_SETTLE)

        # Maps not surely out before the reset may be cut off
        for record in self.entries:
            source = record["source"]
            if record["segment"] == self.segment and source["done_at"] >= stop["index"] - 2:
                if source.get("stop_done", HELD) > fired:
                    record["required"] = False
                    record["in_stop"] = False
        self.segment += 1
        committed = self.committed
        for branch in self.branches:
            branch.model.reset()
            branch.done_at = []
            if committed is not None:
                branch.model.set_pending(committed)
            if steer is not None:
                branch.model.residual(steer)
        for position in list(self.actions):
            if position <= stop["index"]:
                del self.actions[position]

    def residual_in_stop(self, value, offset):
        stop = self.open_stop()
        fired = self.stop_clk_event(EV_RESIDUAL, offset, value=value & MASK32)
        if fired < stop["reset_until"] or fired + 6 > stop["cycles"]:
            raise RuntimeError(f"{self.name}: residual outside the stop or inside a reset")
        for branch in self.branches:
            branch.model.residual(value)

    def set_tready_in_stop(self, mode, percent=256, offset=0):
        """Sink change in the stop. A held map then streams within the stop."""
        stop = self.open_stop()
        if mode == 2:
            raise RuntimeError(f"{self.name}: the sink is held only between samples")
        fired = self.stop_clk_event(EV_TREADY, offset, param=mode, value=percent)
        self.tready = (mode, percent)
        done = fired + 6 * self.stream_samples()
        for branch in self.branches:
            for entry in branch.done_at:
                if entry["done_at"] == HELD:
                    if done > stop["cycles"] - 6:
                        raise RuntimeError(f"{self.name}: held map does not stream in the stop")
                    entry["stream_from"] = stop["index"]
                    entry["done_at"] = stop["index"]
                    entry["stop_done"] = done

    def advance_to_stream_idle(self):
        """Feed samples until every map that has ended is surely out."""
        done = [entry["done_at"] + 1 for entry in self.branches[0].done_at]
        self.advance(max(done + [self.index]))

    def advance_to_map_close(self):
        """Feed samples up to the dump that drains the first block after the
        current map, which opens new banks and starts the detector's last pass."""
        self.advance_to_map_end()
        self.advance(self.index + BLOCK_SAMPLES + 1)

    def advance_to_map_end(self):
        """Feed samples up to the last one of the current map's last interval."""
        while True:
            self.advance(self.index + 1)
            model = self.main
            if model.block_sample or model.block_index:
                self.advance(self.index + self.samples_to_interval())
            current = self.main.current_map
            if current is not None and current["intervals_ended"] == current["count"] - 1:
                return

    # ------------------------------------------------------------------
    # Branches for outcomes that the specification leaves open
    # ------------------------------------------------------------------

    def fork(self, action):
        """Continue with two outcomes: the action applied, and not applied."""
        if len(self.branches) != 1:
            raise RuntimeError(f"{self.name}: fork inside a fork")
        self.group += 1
        self.forked = self.group
        other = Branch(copy.deepcopy(self.main))
        other.maps_seen = self.branches[0].maps_seen
        other.done_at = [entry for entry in other.model.maps if entry.get("done_at", -1) >= self.index]
        self.branches.append(other)
        action(self.main)

    def join(self):
        self.retired.extend(branch.status for branch in self.branches[1:])
        self.branches = self.branches[:1]
        self.forked = None

    # ------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------

    def status_expectation(self, index):
        mask = 0
        value = 0
        widths = ((0, 16), (16, 16), (32, 16), (48, 1))
        for f, (offset, width) in enumerate(widths):
            seen = set()
            for status in [branch.status for branch in self.branches] + self.retired:
                for n in range(index - STATUS_WINDOW, index + 4):
                    if n in status:
                        seen.add(status[n][f])
            if len(seen) == 1:
                mask |= ((1 << width) - 1) << offset
                value |= seen.pop() << offset
        return value, mask

    def finish(self, tail=40):
        end = max([self.index] + [record["source"]["done_at"] for record in self.entries
                                  if record["segment"] == self.segment])
        end = max(end, self.ring_free) + tail
        self.advance(end)
        self.clk_event(EV_END, sample=end)
        self.ring_event(EV_RING_END)
        self.advance(end + 400)

        # A set must become pending in the design and the model on the same
        # side of every freeze.
        for update, pending in self.pending_windows:
            crossed = [f for f in self.freezes if update <= f <= pending + 1]
            if crossed:
                raise RuntimeError(f"{self.name}: freeze at {crossed[0]} between update {update} and {pending}")

    def write(self, root):
        folder = os.path.join(root, self.folder_name)
        os.makedirs(folder, exist_ok=True)
        header = f"// generated by model/gen_top_cases.py, case {self.name}, seed {self.seed}\n"

        def dump(name, lines):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(header)
                for line in lines:
                    handle.write(line + "\n")

        def event_line(event):
            kind, flags, offset, length, param, value, sample = event
            word = (kind << 152 | flags << 144 | offset << 128 | length << 96
                    | param << 64 | value << 32 | sample)
            return f"{word:040x}"

        dump("samples.hex", [f"{code:02x}" for code in self.samples])
        dump("ring_words.hex", [f"{word:0{(RING_BITS + 3) // 4}x}" for word in self.ring_words])
        dump("clk_events.hex", [event_line(event) for event in self.clk_events])
        dump("ring_events.hex", [event_line(event) for event in self.ring_events])

        cells = []
        info = []
        slots = {}
        for record in self.entries:
            slots[id(record)] = len(info)
            for alternative in (record["cells"], record["alt"]):
                if alternative is None:
                    continue
                flags = MAP_REQUIRED if record["required"] else 0
                if record["alt"] and alternative is record["cells"]:
                    flags |= MAP_HAS_ALT
                cells.extend(f"{cell:08x}" for cell in alternative)
                word = (record["segment"] << 96 | record["group"] << 80 | record["first"] << 48
                        | record["last"] << 16 | flags)
                info.append(f"{word:028x}")
        info.append(f"{MAP_LAST:028x}")
        dump("maps.hex", cells)
        dump("map_info.hex", info)

        lines = []
        for position, index in enumerate(self.captures):
            value, mask = self.fixed_status.get(position) or self.status_expectation(index)
            lines.append(f"{(mask << 49 | value):025x}")
        dump("status.hex", lines)

        if self.stop_case:
            lines = []
            for index, (cycles, flags, record) in sorted(self.stops.items()):
                slot = 0
                if record is not None and record["in_stop"]:
                    flags |= STOP_MAP_DONE
                    slot = slots[id(record)]
                lines.append(f"{flags:04x}{slot:04x}{index:08x}{cycles:08x}")
            lines.append(f"{STOP_LAST:04x}{0:04x}{0:08x}{0:08x}")
            dump("stops.hex", lines)
        return folder


# ----------------------------------------------------------------------------
# Configuration sets
# ----------------------------------------------------------------------------

def steering_set(rng, frequency, code_chip=0, code_fraction=0, prn_index=0, length=16,
                 incoherent_count=1, power_shift=0, rate=37, spacing=BIN_SPACING, code_rate=CODE_RATE):
    rotators = [(rng.getrandbits(32), frequency & MASK32, rate & MASK32, spacing & MASK32)
                for _ in range(8)]
    code_phase = ((code_chip & 0x3FF) << 22) | (code_fraction & 0x3FFFFF)
    return Config(rotators=rotators, code_phase=code_phase, code_rate=code_rate,
                  prn_index=prn_index, length=length, incoherent_count=incoherent_count,
                  power_shift=power_shift)


def bin_frequency(base, bin_index, offset=0):
    return (base + bin_index * BIN_SPACING + offset) & MASK32


BASE_FREQUENCY = (-2 * BIN_SPACING - BIN_SPACING // 2) & MASK32


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

def start(case, config):
    """Power-up: shift the first set and commit it as soon as it is in."""
    case.shift(config)
    case.update()


def scenario_workload(case):
    rng = case.rng
    config = steering_set(rng, BASE_FREQUENCY, code_chip=5, incoherent_count=2, power_shift=1)
    case.point_signal(9, bin_frequency(BASE_FREQUENCY, 2))
    start(case, config)

    # A different peak cell in each interval
    peaks = [(9, 2), (41, 4), (3, 0), (57, 5), (22, 1), (33, 3), (12, 4), (50, 2), (28, 5), (6, 1), (44, 0)]
    for lag, bin_index in peaks:
        case.advance(case.index + case.samples_to_interval())
        case.point_signal(lag, bin_frequency(BASE_FREQUENCY, bin_index))
    case.finish()


def scenario_steering(case):
    rng = case.rng
    first = steering_set(rng, BASE_FREQUENCY, code_chip=1022, code_fraction=0x2AAAAA)
    case.point_signal(20, bin_frequency(BASE_FREQUENCY, 3, 1000))
    case.shift(first)
    case.update()

    # Residuals through the first intervals, one in the freeze cycle itself
    case.advance(case.index + case.samples_to_interval() + 100)
    case.residual(0x11111111, offset=2)
    case.advance(case.index + case.samples_to_freeze() - 1)
    case.residual(0x0F000000, offset=5)
    case.advance(case.index + 1)
    case.residual(0x40000000, at=case.index - 1, offset=0)

    # Chip 700 plus a fraction and a new PRN, committed inside the last block
    second = steering_set(rng, bin_frequency(BASE_FREQUENCY, 0, 5_000_000), code_chip=700,
                          code_fraction=0x1C71C7, prn_index=6)
    case.shift(second, capture=True)
    case.advance(case.ring_free)
    to_freeze = case.samples_to_freeze()
    case.advance(case.index + to_freeze + 3)
    case.update(avoid_freeze=False)
    case.residual(0x7FFFFFFF, offset=3)

    # The intervals without a new set count as missed updates
    case.advance(case.index + 2 * case.samples_to_interval() + 300)
    case.shift(first, capture=True)
    case.advance(case.ring_free + 50)
    case.residual(0xC0000000, offset=4)
    case.update()
    case.advance(case.index + case.samples_to_interval() + 40)
    case.residual(0x00000123, offset=0)
    case.shift(second, capture=True)
    case.finish()


def scenario_settings(case):
    rng = case.rng
    config = steering_set(rng, BASE_FREQUENCY, code_chip=100, incoherent_count=3, power_shift=2)
    case.point_signal(30, bin_frequency(BASE_FREQUENCY, 1))
    case.gap_chance = 0.1
    start(case, config)

    # Count lowered during a three-interval map, then fields at random points
    changes = [
        dict(incoherent_count=1),
        dict(power_shift=9, length=5),
        dict(power_shift=0, length=19, incoherent_count=2, prn_index=17),
        dict(incoherent_count=0, power_shift=4),
        dict(length=17, incoherent_count=1, power_shift=15),
    ]
    for change in changes:
        case.advance(case.index + rng.randrange(0, 400))
        fields = dict(code_chip=rng.randrange(1023), code_fraction=rng.getrandbits(22),
                      prn_index=config.prn_index, length=config.length,
                      incoherent_count=config.incoherent_count, power_shift=config.power_shift)
        fields.update(change)
        config = steering_set(rng, bin_frequency(BASE_FREQUENCY, rng.randrange(6)), **fields)
        case.shift(config)
        case.advance(case.ring_free + rng.randrange(0, 300))
        case.update()

    # A set with other map settings pending just after a map's first epoch,
    # before the detector takes the map's count and shift
    fields = dict(code_chip=rng.randrange(1023), prn_index=config.prn_index, length=config.length,
                  incoherent_count=2, power_shift=3)
    config = steering_set(rng, bin_frequency(BASE_FREQUENCY, 2), **fields)
    case.shift(config)
    case.advance(case.ring_free)
    case.advance(case.index + case.samples_to_interval() + 1)
    case.update()
    case.advance(case.index + 200)
    case.shift(config, capture=True)
    case.finish()


def scenario_stream(case):
    rng = case.rng
    config = steering_set(rng, BASE_FREQUENCY, code_chip=300)
    case.point_signal(44, bin_frequency(BASE_FREQUENCY, 4))
    case.set_tready(1, 128)
    start(case, config)

    # Random backpressure over a few maps
    case.advance(case.index + 3 * 496 + case.samples_to_interval())

    # Hold the sink across two completions, so two maps are dropped
    case.advance(case.index + 5 * BLOCK_SAMPLES)
    case.set_tready(2)
    case.advance(case.index + 496 + case.samples_to_interval() + DETECT_DELAY + 60)
    case.set_tready(1, 200)
    case.advance(case.index + 200)
    case.shift(config, capture=True, capture_shift=True)
    case.advance(case.ring_free)
    case.set_tready(0)
    case.advance(case.index + 2 * 496)
    case.finish()


def scenario_compute_reset(case):
    rng = case.rng
    config = steering_set(rng, BASE_FREQUENCY, code_chip=800)
    case.point_signal(5, bin_frequency(BASE_FREQUENCY, 5))
    case.set_tready(1, 160)
    start(case, config)

    # Mid-interval, with a residual in the first cycle after the reset
    case.advance(case.index + case.samples_to_interval() + 496 + rng.randrange(50, 400))
    resume = case.compute_reset(length=16, offset=rng.randrange(1, 6), steer=0x2468ACE0)
    case.advance(resume + 300)
    case.shift(config, capture=True)

    # While a map streams, so that it is cut short
    case.advance(resume + 2 * 496 + DETECT_DELAY - 60)
    resume = case.compute_reset(length=16, offset=3, steer=0x13579BDF)

    # A longer reset, then the status once tracking again
    case.advance(resume + 2 * 496 + 300)
    resume = case.compute_reset(length=40, offset=2)
    case.advance(resume + 2 * 496 + 300)
    case.shift(config, capture=True)
    case.finish()


def scenario_ring_reset(case):
    rng = case.rng
    config = steering_set(rng, BASE_FREQUENCY, code_chip=50)
    case.point_signal(60, bin_frequency(BASE_FREQUENCY, 0))
    start(case, config)

    # Ring reset alone: the correlator carries on, and the first ring cycle
    # after the reset already shifts
    case.advance(case.index + 496 + rng.randrange(100, 300))
    case.ring_reset(length=4)
    second = steering_set(rng, bin_frequency(BASE_FREQUENCY, 1), code_chip=600, prn_index=3)
    case.shift(second, relative=2)
    case.advance(case.ring_free)
    case.update()
    case.shift(second)

    # Ring reset, then compute reset: nothing is sent again
    case.advance(case.index + 2 * 496)
    case.ring_reset(length=4)
    case.advance(case.ring_free + 30)
    resume = case.compute_reset(length=16, offset=1)
    case.advance(resume + 300)
    case.shift(config, capture=True)
    case.advance(case.ring_free + 10)
    case.update()

    # Both resets together at their minimum lengths
    case.advance(case.index + 3 * 496 + rng.randrange(0, 300))
    case.ring_reset(length=4, at=case.index)
    case.compute_reset(length=16, offset=1, steer=0x55555555)
    case.shift(second, relative=2)
    case.advance(case.ring_free)
    case.update()
    case.shift(second)
    case.advance(case.index + 2 * 496)
    case.shift(second, capture=True)
    case.finish()


def scenario_reset_offsets(case):
    rng = case.rng
    config = steering_set(rng, BASE_FREQUENCY, code_chip=200)
    case.point_signal(16, bin_frequency(BASE_FREQUENCY, 2))
    start(case, config)
    case.advance(case.index + case.samples_to_interval() + 100)

    # Compute reset at successive offsets after an update of the same set
    for offset in (0, 3, 6, 10, 15, 20, 26, 33, 41, 50, 62, 80):
        case.advance(case.index + case.samples_to_interval() + 60)
        case.update(pending=False)
        resume = case.compute_reset(length=16, offset=offset, after_update=True)
        case.advance(resume + 2 * 496 + DETECT_DELAY + case.stream_samples() + 20)

    # An update during the automatic resend is sent after it
    for offset in (0, 2, 4):
        following = steering_set(rng, bin_frequency(BASE_FREQUENCY, offset + 1),
                                 code_chip=900 + offset, prn_index=9 + offset)
        case.shift(following)
        case.advance(case.ring_free + 20)
        resume = case.compute_reset(length=16, offset=1)
        case.update_after_release(resume, offset)
        case.advance(resume + 2 * 496 + DETECT_DELAY + case.stream_samples() + 20)
    case.finish()


def scenario_ring_offsets(case):
    rng = case.rng
    config = steering_set(rng, BASE_FREQUENCY, code_chip=400)
    case.point_signal(36, bin_frequency(BASE_FREQUENCY, 3))
    start(case, config)
    case.advance(case.index + case.samples_to_interval())

    # Ring reset at successive offsets after an update of the loaded set.
    # Below 12 ring cycles the set may or may not have crossed, so both
    # outcomes are expected, and a definite update closes each case.
    for offset in range(12):
        case.advance(case.index + case.samples_to_freeze() + 2)
        taken = case.chain
        case.update(pending=False, avoid_freeze=False)
        case.fork(lambda model: model.set_pending(taken))
        case.ring_reset(length=4, relative=offset)
        config = steering_set(rng, bin_frequency(BASE_FREQUENCY, rng.randrange(6)),
                              code_chip=rng.randrange(1023))
        case.shift(config, relative=2)
        case.advance(case.ring_free)
        to_freeze = case.samples_to_freeze()
        if to_freeze < PENDING_DELAY + 5:
            to_freeze += 16 * BLOCK_SAMPLES
        case.advance(case.index + to_freeze - PENDING_DELAY - 5)
        case.update(avoid_freeze=False)

        # The lags hold chips from before the load for one more interval
        case.advance(case.index + case.samples_to_interval() + 16 * BLOCK_SAMPLES + 40)
        case.join()
    case.advance(case.index + 496)
    case.finish()


def scenario_ring_reset_update(case):
    rng = case.rng
    config = steering_set(rng, BASE_FREQUENCY, code_chip=240)
    case.point_signal(14, bin_frequency(BASE_FREQUENCY, 4))
    start(case, config)
    case.advance(case.index + case.samples_to_interval())

    # Each trial commits the loaded set twice, once before the freeze and once
    # so that its transfer waits for the end of the word send. The ring reset
    # is asserted 33 clk cycles after the freeze strobe, the last cycle in
    # which the request is still seen when the capture is allowed again.
    # Trials lie four intervals and three clk cycles apart, which moves the
    # clk edges 6.8 ns against ring_clk each time, so six trials cover the
    # ring period.
    interval = 16 * BLOCK_SAMPLES
    freeze = case.index + case.samples_to_freeze()
    for trial in range(6):
        case.advance(freeze - 40)
        case.gaps[freeze - 30] = 3
        case.update()
        case.update(at=freeze, pending=False, avoid_freeze=False)
        case.ring_reset(length=5, at=freeze, clocked=SEND_CYCLES)

        # Set in flight captured or lost, then both outcomes joined by a new commit
        case.advance(freeze + 7)
        case.fork(lambda model: model.set_pending(config))
        case.shift(config, relative=2)
        case.advance(case.ring_free)
        case.update()
        case.advance(freeze + 3 * interval + 3 * BLOCK_SAMPLES)
        case.join()
        freeze += 4 * interval
    case.advance(case.index + interval)
    case.finish()


def scenario_status_reset(case):
    rng = case.rng
    config = steering_set(rng, BASE_FREQUENCY, code_chip=610, prn_index=11)
    case.point_signal(40, bin_frequency(BASE_FREQUENCY, 1))
    start(case, config)

    # Compute reset at offsets across one status handshake period, each once
    # the correlator tracks, has missed an update and has finished a map. The
    # status is captured at least four ring cycles into the reset, after any
    # mirror load that the reset overtook, and read while rst_n is still low.
    for offset in range(0, 30, 3):
        while not case.main.tracking:
            case.advance(case.index + 1)
        case.advance(case.index + 850)
        trigger = case.index - 1
        ring = math.ceil((offset * CLK_NS + 4 * RING_NS) / RING_NS)
        case.read_status(trigger, ring)
        length = math.ceil((ring + STATUS_BITS + 6) * RING_NS / CLK_NS)
        case.compute_reset(length=length, offset=offset)
    case.advance(case.index + 600)
    case.finish()


def scenario_status_release(case):
    rng = case.rng
    config = steering_set(rng, BASE_FREQUENCY, code_chip=530, prn_index=24)
    case.point_signal(18, bin_frequency(BASE_FREQUENCY, 2))
    start(case, config)

    # Each trial reads two maps and two missed updates, then holds rst_n low
    # for 10.24 us with a 4-cycle ring reset 4 us into it. The first capture
    # after the release is sampled on the ring_clk rise that follows the given
    # number of falls, counted from the first fall after rst_n rises, so 3 to
    # 7 falls sample it 0.14 to 0.34 us after the rise. Every read after the
    # release must give 0, because the ring reset cleared the copy and the
    # compute reset the counts.
    #
    # The reset length sets the phase of each release against ring_clk. With
    # 1257 cycles all five captures fall between 0.16 and 0.32 us, which
    # those after 4 to 6 falls do at any phase.
    reset_cycles = 1257
    for falls in (3, 4, 5, 6, 7):
        while case.main.map_count < 2 or case.main.missed_count < 2:
            case.advance(case.index + 1)
        case.advance(case.index + 300)
        case.read_status(case.index - 1, 2)
        case.advance(case.ring_free)

        # Both resets, the ring's inside the compute reset
        trigger = case.index - 1
        case.ring_reset(length=4, at=trigger, offset=100)
        resume = case.compute_reset(length=reset_cycles, offset=1)
        if Config.status_word(**case.main.status()) != 0:
            raise RuntimeError(f"{case.name}: status not 0 after the reset at {trigger}")
        case.read_status(resume - 1, falls, exact=0)
        case.advance(case.ring_free)
        case.read_status(case.index - 1, 2, exact=0)
        case.advance(case.ring_free)

        # The ring reset dropped the committed set, so it is committed again
        case.shift(config)
        case.update()
    case.advance(case.index + 300)
    case.finish()


def scenario_scan_reset(case):
    rng = case.rng
    config = steering_set(rng, BASE_FREQUENCY, code_chip=450, prn_index=13, power_shift=1)
    case.point_signal(23, bin_frequency(BASE_FREQUENCY, 4))

    # Flops, SRAMs and their valid flags as the shift left them, then both
    # resets at their minimum lengths. Five maps use both banks of every SRAM.
    case.scan_start(length=16, ring_length=4)
    start(case, config)
    case.advance(case.index + case.samples_to_interval() + 3 * 496)
    case.shift(config, capture=True)
    case.finish()


def long_interval_steps(case, phase):
    rng = case.rng
    config = steering_set(rng, BASE_FREQUENCY, code_chip=77, code_fraction=0x3FFFFF, length=150,
                          rate=0)
    config.rotators = [(phase, frequency, rate, spacing) for _, frequency, rate, spacing in config.rotators]
    case.point_signal(9, bin_frequency(BASE_FREQUENCY, 3))
    case.signal_amplitude = 3.0
    case.noise = 0.0
    start(case, config)

    # Once the long interval runs, a set with a length above the limit is
    # frozen at its end and loaded, and the first map streams meanwhile
    case.advance(case.index + case.samples_to_interval() + 20)
    longest = steering_set(rng, BASE_FREQUENCY, code_chip=78, length=4095, rate=0)
    case.shift(longest)
    case.update()
    case.advance(case.index + case.samples_to_interval() + 10)
    case.finish()


def scenario_long_interval(case):
    # A noise-free signal over 150 blocks drives the peak cell's sums past
    # the 16-bit range at a shift of 0. The rotator phase is chosen so that
    # one sum passes it upwards and another downwards.
    extremes = {}
    for step in range(16):
        phase = step << 28
        trial = Case(case.name, case.seed, case.lags)
        sums = []
        detect = trial.main._detect
        trial.main._detect = lambda interval, banks: (sums.extend(v for bank in banks for cell in bank for v in cell),
                                                      detect(interval, banks))
        long_interval_steps(trial, phase)
        extremes[phase] = (max(sums), min(sums))
        if max(sums) > 32767 and min(sums) < -32768:
            break
    else:
        raise RuntimeError(f"{case.name}: no rotator phase saturates both ways: {extremes}")
    print(f"  rotator phase {phase:08x}: coherent sums from {min(sums)} to {max(sums)}")
    long_interval_steps(case, phase)


def scenario_prn_sweep(case):
    rng = case.rng
    config = steering_set(rng, BASE_FREQUENCY, code_chip=12)
    case.point_signal(27, bin_frequency(BASE_FREQUENCY, 1))
    start(case, config)

    # Every PRN that the other cases leave out, one set after the other, with
    # the signal following the loaded code
    for prn_index in (1, 2, 4, 5, 7, 8, 10, 12, 14, 15, 16, 18, 19, 20, 21, 22, 23, 24,
                      25, 26, 27, 28, 29, 30, 31):
        config = steering_set(rng, BASE_FREQUENCY, code_chip=rng.randrange(1023), prn_index=prn_index)
        case.shift(config)
        case.update()
    case.advance(case.index + 2 * case.samples_to_interval())
    case.finish()


# ----------------------------------------------------------------------------
# Stream stop scenarios
# ----------------------------------------------------------------------------

STOP_CYCLES      = 6000
RING_STOP_CYCLES = 8000          # a whole set shifted in and committed


def stop_map_end(case):
    rng = case.rng
    config = steering_set(rng, BASE_FREQUENCY, code_chip=333, incoherent_count=2, power_shift=1)
    case.point_signal(31, bin_frequency(BASE_FREQUENCY, 2))
    start(case, config)

    # A map's banks are finished only when the first block of the next
    # interval is drained at the dump after it, so nothing streams in a stop
    # after the map's last sample or before that dump
    case.advance_to_map_end()
    case.stop(STOP_CYCLES, quiet=True)
    case.advance(case.index + BLOCK_SAMPLES)
    case.stop(STOP_CYCLES, quiet=True)

    # After that dump the detector's last pass and the whole stream fall in
    # the stop
    case.advance(case.index + 1)
    case.stop(STOP_CYCLES, map_done=True)

    # The same under random backpressure
    case.advance(case.index + 400)
    case.set_tready(1, 96)
    case.advance_to_map_close()
    case.stop(STOP_CYCLES, map_done=True)
    case.advance(case.index + 10)
    case.set_tready(0)

    # Stops inside a block, before a dump, before a freeze and before an
    # epoch
    case.advance(case.index + 150)
    case.stop(STOP_CYCLES)
    case.advance(case.index + BLOCK_SAMPLES - case.main.block_sample)
    case.stop(STOP_CYCLES)
    case.advance(case.index + case.samples_to_freeze())
    case.stop(STOP_CYCLES)
    case.advance(case.index + 1)
    case.advance(case.index + case.samples_to_interval())
    case.stop(STOP_CYCLES)

    # A stop while the map before streams
    case.advance_to_map_close()
    case.advance(case.index + 85)
    case.stop(STOP_CYCLES)
    case.advance_to_map_close()
    case.stop(STOP_CYCLES, map_done=True)
    case.advance(case.index + 200)
    case.finish()


def stop_ring_update(case):
    rng = case.rng
    first = steering_set(rng, BASE_FREQUENCY, code_chip=120)
    case.point_signal(12, bin_frequency(BASE_FREQUENCY, 1))
    start(case, first)
    case.advance_to_map_end()
    case.advance(case.index + 101)

    # A set shifted in and committed in a stop that ends with a freeze sample
    # is frozen there, with a residual from the same stop, and loads at the
    # next epoch
    second = steering_set(rng, bin_frequency(BASE_FREQUENCY, 4), code_chip=640, code_fraction=0x155555,
                          prn_index=7, length=20, incoherent_count=2, power_shift=2)
    case.advance(case.index + case.samples_to_freeze())
    case.stop(RING_STOP_CYCLES)
    case.shift_in_stop(second, offset=3)
    case.update_in_stop(offset=2)
    case.residual_in_stop(0x20000000, offset=300)
    case.advance(case.index + 1)
    case.advance(case.index + case.samples_to_interval())
    case.advance(case.index + 201)

    # A set committed in a stop right after the freeze that took the set
    # before is frozen one interval later. A stop before the epoch loads
    # the one frozen.
    third = steering_set(rng, bin_frequency(BASE_FREQUENCY, 0), code_chip=900, prn_index=20,
                         incoherent_count=1, power_shift=0)
    fourth = steering_set(rng, bin_frequency(BASE_FREQUENCY, 3), code_chip=45, code_fraction=0x3FFFFF,
                          prn_index=30, length=17, incoherent_count=1, power_shift=3)
    case.shift(third)
    case.advance(case.ring_free)
    case.update()
    case.advance(case.index + case.samples_to_freeze() + 1)
    case.stop(RING_STOP_CYCLES)
    case.shift_in_stop(fourth, offset=2)
    case.update_in_stop(offset=2)
    case.advance(case.index + case.samples_to_interval())
    case.stop(STOP_CYCLES)
    case.advance(case.index + 1)
    case.advance(case.index + case.samples_to_interval())
    case.advance(case.index + 1)

    # A stop before a freeze without a pending set: a missed update
    case.advance(case.index + case.samples_to_freeze())
    case.stop(STOP_CYCLES)
    case.advance(case.index + 1 + 2 * 527)
    case.shift(fourth, capture=True)
    case.finish()


def stop_status_read(case):
    rng = case.rng
    config = steering_set(rng, BASE_FREQUENCY, code_chip=505, prn_index=4)
    case.point_signal(40, bin_frequency(BASE_FREQUENCY, 3))
    start(case, config)

    # Once the map finished by the last sample has streamed
    case.advance_to_map_close()
    case.stop(STOP_CYCLES, map_done=True)
    case.read_status_in_stop(offset=450)

    # After a freeze sample without a pending set
    case.advance(case.index + case.samples_to_freeze() + 1)
    case.stop(STOP_CYCLES)
    case.read_status_in_stop(offset=400)

    # Sink held from just after a map's end, so that the next map is
    # dropped; the held one streams in the stop after the read
    case.advance_to_map_close()
    case.advance(case.index + 5)
    case.set_tready(2)
    case.advance_to_map_close()
    case.stop(STOP_CYCLES)
    case.read_status_in_stop(offset=450)
    case.set_tready_in_stop(0, offset=2500)

    # The next map, from the first interval after the held one
    case.advance_to_map_close()
    case.stop(STOP_CYCLES, map_done=True)
    case.read_status_in_stop(offset=450)
    case.advance(case.index + 100)
    case.finish()


def stop_resets(case):
    rng = case.rng
    config = steering_set(rng, BASE_FREQUENCY, code_chip=710, prn_index=9, power_shift=1)
    case.point_signal(22, bin_frequency(BASE_FREQUENCY, 5))
    start(case, config)

    # Compute reset in a stop once the map finished at its start has
    # streamed. The status reads 0 after the release, and the committed set
    # is sent again within the stop.
    case.advance_to_map_close()
    case.stop(STOP_CYCLES, map_done=True)
    case.compute_reset_in_stop(offset=2500, length=16, steer=0x0C0FFEE0)
    case.read_status_in_stop(offset=700)
    case.advance(case.index + 2 * 496 + 100)

    # Compute reset early in a stop, while that map is still in the detector
    case.advance_to_map_close()
    case.stop(STOP_CYCLES)
    case.compute_reset_in_stop(offset=150, length=40)
    case.advance(case.index + 2 * 496 + 100)

    # Ring reset in a stop while a set is pending: the compute side keeps it
    second = steering_set(rng, bin_frequency(BASE_FREQUENCY, 2), code_chip=90, prn_index=21, incoherent_count=2)
    case.shift(second)
    case.advance(case.ring_free)
    while case.samples_to_freeze() < PENDING_DELAY + 80:
        case.advance(case.index + 40)
    case.update()
    case.advance(case.index + PENDING_DELAY + 30)
    case.stop(STOP_CYCLES)
    case.ring_reset_in_stop(offset=5, length=4)
    case.read_status_in_stop(offset=400)
    case.advance(case.index + 3 * 496)

    # Ring reset, then compute reset in one stop: no set is sent again, so
    # no map follows until the next update
    third = steering_set(rng, bin_frequency(BASE_FREQUENCY, 1), code_chip=300, prn_index=2)
    case.shift(third)
    case.advance(case.ring_free)
    case.update()
    case.advance(case.index + 2 * 496)
    case.stop(STOP_CYCLES)
    case.ring_reset_in_stop(offset=5, length=6)
    case.compute_reset_in_stop(offset=1500, length=16)
    case.read_status_in_stop(offset=450)
    case.advance(case.index + 3 * 496)
    case.shift(third, capture=True)
    case.advance(case.ring_free)
    case.update()
    case.advance(case.index + 3 * 496)
    case.finish()


STOP_SCENARIOS = {
    "map_end":     (stop_map_end, 21),
    "ring_update": (stop_ring_update, 22),
    "status_read": (stop_status_read, 23),
    "resets":      (stop_resets, 24),
}


SCENARIOS = {
    "workload":          (scenario_workload, 1),
    "steering":          (scenario_steering, 2),
    "settings":          (scenario_settings, 3),
    "stream":            (scenario_stream, 4),
    "compute_reset":     (scenario_compute_reset, 5),
    "ring_reset":        (scenario_ring_reset, 6),
    "reset_offsets":     (scenario_reset_offsets, 7),
    "ring_offsets":      (scenario_ring_offsets, 8),
    "long_interval":     (scenario_long_interval, 9),
    "prn_sweep":         (scenario_prn_sweep, 10),
    "ring_reset_update": (scenario_ring_reset_update, 11),
    "status_reset":      (scenario_status_reset, 12),
    "status_release":    (scenario_status_release, 14),
    "scan_reset":        (scenario_scan_reset, 13),
}


def main():
    parser = argparse.ArgumentParser(description="Generate the top testbench cases.")
    parser.add_argument("names", nargs="*")
    parser.add_argument("--out")
    parser.add_argument("--lags", type=int, default=lags_per_tile())
    parser.add_argument("--stop", action="store_true",
                        help="stream stop cases, written to tests/cases/stream_stop unless --out is given")
    arguments = parser.parse_args()
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    scenarios = STOP_SCENARIOS if arguments.stop else SCENARIOS
    if arguments.out is None:
        arguments.out = os.path.join(cases, "stream_stop") if arguments.stop else cases
    for name in arguments.names or list(scenarios):
        scenario, seed = scenarios[name]
        case = Case(name, seed, arguments.lags)
        if arguments.stop:
            case.folder_name = name
            case.stop_case = True
        scenario(case)
        folder = case.write(arguments.out)
        print(f"{name}: {case.index} samples, {len(case.entries)} maps, "
              f"{sum(1 for e in case.entries if e['alt'])} with two outcomes, "
              f"{len(case.captures)} captures -> {os.path.relpath(folder)}")
        for position, index in enumerate(case.captures):
            value, mask = case.fixed_status.get(position) or case.status_expectation(index)
            shown = []
            for name_, offset, width in (("missed", 0, 16), ("overflow", 16, 16), ("maps", 32, 16), ("tracking", 48, 1)):
                field = (1 << width) - 1
                shown.append(f"{name_} {(value >> offset) & field}" if (mask >> offset) & field == field else f"{name_} -")
            print(f"  capture at sample {index}: " + ", ".join(shown))


if __name__ == "__main__":
    main()

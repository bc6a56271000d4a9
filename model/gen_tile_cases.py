#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_tile_cases.py : stimulus and expected drains for the tile testbench
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ddm_model import BLOCK_SAMPLES, BINS, CodeGenerator, TileModel  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEED = 1
MAX_STROBES = 4096
MAX_WORDS = 256
MAX_DRAIN_WORDS = 8192
MAX_RESETS = 4


def lags_per_tile():
    text = open(os.path.join(ROOT, "rtl", "ddm_pkg.sv")).read()
    return int(re.search(r"LAGS_PER_TILE\s*=\s*(\d+)", text).group(1))


# ----------------------------------------------------------------------------
# Scenario builder
# ----------------------------------------------------------------------------

class Scenario:

    def __init__(self, rng, prn_index, code_rate):
        self.rng = rng
        self.cycle = 0
        self.resets = []
        self.strobes = []
        self.words = []
        self.code = CodeGenerator()
        self.code.load(prn_index, rng.getrandbits(32), code_rate)
        self.samples_in_block = 0

    def reset(self, length, offset=0):
        self.resets.append((self.cycle + offset, length))

    def idle(self, cycles):
        self.cycle += cycles

    def word(self, value, gap=1):
        self.words.append((self.cycle, value))
        self.cycle += gap

    def sample(self, gap=6, i=None, q=None, code=None, epoch=False, dump=None):
        if dump is None:
            dump = self.samples_in_block == 0
        self.samples_in_block = (self.samples_in_block + 1) % BLOCK_SAMPLES
        if i is None:
            i = self.rng.randrange(4)
        if q is None:
            q = self.rng.randrange(4)
        chip = self.code.chip()
        self.code.advance()
        if code is None:
            code = chip
        self.strobes.append(dict(cycle=self.cycle, i=i, q=q, code=code, dump=dump, epoch=epoch))
        self.cycle += gap

    def block(self, epoch=False, gaps=(6,), **fields):
        for n in range(BLOCK_SAMPLES):
            self.sample(gap=self.rng.choice(gaps), epoch=epoch and n == 0, **fields)


def random_words(rng):
    return [rng.getrandbits(32) for _ in range(8)]


def steady_words(rng):
    # Rotator A fully random, rotator B slow enough to keep neighbouring bins apart
    return (random_words(rng)[:4]
            + [rng.getrandbits(32), 0x01000000 + rng.getrandbits(20), 0x00001000, 0x00800000])


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def test_arithmetic(rng):
    scenario = Scenario(rng, prn_index=rng.randrange(32), code_rate=0x40000000 - 0x01234567)
    scenario.reset(20)
    scenario.idle(20)

    # Block 0 unloaded, words sent during it
    for n in range(BLOCK_SAMPLES):
        scenario.sample()
        if n == 2:
            for word in steady_words(rng):
                scenario.words.append((scenario.cycle + len(scenario.words) % 8, word))

    # Loaded at the first epoch, run on through a second epoch without words
    scenario.block(epoch=True)
    for _ in range(10):
        scenario.block()
    scenario.block(epoch=True)
    for _ in range(3):
        scenario.block()

    # New words, reload at the next epoch
    for n in range(BLOCK_SAMPLES):
        scenario.sample()
        if n == 10:
            for k, word in enumerate(random_words(rng)):
                scenario.words.append((scenario.cycle + 2 * k, word))
    scenario.block(epoch=True)
    for _ in range(6):
        scenario.block()
    scenario.sample()
    scenario.idle(6 * 20 * BINS)
    return scenario


def test_chain(rng):
    scenario = Scenario(rng, prn_index=rng.randrange(32), code_rate=0x3C000000)
    gaps = (6, 6, 7, 8, 11)
    scenario.reset(16)
    scenario.idle(16)

    # Twelve words from the first cycle after the reset
    burst = random_words(rng) + random_words(rng)[:4]
    for word in burst:
        scenario.word(word, gap=rng.choice((1, 1, 2, 5)))
    scenario.idle(9)
    scenario.block(gaps=gaps)
    scenario.block(epoch=True, gaps=gaps)
    scenario.block(gaps=gaps)

    # Epoch without new words keeps the rotators running
    scenario.block(epoch=True, gaps=gaps)
    scenario.block(gaps=gaps)

    # Three new words, loaded with the five kept ones
    for n in range(BLOCK_SAMPLES):
        scenario.sample(gap=rng.choice(gaps))
        if n == 20:
            for k, word in enumerate(random_words(rng)[:3]):
                scenario.words.append((scenario.cycle + 1 + 2 * k, word))
    scenario.block(epoch=True, gaps=gaps)
    scenario.block(gaps=gaps)

    # Words right before and right after the epoch window
    for n in range(BLOCK_SAMPLES):
        scenario.sample(gap=6)
        if n == BLOCK_SAMPLES - 2:
            scenario.words.append((scenario.cycle + 4, rng.getrandbits(32)))
    epoch_cycle = scenario.cycle
    scenario.words.append((epoch_cycle + 7, rng.getrandbits(32)))
    scenario.block(epoch=True)
    scenario.block(epoch=True, gaps=gaps)

    # Full-scale blocks, both rotators at table index 32, I = Q = -3
    for word in [32 << 24, 0, 0, 0] * 2:
        scenario.word(word, gap=3)
    scenario.idle(5)
    scenario.block(epoch=True, i=3, q=3, code=1)
    for code in (1, 1, 0, 0):
        scenario.block(i=3, q=3, code=code)
    scenario.sample()
    scenario.idle(6 * 20 * BINS)
    return scenario


def test_reset(rng):
    scenario = Scenario(rng, prn_index=rng.randrange(32), code_rate=0x42000000)
    scenario.reset(24)
    scenario.idle(24)

    # First strobe after the reset is a dump
    for n in range(BLOCK_SAMPLES):
        scenario.sample()
        if n == 3:
            for k, word in enumerate(steady_words(rng)):
                scenario.words.append((scenario.cycle + k, word))
    for _ in range(2):
        scenario.block(epoch=True)
        scenario.block()

    # Reset in the middle of a drain, released on a strobe in mid-block
    for n in range(BLOCK_SAMPLES):
        scenario.sample()
        if n == 7:
            scenario.reset(42)
    for n in range(13):
        scenario.sample()

    # Words after the reset, loaded one block later
    for n in range(BLOCK_SAMPLES - 13):
        scenario.sample()
        if n == 2:
            for k, word in enumerate(steady_words(rng)):
                scenario.words.append((scenario.cycle + k, word))
    scenario.block(epoch=True)
    scenario.block()
    scenario.block(epoch=True)

    # Minimum-length reset released on a dump, epoch there without new words
    for n in range(BLOCK_SAMPLES - 2):
        scenario.sample()
    scenario.reset(16, offset=-4)
    scenario.sample()
    scenario.sample()
    scenario.block(epoch=True)
    scenario.block()
    scenario.sample()
    scenario.idle(6 * 20 * BINS)
    return scenario


def test_sweep(rng):
    scenario = Scenario(rng, prn_index=rng.randrange(32), code_rate=0x3E000000)
    scenario.reset(16)
    scenario.idle(16)

    # Both rotators on random words for many blocks, so that an error in the
    # low bits of a frequency or rate grows until it moves a table index
    for reload in range(2):
        for n in range(BLOCK_SAMPLES):
            scenario.sample()
            if n == 4:
                for k, word in enumerate(random_words(rng)):
                    scenario.words.append((scenario.cycle + k, word))
        scenario.block(epoch=True)
        for _ in range(33):
            scenario.block()
    scenario.sample()
    scenario.idle(6 * 20 * BINS)
    return scenario


TESTS = dict(arithmetic=test_arithmetic, chain=test_chain, reset=test_reset, sweep=test_sweep)


# ----------------------------------------------------------------------------
# Expected values
# ----------------------------------------------------------------------------

def in_reset(scenario, cycle):
    return any(start <= cycle < start + length for start, length in scenario.resets)


def simulate(scenario, lags):
    tile = TileModel(lags)
    events = []
    for start, length in scenario.resets:
        events.append((start, 0, "reset", None))
    for index, strobe in enumerate(scenario.strobes):
        events.append((strobe["cycle"], 1, "strobe", index))
    for index, (cycle, _) in enumerate(scenario.words):
        events.append((cycle, 2, "word", index))
    events.sort()

    east_codes = [0] * len(scenario.strobes)
    displaced = [None] * len(scenario.words)
    dumps = []
    for cycle, _, kind, index in events:
        if kind == "reset":
            tile.reset()
        elif kind == "strobe":
            strobe = scenario.strobes[index]
            if in_reset(scenario, cycle):
                continue
            east_codes[index] = tile.sample(strobe["i"], strobe["q"], strobe["code"],
                                            strobe["dump"], strobe["epoch"])
            if strobe["dump"]:
                dumps.append(cycle)
        else:
            if in_reset(scenario, cycle):
                raise ValueError(f"word in reset at cycle {cycle}")
            displaced[index] = tile.word(scenario.words[index][1])
    return tile, east_codes, displaced, dumps


def check_scenario(scenario, lags, dumps):
    cycles = [strobe["cycle"] for strobe in scenario.strobes]
    if any(later - earlier < 6 for earlier, later in zip(cycles, cycles[1:])):
        raise ValueError("strobes closer than six cycles")
    word_cycles = sorted(cycle for cycle, _ in scenario.words)
    if len(set(word_cycles)) != len(word_cycles):
        raise ValueError("two words in one cycle")
    for strobe in scenario.strobes:
        if strobe["epoch"] and any(strobe["cycle"] - 1 <= cycle <= strobe["cycle"] + 6 for cycle in word_cycles):
            raise ValueError(f"word inside the epoch window at cycle {strobe['cycle']}")
    for cycle in word_cycles:
        if any(start - 2 <= cycle < start + length for start, length in scenario.resets):
            raise ValueError(f"word next to a reset at cycle {cycle}")
    for earlier, later in zip(dumps, dumps[1:]):
        if later - earlier < 11 + BINS * lags:
            raise ValueError("drains overlap")
    if len(scenario.strobes) > MAX_STROBES or len(scenario.words) > MAX_WORDS:
        raise ValueError("scenario too long for the testbench memories")
    if len(scenario.resets) > MAX_RESETS:
        raise ValueError("too many resets")


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_case(name, scenario, lags, seed, folder):
    tile, east_codes, displaced, dumps = simulate(scenario, lags)
    check_scenario(scenario, lags, dumps)
    drain_words = sum(len(block["words"]) for block in tile.drains)
    if drain_words > MAX_DRAIN_WORDS:
        raise ValueError("too many drained words")
    if len(tile.drains) != len(dumps):
        raise ValueError("drain count differs from dump count")

    os.makedirs(folder, exist_ok=True)
    title = f"// tile_{name}: written by model/gen_tile_cases.py, seed {seed}\n"

    cycles = scenario.cycle + 8
    control = [lags, cycles, len(scenario.strobes), len(scenario.words), len(tile.drains),
               len(scenario.resets)]
    for start, length in scenario.resets:
        control += [start, length]
    with open(os.path.join(folder, "control.hex"), "w") as out:
        out.write(title)
        out.writelines(f"{value:08x}\n" for value in control)

    with open(os.path.join(folder, "strobes.hex"), "w") as out:
        out.write(title)
        for strobe, east_code in zip(scenario.strobes, east_codes):
            flags = (east_code << 7 | strobe["i"] << 5 | strobe["q"] << 3 | strobe["code"] << 2
                     | int(strobe["dump"]) << 1 | int(strobe["epoch"]))
            out.write(f"{strobe['cycle'] << 8 | flags:08x}\n")

    with open(os.path.join(folder, "words.hex"), "w") as out:
        out.write(title)
        for (cycle, value), expected in zip(scenario.words, displaced):
            known = int(expected is not None)
            out.write(f"{cycle:08x}{value:08x}{known:08x}{expected or 0:08x}\n")

    with open(os.path.join(folder, "drains.hex"), "w") as out:
        out.write(title)
        for block in tile.drains:
            for i_sum, q_sum in block["words"]:
                value = int(block["epoch"]) << 20 | (i_sum & 0x3FF) << 10 | (q_sum & 0x3FF)
                out.write(f"{value:06x}\n")
    return dict(cycles=cycles, strobes=len(scenario.strobes), words=len(scenario.words),
                drains=len(tile.drains))


def main():
    parser = argparse.ArgumentParser(description="write the tile testbench cases")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()

    lags = lags_per_tile()
    for number, (name, build) in enumerate(TESTS.items()):
        rng = random.Random(arguments.seed * 1000 + number)
        summary = write_case(name, build(rng), lags, arguments.seed,
                             os.path.join(arguments.out, f"tile_{name}"))
        print(f"tile_{name}: {summary}")


if __name__ == "__main__":
    main()

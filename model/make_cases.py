#!/usr/bin/env python3
"""Writes the bench vectors tests/cases/NAME.stim and NAME.exp from the reference model."""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import irr_model as irr  # noqa: E402
from irr_model import (  # noqa: E402
    COLUMNS, NO_RETURN, TERMS, Config, IrrModel, beat, check, core_reset, ctrl_reset, drain, encode_beat, end,
    pack_weights, point_ready_always, point_ready_burst, point_ready_random, write,
)

ROOT = Path(__file__).resolve().parent.parent
COMMAND = "python3 model/make_cases.py"
PROFILE_GAP = 24
SETTLE = irr.SETTLE_CYCLES

ENABLE_ALL = irr.CTRL_ENABLE | irr.CTRL_PROFILE_IRQ | irr.CTRL_FRAMING_IRQ


# NEIGHBOR_RADIUS of the design (the top module's default); --radius sets another.
RADIUS = 1


def config_registers(b0, b1, b2, h, weights, gain, tol, nr_cost, gap_cost):
    return {
        irr.REG_BAND_B0: b0 & 0xFFFF,
        irr.REG_BAND_B1: b1 & 0xFFFF,
        irr.REG_BAND_B2: b2 & 0xFFFF,
        irr.REG_BAND_H: h & 0xFFFF,
        irr.REG_WEIGHTS: pack_weights(*weights),
        irr.REG_MIRROR: (gain & 0xFF) | ((tol & 0xFFFF) << 16),
        irr.REG_NORETURN: (nr_cost & 0x7FFF) | ((gap_cost & 0xFF) << 16),
    }


# weights in the order band, nbr, temp, mirror, int, width, jump
CONFIG_MAIN = config_registers(30720, -600, 900, 1536, (2, 4, 2, 6, 3, 3, 1), 96, 192, 1400, 64)
CONFIG_GAPS = config_registers(27200, 520, -700, 1920, (3, 3, 1, 9, 2, 4, 2), -80, 160, 1800, 96)
CONFIG_NARROW = config_registers(29440, -600, 900, 512, (4, 2, 1, 5, 4, 2, 1), 96, 256, 1200, 40)
CONFIG_JUMPY = config_registers(30720, -600, 900, 1536, (1, 6, 3, 8, 2, 1, 3), 64, 128, 2400, 150)
CONFIG_FLAT = config_registers(32000, 0, 0, 3200, (2, 5, 0, 4, 5, 5, 2), -40, 96, 900, 20)
CONFIG_CLOSE = config_registers(30720, -600, 900, 1536, (1, 2, 0, 0, 1, 1, 0), 96, 192, 1200, 150)

# Bands far outside the row range. Along the profile the lower edge center(c) - H runs from 65487 through 2^17 to
# beyond 2^18 (rise), from 65487 down to -196274 (fall), and from -64 to above 65535 (cross).
CONFIG_RISE = config_registers(0xFFFF, 32767, 32767, 48, (8, 2, 1, 3, 2, 2, 1), 96, 192, 4000, 64)
CONFIG_FALL = config_registers(0xFFFF, -32768, -32768, 48, (8, 2, 1, 3, 2, 2, 1), 96, 192, 4000, 64)
CONFIG_CROSS = config_registers(0, 32767, 0, 64, (8, 2, 1, 3, 2, 2, 1), 96, 192, 4000, 64)


def configure(registers, control=ENABLE_ALL | irr.CTRL_APPLY):
    items = [write(address, value) for address, value in sorted(registers.items())]
    items.append(write(irr.REG_CTRL, control))
    return items


# Synthetic laser line

class Scene:
    """A machined part moving under the profiler: grooves, a bump and a step on a tilted, curved plane."""

    def __init__(self, rng, registers, gain=None, tol=None, spurious=0.10, occlusions=8, drift=1, clutter=0.0):
        self.rng = rng
        self.geometry = Config.from_bank(registers)
        self.gain = self.geometry.gain if gain is None else gain
        self.tol = self.geometry.tol if tol is None else tol
        self.spurious = spurious
        self.occlusions = occlusions
        self.drift = drift
        self.clutter = clutter
        self.primary = {}

    def surface(self, t, c):
        shift = self.drift * t
        pixels = 2.5 * math.sin(2 * math.pi * (c + 3 * t) / 170.0)
        pixels += 18.0 * math.exp(-((c - 650 - 2 * shift) / 45.0) ** 2)
        pixels -= self.trapezoid(c - 300 - shift, 55.0, 14, 70)
        pixels += self.trapezoid(c - 120 + shift, 30.0, 6, 25)
        pixels += 40.0 * min(max((c - 880 - shift) / 8.0, 0.0), 1.0)
        return irr.band_center(self.geometry, c) + 64.0 * pixels

    @staticmethod
    def trapezoid(x, depth, wall, floor):
        half = floor / 2.0
        distance = abs(x)
        if distance <= half:
            return depth
        if distance <= half + wall:
            return depth * (half + wall - distance) / wall
        return 0.0

    def slope(self, t, c):
        reference = self.primary.get(t - 2)
        if reference is not None and reference[c - 1] is not None and reference[c + 1] is not None:
            return reference[c + 1] - reference[c - 1]
        source = t - 2 if t >= 2 else t
        return round(self.surface(source, c + 1)) - round(self.surface(source, c - 1))

    def occluded_columns(self):
        hidden = set()
        for _ in range(self.occlusions):
            start = self.rng.randrange(COLUMNS)
            hidden.update(range(start, min(COLUMNS, start + self.rng.randint(1, 12))))
        return hidden

    def close_candidate(self, row, intensity, width):
        rng = self.rng
        near = min(max(row + rng.randint(-2048, 2048), 0), 0xFFFE)
        brightness = min(max(intensity + rng.randint(-80, 80), 0), 1023)
        return (near, brightness, min(max(width + rng.randint(-2, 2), 0), 63))

    def spurious_candidate(self, c):
        rng = self.rng
        row = round(irr.band_center(self.geometry, c)) + rng.randint(-200 * 64, 200 * 64)
        return (min(max(row, 0), 0xFFFE), rng.randint(150, 1023), rng.randint(1, 20))

    def profile(self, t):
        """Return the 1,024 beats of sensor profile t, with markers."""
        rng = self.rng
        hidden = self.occluded_columns()
        rows = [None] * COLUMNS
        words = []
        for c in range(COLUMNS):
            candidates = []
            steep = 0
            if 1 <= c <= COLUMNS - 2:
                steep = abs(round(self.surface(t, c + 1)) - round(self.surface(t, c - 1)))
            if c not in hidden:
                row = min(max(round(self.surface(t, c)) + rng.randint(-12, 12), 0), 0xFFFE)
                rows[c] = row
                if steep >= 192:
                    intensity, width = rng.randint(300, 520), rng.randint(10, 16)
                else:
                    intensity, width = rng.randint(480, 900), rng.randint(4, 9)
                candidates.append((row, intensity, width))

                if 1 <= c <= COLUMNS - 2 and steep >= 192 and rng.random() < 0.85:
                    offset = (self.gain * self.slope(t, c)) >> 6
                    reflection = row + offset + rng.randint(-self.tol // 2, self.tol // 2)
                    if rng.random() < 0.04:
                        brightness = intensity
                    else:
                        brightness = int(intensity * rng.uniform(0.75, 0.98))
                    candidates.append((min(max(reflection, 0), 0xFFFE), brightness, rng.randint(2, 4)))

                if self.clutter:
                    while len(candidates) < 3 and rng.random() < self.clutter:
                        candidates.append(self.close_candidate(row, intensity, width))

            chance = 0.4 if c in hidden else self.spurious
            while len(candidates) < 3 and rng.random() < chance:
                candidates.append(self.spurious_candidate(c))
                chance /= 5

            words.append(self.pack(c, candidates))
        self.primary[t] = rows
        return words

    def pack(self, c, candidates):
        rng = self.rng
        slots = [None, None, None]
        for candidate, slot in zip(candidates, rng.sample(range(3), 3)):
            slots[slot] = candidate
        rows, intensity, width, valid = [], [], [], 0
        for k, candidate in enumerate(slots):
            if candidate is None:
                filler = rng.randrange(0xFFFF)
                if rng.random() < 0.1:
                    filler = NO_RETURN
                    valid |= 1 << k
                candidate = (filler, rng.randrange(1024), rng.randrange(64))
            else:
                valid |= 1 << k
            rows.append(candidate[0])
            intensity.append(candidate[1])
            width.append(candidate[2])
        return encode_beat(c, c == 0, c == COLUMNS - 1, rows, intensity, width, valid, rng.randrange(2))


def with_markers(word, index=None, start=None, end_marker=None):
    if index is not None:
        word = (word & ~(0x3FF << 96)) | ((index & 0x3FF) << 96)
    if start is not None:
        word = (word & ~(1 << 106)) | (int(start) << 106)
    if end_marker is not None:
        word = (word & ~(1 << 107)) | (int(end_marker) << 107)
    return word


def with_intensity(word, k, value):
    shift = 32 * k + 16
    return (word & ~(0x3FF << shift)) | ((value & 0x3FF) << shift)


def near_ties(words, registers, rng, margin=2, radius=None):
    """Retune intensities so that the two best candidates of each column differ by at most margin in node cost.

    With the temporal, mirror and jump weights at 0 and W_int at 1, every column is decided by its own node costs
    alone, and a change of one unit in any term of the two leading candidates can move the point. A column whose
    other terms differ by more than the intensity term can make up is left as it is.
    """
    radius = RADIUS if radius is None else radius
    cfg = Config.from_bank(registers)
    if any(cfg.weights[name] for name in ("temp", "mirror", "jump")) or cfg.weights["int"] != 1:
        raise ValueError("near ties need W_temp, W_mirror and W_jump at 0 and W_int at 1")
    columns = [irr.decode_beat(word).column for word in words]
    history = [NO_RETURN] * COLUMNS
    tuned = list(words)
    for c, column in enumerate(columns):
        nodes = irr.node_costs(cfg, columns, c, history, False, radius)
        ranked = sorted((nodes[k], k) for k in range(3) if column.valid[k])
        if len(ranked) < 2:
            continue
        first, second = ranked[0][1], ranked[1][1]
        rest = [nodes[k] - ((1023 - column.intensity[k]) >> 2) for k in range(3)]
        offset = rest[first] - rest[second] + rng.randint(-margin, margin)
        low, high = max(0, -offset), min(255, 255 - offset)
        if low > high:
            continue
        term = rng.randint(low, high)
        for k, value in ((first, term), (second, term + offset)):
            tuned[c] = with_intensity(tuned[c], k, max(1023 - 4 * value - rng.randint(0, 3), 0))
    return tuned


def beats(words, first_gap=PROFILE_GAP):
    return [beat(word, first_gap if i == 0 else 0) for i, word in enumerate(words)]


def settled_checks(*pairs):
    return [check(address, value, SETTLE if i == 0 else 0) for i, (address, value) in enumerate(pairs)]


def counter_checks(profiles=None, framing=None, interrupts=None):
    return settled_checks(
        (irr.REG_CNT_PROFILES, profiles),
        (irr.REG_CNT_FRAMING, framing),
        (irr.REG_CNT_NORETURN, None),
        (irr.REG_INT_STATUS, interrupts),
        (irr.REG_STATUS, 0),
    )


# Cases

def case_workload():
    rng = random.Random(0x1A5E)
    scene = Scene(rng, CONFIG_MAIN)
    items = configure(CONFIG_MAIN)
    items.append(point_ready_always())
    for t in range(10):
        items += beats(scene.profile(t))
    items.append(drain())
    items += counter_checks(profiles=10, framing=0, interrupts=irr.INT_PROFILE)
    return items


def case_gaps():
    rng = random.Random(0x6A95)
    scene = Scene(rng, CONFIG_GAPS, spurious=0.14)
    items = configure(CONFIG_GAPS)
    items.append(point_ready_random(0x5EED1234, 25))
    profile_gaps = [24, 32, 0, 27, 5, 30, 13, 25, 0, 29]
    burst_delays = [0, 2, 9, 15, 40, 333, 700, 1010]
    for t, first_gap in enumerate(profile_gaps):
        if t >= 3:
            items.append(point_ready_burst(20, burst_delays[t - 3]))
        words = scene.profile(t)
        for i, word in enumerate(words):
            gap = first_gap if i == 0 else 0
            if i and rng.random() < 0.01:
                gap = rng.randint(1, 4)
            items.append(beat(word, gap))
    items.append(point_ready_burst(20, burst_delays[-1]))
    items.append(drain())
    items += counter_checks(profiles=10, framing=0, interrupts=irr.INT_PROFILE)
    return items


def case_framing():
    rng = random.Random(0xF4A3)
    scene = Scene(rng, CONFIG_MAIN)
    items = configure(CONFIG_MAIN)
    t = 0

    def next_profile():
        nonlocal t
        words = scene.profile(t)
        t += 1
        return words

    # whole profile
    items += beats(next_profile())

    # end marker early at column 600, the rest of the sensor profile is discarded
    words = next_profile()
    words[600] = with_markers(words[600], end_marker=True)
    items += beats(words)

    items += beats(next_profile())

    # end marker missing at column 1023, then beats while searching
    words = next_profile()
    words[1023] = with_markers(words[1023], end_marker=False)
    items += beats(words)
    stray = next_profile()
    items.append(beat(with_markers(stray[5], start=True), 3))
    items.append(beat(stray[1023]))
    items.append(beat(with_markers(stray[0], start=False)))

    # wrong column index: column 300 is skipped
    words = next_profile()
    items += beats(words[:300] + words[301:])

    # start marker with its own index at column 410
    words = next_profile()
    words[410] = with_markers(words[410], start=True)
    items += beats(words)

    # start beat in mid-profile: held through the fill, then column 0 of the next profile
    interrupted = next_profile()
    following = next_profile()
    items += beats(interrupted[:500] + following)

    # mismatch at column 0 after a completed profile
    words = next_profile()
    items.append(beat(with_markers(words[0], start=False), PROFILE_GAP))
    items.append(beat(with_markers(words[1], start=True, index=2)))
    items += beats(words)

    # column 1023 replaced by the next start beat
    words = next_profile()
    following = next_profile()
    items += beats(words[:1023] + following)

    items.append(drain())
    items += counter_checks(profiles=11, framing=7, interrupts=irr.INT_PROFILE | irr.INT_FRAMING)
    items.append(write(irr.REG_INT_STATUS, irr.INT_PROFILE | irr.INT_FRAMING))
    items.append(check(irr.REG_INT_STATUS, 0))
    return items


def case_config():
    rng = random.Random(0xC0F1)
    scene = Scene(rng, CONFIG_MAIN)
    items = settled_checks(
        (irr.REG_ID, irr.ID_VALUE),
        (irr.REG_CTRL, 0),
        (irr.REG_BAND_B0, 0x8000),
        (irr.REG_WEIGHTS, 0x1111111),
        (irr.REG_MIRROR, 0x00800040),
        (irr.REG_NORETURN, 0x00400400),
    )
    items += configure(CONFIG_MAIN)
    t = 0

    def next_profile():
        nonlocal t
        words = scene.profile(t)
        t += 1
        return words

    items += beats(next_profile())
    items += beats(next_profile())

    # staging writes after apply have no effect without a new apply
    staged = [write(address, value) for address, value in sorted(CONFIG_JUMPY.items())]
    items += staged
    items.append(check(irr.REG_WEIGHTS, CONFIG_JUMPY[irr.REG_WEIGHTS]))
    items.append(check(irr.REG_CTRL, ENABLE_ALL))
    items += beats(next_profile())
    items.append(write(irr.REG_CTRL, ENABLE_ALL | irr.CTRL_APPLY))

    # apply in mid-profile takes effect at the next profile
    words = beats(next_profile())
    middle = configure(CONFIG_NARROW)
    items += words[:500] + middle + words[500:]

    # a set written across a profile start takes effect together, after its apply
    split = sorted(CONFIG_FLAT.items())
    words = beats(next_profile())
    items += words[:300] + [write(a, v) for a, v in split[:2]] + words[300:]
    words = beats(next_profile())
    items += words[:600] + configure(dict(split[2:])) + words[600:]
    items += beats(next_profile())

    # history clear between profiles
    items.append(write(irr.REG_CTRL, ENABLE_ALL | irr.CTRL_CLEAR))
    items.append(check(irr.REG_STATUS, 0x2))
    items.append(check(irr.REG_CTRL, ENABLE_ALL))
    items += beats(next_profile())

    # history clear and enable cleared in mid-profile, enable set again while searching
    words = beats(next_profile())
    disable = write(irr.REG_CTRL, irr.CTRL_PROFILE_IRQ | irr.CTRL_FRAMING_IRQ | irr.CTRL_CLEAR)
    items += words[:700] + [disable] + words[700:]
    items.append(check(irr.REG_STATUS, 0x2, SETTLE))
    items.append(write(irr.REG_CTRL, ENABLE_ALL))
    stray = next_profile()
    items.append(beat(stray[17], PROFILE_GAP))
    items += beats(next_profile())
    items += beats(next_profile())

    items.append(drain())
    items += counter_checks(profiles=11, framing=0, interrupts=irr.INT_PROFILE)

    # control reset alone: defaults, counters 0, then enable without apply
    items.append(ctrl_reset(8))
    items.append(check(irr.REG_ID, irr.ID_VALUE))
    items.append(check(irr.REG_CTRL, 0))
    for address, value in sorted(irr.STAGING_RESET.items()):
        items.append(check(address, value))
    items += counter_checks(profiles=0, framing=0, interrupts=0)
    items.append(write(irr.REG_CTRL, ENABLE_ALL))
    items += beats(next_profile())

    # close candidates at full resolution in near ties
    cluttered = Scene(rng, CONFIG_MAIN, clutter=0.9)
    items += configure(CONFIG_CLOSE)
    for s in range(3):
        items += beats(near_ties(cluttered.profile(s), CONFIG_CLOSE, rng))

    # bands whose lower edge leaves the row range, each applied for one profile
    for s, registers in enumerate((CONFIG_RISE, CONFIG_FALL, CONFIG_CROSS)):
        items += configure(registers)
        items += beats(cluttered.profile(3 + s))

    items.append(drain())
    items += counter_checks(profiles=7, framing=0, interrupts=irr.INT_PROFILE)
    return items


def case_core_reset():
    rng = random.Random(0xC0AE)
    scene = Scene(rng, CONFIG_MAIN)
    items = configure(CONFIG_MAIN)
    t = 0

    def next_profile():
        nonlocal t
        words = scene.profile(t)
        t += 1
        return words

    items += beats(next_profile())
    items += beats(next_profile())

    # reset at column 400 while the previous profile is still being sent
    words = beats(next_profile())
    items += words[:400]
    items.append(core_reset(8))
    items.append(check(irr.REG_ID, irr.ID_VALUE))
    items.append(check(irr.REG_BAND_B0, CONFIG_MAIN[irr.REG_BAND_B0]))
    items += words[400:]
    for _ in range(3):
        items += beats(next_profile())
    items.append(drain())

    # counters restart from written values
    items.append(write(irr.REG_CNT_PROFILES, 0x10, SETTLE))
    items.append(write(irr.REG_CNT_NORETURN, 0))
    items.append(write(irr.REG_CNT_FRAMING, 0))
    items.append(write(irr.REG_INT_STATUS, irr.INT_PROFILE | irr.INT_FRAMING))

    # staging writes without apply must not reach the profiles after the reset
    items += [write(address, value) for address, value in sorted(CONFIG_JUMPY.items())]

    # reset at column 700 with the output drained
    words = beats(next_profile())
    items += words[:700]
    items.append(drain())
    items.append(core_reset(8))
    items.append(check(irr.REG_CTRL, ENABLE_ALL))
    items += words[700:]
    for _ in range(3):
        items += beats(next_profile())
    items.append(drain())
    items += counter_checks(profiles=0x13, framing=0, interrupts=irr.INT_PROFILE)

    # reset just after the last column, then one whole profile
    items.append(core_reset(8))
    items += beats(next_profile())
    return items


def case_held_start():
    rng = random.Random(0x57A7)
    scene = Scene(rng, CONFIG_MAIN)
    t = 0

    def next_profile():
        nonlocal t
        words = scene.profile(t)
        t += 1
        return words

    def cut_at_291(words):
        return words[:291] + [with_markers(words[294], start=False, end_marker=False)]

    # Two banks at the extremes of the no-return cost, the second only staged.
    never = {**CONFIG_MAIN, irr.REG_NORETURN: 0x00000000}
    always = {**CONFIG_MAIN, irr.REG_NORETURN: 0x00007FFF}
    items = configure(never, irr.CTRL_ENABLE | irr.CTRL_APPLY)
    items.append(write(irr.REG_NORETURN, always[irr.REG_NORETURN]))
    items.append(point_ready_always())

    # The start beat waits out the fill of a framing error, and the apply written just after its handshake must
    # wait for the next profile.
    items += beats(cut_at_291(next_profile()), first_gap=110)
    following = beats(next_profile(), first_gap=0)
    items += following[:1] + [write(irr.REG_CTRL, irr.CTRL_ENABLE | irr.CTRL_APPLY)] + following[1:]
    items += beats(next_profile())

    # The same with a history clear. Profile 6 is scored against profile 4, and the clear goes to profile 7.
    items += configure(CONFIG_MAIN)
    items += beats(next_profile())
    items += beats(next_profile())
    items += beats(cut_at_291(next_profile()))
    following = beats(next_profile(), first_gap=0)
    items += following[:1] + [write(irr.REG_CTRL, ENABLE_ALL | irr.CTRL_CLEAR)] + following[1:200]
    items.append(check(irr.REG_STATUS, 0x2))
    items += following[200:]
    items += beats(next_profile())
    items += beats(next_profile())
    items += beats(next_profile())

    items.append(drain())
    items += counter_checks(profiles=10, framing=2, interrupts=irr.INT_PROFILE | irr.INT_FRAMING)
    return items


CASES = {
    "workload": case_workload,
    "gaps": case_gaps,
    "framing": case_framing,
    "config": case_config,
    "core_reset": case_core_reset,
    "held_start": case_held_start,
}


# Output

def header(name, radius):
    return [
        "// Generated by model/make_cases.py (%s), case %s, NEIGHBOR_RADIUS %d. Do not edit." % (COMMAND, name, radius),
    ]


def write_case(directory, name, radius, result):
    stim = header(name, radius) + ["%040x" % item.word() for item in result.items]
    exp = header(name, radius) + ["%010x" % irr.expected_word(kind, point) for kind, point in result.expected]
    (directory / (name + ".stim")).write_text("\n".join(stim) + "\n")
    (directory / (name + ".exp")).write_text("\n".join(exp) + "\n")


def summarize(name, items, result, radius, ablations):
    states = [0, 0, 0, 0]
    for record in result.profiles:
        for s in record.states:
            states[s] += 1
    points = sum(1 for kind, _ in result.expected if kind == irr.KIND_POINT)
    changed = {}
    for term in ablations:
        other = IrrModel(radius, ablate=(term,)).run(items)
        changed[term] = sum(1 for a, b in zip(result.expected, other.expected) if a != b)
    return {
        "name": name,
        "items": len(result.items),
        "beats": sum(1 for item in result.items if item.op == irr.OP_BEAT),
        "profiles": len(result.profiles),
        "history": sum(1 for record in result.profiles if record.hist_on),
        "filled": sum(1 for record in result.profiles if record.filled_from < COLUMNS),
        "points": points,
        "resets": sum(1 for kind, _ in result.expected if kind == irr.KIND_RESET),
        "states": states,
        "passed_over": sum(record.no_return_over_valid for record in result.profiles),
        "mirror": sum(record.mirror_fired for record in result.profiles),
        "checks": sum(1 for item in result.items if item.op == irr.OP_CHECK),
        "changed": changed,
    }


CASE_TEXT = {
    "workload": "Ten profiles back to back with 24 idle cycles before each and the output always ready.",
    "gaps": "Ten profiles with 0 to 32 idle cycles before each and a few short gaps inside profiles. point_ready "
            "is random (25% low) while the first two profiles are sent, and then has one 20-cycle burst per "
            "profile, starting 0 to 1,010 cycles after the profile's first point.",
    "framing": "End marker early and missing, a skipped column, a start marker on a mid-profile beat, a start "
               "beat in mid-profile and in place of column 1023 (held through the fill), a mismatch at column 0, "
               "and beats while searching.",
    "config": "Staging writes without apply, apply in mid-profile, a set split across a profile start, history "
              "clears, the enable cleared in mid-profile and set again, and a control reset followed by a profile "
              "on the default bank. Then three profiles of close candidates at full resolution (within 32 pixels "
              "of the line), decided by node costs alone, whose intensities are retuned so that the two best "
              "candidates of most columns differ by at most 2 and a change of one unit in any term can move a "
              "point. Last, three bands far outside the row range, each applied for one profile: the lower edge "
              "center(c) - H rises from 65,487 through 2^17 to beyond 2^18, falls from 65,487 to -196,274, and "
              "crosses from -64 to above 65,535.",
    "core_reset": "Core resets of 8 cycles at column 400 with the output busy, at column 700 with the output "
                  "drained, and just after a last column. Counter writes, and staging writes that must not "
                  "reach the profiles after a reset.",
    "held_start": "A start beat offered while a framing error at column 291 is filled, with the block enabled "
                  "throughout. An apply written just after its handshake, between no-return costs of 0 and "
                  "0x7FFF, and later a history clear written the same way, must both wait for the next profile.",
}


def readme(summaries, radius):
    lines = [
        "Bench vectors",
        "=============",
        "",
        "The files in this directory are generated by ``%s`` (``make cases``) from the reference model in "
        "``model/irr_model.py`` with NEIGHBOR_RADIUS %d. They are committed with the generator and must be "
        "regenerated, never edited, when the model or a case changes. This file is generated too." % (COMMAND, radius),
        "",
        "Format",
        "------",
        "",
        "``NAME.stim`` holds one 160-bit item per line, read with ``$readmemh``. The bench processes the items in "
        "order.",
        "",
        "========== ==========================================================================",
        "Bits       Field",
        "========== ==========================================================================",
        "[111:0]    payload",
        "[127:112]  idle ``clk`` cycles the bench waits before the item",
        "[135:128]  operation",
        "[159:136]  argument",
        "========== ==========================================================================",
        "",
        "===== ============= ================================================================================",
        "Op    Name          Action",
        "===== ============= ================================================================================",
        "0x00  BEAT          offer the payload as a candidate beat and wait until it is accepted",
        "0x01  WRITE         AXI write of payload[31:0] to address argument[11:0], full strobes, wait for B",
        "0x02  DRAIN         wait until every expected point so far has been received",
        "0x03  CORE_RESET    hold ``rst_n`` low for argument ``clk`` cycles",
        "0x04  CTRL_RESET    hold ``ctrl_rst_n`` low for argument ``clk`` cycles",
        "0x05  CHECK         AXI read of address argument[11:0], compared with payload[31:0]",
        "0x06  POINT_READY   argument 0: always ready. 1: random, seed payload[31:0], payload[39:32] percent "
        "low. 2: one burst of payload[15:0] cycles low, payload[31:16] cycles after the next first point",
        "0xFF  END           end of the stimulus",
        "===== ============= ================================================================================",
        "",
        "``NAME.exp`` holds one 40-bit word per line: the point in [31:0] and its kind in [39:32]. Kind 0x00 is a "
        "point, 0x01 a core reset boundary and 0xFF the end. Points listed before a reset boundary that were not "
        "received when the reset was applied are dropped by the reset. Counter and interrupt checks always "
        "follow a DRAIN and wait %d ``clk`` cycles, because events reach the registers a few ``ctrl_clk`` cycles after "
        "the ports. CNT_STALL is never checked, since the model works at transaction level." % SETTLE,
        "",
        "Cases",
        "-----",
        "",
    ]
    lines += [
        "The beats come from a synthetic part under the profiler: a tilted, curved plane with two grooves, a bump "
        "and a step, moving by one column per profile. Steep walls give secondary reflections at the rows that the "
        "mirror term predicts, and each column may also carry spurious candidates, lose its true point, or hold a "
        "candidate whose valid bit is set with row 0xFFFF. Candidates are placed in random slots.",
        "",
    ]
    for summary in summaries:
        lines += ["``%s``" % summary["name"], "  " + CASE_TEXT[summary["name"]], ""]
    lines += [
        "Test strength",
        "-------------",
        "",
        "Profiles counts every profile that the model completed, including the ones completed by a framing fill, "
        "and history counts those scored with history. Resets counts reset boundaries in the expected stream.",
        "",
    ]
    columns = ["case", "items", "beats", "checks", "profiles", "history", "filled", "points", "resets"]
    rows = [[s[key] for key in ("name", "items", "beats", "checks", "profiles", "history", "filled", "points",
                                "resets")] for s in summaries]
    lines += list_table(columns, rows)
    lines += [
        "",
        "The next table counts points by chosen state. No-return over valid counts points that chose state 3 "
        "although the column held a valid candidate, and mirror counts candidates that drew the mirror penalty.",
        "",
    ]
    columns = ["case", "state 0", "state 1", "state 2", "state 3", "no-return over valid", "mirror"]
    rows = [[s["name"]] + s["states"] + [s["passed_over"], s["mirror"]] for s in summaries]
    lines += list_table(columns, rows)
    lines += [
        "",
        "The last table gives how many expected points change when one weight is forced to 0 in every profile. "
        + strength_sentence(summaries),
        "",
    ]
    columns = ["case"] + list(TERMS)
    rows = [[s["name"]] + [s["changed"].get(term, "not run") for term in TERMS] for s in summaries]
    lines += list_table(columns, rows)
    return "\n".join(lines) + "\n"


def strength_sentence(summaries):
    idle = ["%s in %s" % (term, s["name"]) for s in summaries for term in TERMS if s["changed"].get(term) == 0]
    if idle:
        return "These terms decide no point: %s." % ", ".join(idle)
    return "Every term decides part of the path in every case."


def list_table(columns, rows):
    cells = [[str(value) for value in row] for row in [columns] + rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(columns))]
    rule = " ".join("=" * width for width in widths)
    text = [" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells]
    return [rule, text[0], rule] + text[1:] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--radius", type=int, default=1, help="NEIGHBOR_RADIUS of the design")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--only", nargs="*", choices=sorted(CASES), help="cases to write")
    parser.add_argument("--no-ablation", action="store_true", help="skip the weight-zero reruns and README.rst")
    args = parser.parse_args()
    global RADIUS
    RADIUS = args.radius

    args.out.mkdir(parents=True, exist_ok=True)
    summaries = []
    for name, build in CASES.items():
        if args.only and name not in args.only:
            continue
        items = build() + [end()]
        result = IrrModel(args.radius).run(items)
        write_case(args.out, name, args.radius, result)
        summary = summarize(name, items, result, args.radius, () if args.no_ablation else TERMS)
        summaries.append(summary)
        print("%-11s profiles %2d (history %2d, filled %d) points %5d resets %d states %s no-return over valid %d "
              "mirror %d changed %s" % (name, summary["profiles"], summary["history"], summary["filled"],
                                        summary["points"], summary["resets"], summary["states"],
                                        summary["passed_over"], summary["mirror"], summary["changed"]))
    if not args.only and not args.no_ablation:
        (args.out / "README.rst").write_text(readme(summaries, args.radius))


if __name__ == "__main__":
    main()

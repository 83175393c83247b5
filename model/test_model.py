# ------------------------------------------------------------------------------
# test_model.py
# Checks of the precoder reference model
# ------------------------------------------------------------------------------

import random

import pytest

import figures
import make_cases
import thp_model as model

LANES = model.LANES


def random_blocks(count, seed):
    rng = random.Random(seed)
    return [[rng.randrange(4) for _ in range(LANES)] for _ in range(count)]


# ------------------------------------------------------------------------------
# Weights
# ------------------------------------------------------------------------------

def test_weights_of_half_pole():
    assert model.weights(-128, 0) == [512 * 0.5 ** j for j in range(model.WINDOW)]


def test_weights_saturate():
    assert model.weights(-256, -255)[:4] == [512, 512, 1022, 1532]
    assert model.weights(-256, -255)[4:] == [2047] * 6


# ------------------------------------------------------------------------------
# Reflection timing
# ------------------------------------------------------------------------------

def expected_landing(block, lane, delay):
    q, r = divmod(delay, 32)
    if lane + r < LANES:
        return block + q, lane + r
    return block + q + 1, lane + r - LANES


# Two runs differ in one symbol only.  With C1 = C2 = 0 the difference
# reaches later samples through the reflection alone.
@pytest.mark.parametrize("delay, lane", [(448, 5), (449, 31), (479, 0), (479, 2), (1984, 17)])
def test_impulse_through_one_reflection(delay, lane):
    blocks = random_blocks(70 + delay // 32 + 3, seed=delay)
    flipped = [list(codes) for codes in blocks]
    flipped[70][lane] ^= 2

    outputs = []
    for codes_list in (blocks, flipped):
        tributary = model.Tributary()
        tributary.commit(refl={0: 8}, delay={0: delay})
        outputs.append([x for codes in codes_list for x in tributary.block(codes)])

    differ = [n for n, (x, y) in enumerate(zip(*outputs)) if x != y]
    assert differ[0] == 70 * LANES + lane
    block, landed = expected_landing(70, lane, delay)
    assert differ[1] == block * LANES + landed


def test_taps_masked_while_filling():
    blocks = random_blocks(70, seed=3)
    plain = model.Tributary()
    tapped = model.Tributary()
    tapped.commit(refl={0: 8}, delay={0: 448})
    first = [plain.block(codes) == tapped.block(codes) for codes in blocks]
    assert all(first[:model.FILL_BLOCKS])
    assert not all(first[model.FILL_BLOCKS:])


def test_delay_change_masks_one_block():
    blocks = random_blocks(90, seed=4)
    tributary = model.Tributary()
    tributary.commit(refl={0: 8}, delay={0: 448})
    for codes in blocks[:80]:
        tributary.block(codes)
    tributary.commit(delay={0: 1000})
    tributary.block(blocks[80])
    tributary.block(blocks[81])
    assert tributary.block_masks[79][0] is False
    assert tributary.block_masks[80][0] is True
    assert tributary.block_masks[81][0] is False


# ------------------------------------------------------------------------------
# Review case O1
# ------------------------------------------------------------------------------

def test_o1_case():
    o1 = figures.o1_case()
    assert list(o1["function"]) == [2.0, -4.0] * 3
    assert [round(x, 2) for x in o1["serial"]] == [-3.14, 1.43, 3.71] * 2
    assert o1["departure_max"] == pytest.approx(91.43, abs=0.01)
    assert o1["residual"] == 32.0
    assert o1["errors"] * 2 == o1["count"]


# ------------------------------------------------------------------------------
# Adaptation
# ------------------------------------------------------------------------------

# Monitor receiver: error of the reduced value against the nearest level.
def error_word(samples, block, c1, reflections):
    word = 0
    for i in range(LANES):
        n = block * LANES + i
        received = samples[n] + c1 * samples[n - 1] / 256
        for r, d in reflections:
            if n >= d:
                received += r * samples[n - d] / 64
        reduced = (received / 32 + 4) % 8 - 4
        level = min(3, max(-3, 2 * (reduced // 2) + 1))
        if reduced < level:
            word |= 1 << i
    return word


# A sign-sign step of up to 4/256 LSB a block, held in the loop for
# step_lag blocks, makes a coefficient swing by about step_lag / 64 LSB
# around the channel's value. The lag here is the block's own (latency, error
# delay and the step's landing), rounded up.
def adapt(blocks, control, channel_c1, reflections, start):
    tributary = model.Tributary(step_lag=48)
    tributary.control = control
    tributary.commit(**start)
    trace = []
    for b, codes in enumerate(blocks):
        tributary.block(codes)
        tributary.error(b, error_word(tributary.samples, b, channel_c1, reflections))
        trace.append((tributary.c1, tributary.c2, tributary.refl[0]))
    return tributary, trace


def settled(values, target, spread):
    mean = sum(values) / len(values)
    return abs(mean - target) <= 1 and max(abs(v - target) for v in values) <= spread


def test_reflection_adapts_to_channel():
    tributary, trace = adapt(random_blocks(1200, seed=5), 1 << 8, 0, [(6, 448)],
                        {"delay": {0: 448}, "refl": {0: 4}})
    assert settled([r for _, _, r in trace[600:]], 6, 1)
    assert tributary.refl[1:] == [0] * (model.TAPS - 1)
    assert (tributary.c1, tributary.c2) == (0, 0)


def test_dense_adapts_to_channel():
    tributary, trace = adapt(random_blocks(1500, seed=6), 1, -64, [], {"c1": -58})
    assert settled([c1 for c1, _, _ in trace[800:]], -64, 2)
    assert settled([c2 for _, c2, _ in trace[800:]], 0, 2)


# Decisions are wrong too often for a cold start on this channel, so the
# run starts from C1 = -122 and checks that C1 holds the channel's value.
def test_dense_tracks_half_pole():
    tributary, trace = adapt(random_blocks(1500, seed=7), 1, -128, [], {"c1": -122})
    assert settled([c1 for c1, _, _ in trace[800:]], -128, 2)


# ------------------------------------------------------------------------------
# Vectors
# ------------------------------------------------------------------------------

def test_vectors_match_model():
    lines = make_cases.OUTPUT.read_text().split()
    assert len(lines) == make_cases.BLOCKS
    tributary = model.Tributary()
    tributary.commit(c1=make_cases.C1, c2=make_cases.C2,
                refl=dict(enumerate(make_cases.REFL)),
                delay=dict(enumerate(make_cases.DELAY)))
    for line in lines:
        word = int(line, 16)
        codes = [(word >> (256 + 2 * i)) & 3 for i in range(LANES)]
        samples = [((word >> (8 * i)) & 0xFF ^ 0x80) - 0x80 for i in range(LANES)]
        assert len(line) == 80
        assert tributary.block(codes) == samples


# ------------------------------------------------------------------------------
# Gap blocks
# ------------------------------------------------------------------------------

def test_idle_before_first_block():
    tributary = model.Tributary()
    assert tributary.block(None) is None
    assert tributary.block_count == 0
    assert tributary.read(model.ADDR_BLOCK_COUNT) == 0


def test_gap_block_is_zero_and_counted():
    blocks = random_blocks(4, seed=8)
    tributary = model.Tributary()
    tributary.commit(c1=-60, c2=20)
    tributary.block(blocks[0])
    assert tributary.block(None) == [0] * LANES
    assert tributary.block(None) == [0] * LANES
    tributary.block(blocks[1])
    assert tributary.read(model.ADDR_BLOCK_COUNT) == 4
    assert tributary.block_valid == [True, False, False, True]
    assert tributary.samples[LANES:3 * LANES] == [0] * (2 * LANES)


# The block after a gap sees zero symbols, RS values and seed, so it equals
# block 0 of a tributary just out of reset.
def test_dense_feedback_restarts_after_gap():
    blocks = random_blocks(12, seed=9)
    tributary = model.Tributary()
    tributary.commit(c1=-90, c2=30)
    for codes in blocks[:10]:
        tributary.block(codes)
    tributary.block(None)
    after_gap = tributary.block(blocks[11])

    fresh = model.Tributary()
    fresh.commit(c1=-90, c2=30)
    assert after_gap == fresh.block(blocks[11])

    unbroken = model.Tributary()
    unbroken.commit(c1=-90, c2=30)
    for codes in blocks[:11]:
        unbroken.block(codes)
    assert after_gap != unbroken.block(blocks[11])


# An echo lands D symbols after its source, gap blocks counted, and a gap
# that it lands in stays zero.
@pytest.mark.parametrize("delay, lane", [(448, 5), (479, 0), (1000, 30)])
def test_echo_counts_gap_blocks(delay, lane):
    landing_block, landing_lane = expected_landing(70, lane, delay)
    gaps = {71, 74, 75, 76, landing_block - 1, landing_block + 1}
    count = landing_block + 4
    codes = random_blocks(count, seed=delay)
    outputs = []
    for flip in (False, True):
        tributary = model.Tributary()
        tributary.commit(refl={0: 8}, delay={0: delay})
        samples = []
        for b in range(count):
            block = None if b in gaps else list(codes[b])
            if flip and b == 70:
                block[lane] ^= 2
            samples.extend(tributary.block(block))
        outputs.append(samples)

    differ = [n for n, (x, y) in enumerate(zip(*outputs)) if x != y]
    assert differ[0] == 70 * LANES + lane
    assert differ[1] == landing_block * LANES + landing_lane


def test_echo_into_gap_is_dropped():
    codes = random_blocks(90, seed=10)
    outputs = []
    for flip in (False, True):
        tributary = model.Tributary()
        tributary.commit(refl={0: 8}, delay={0: 448})
        samples = []
        for b in range(90):
            block = None if b == 84 else list(codes[b])
            if flip and b == 70:
                block[3] ^= 2
            samples.extend(tributary.block(block))
        outputs.append(samples)
    differ = [n for n, (x, y) in enumerate(zip(*outputs)) if x != y]
    assert differ == [70 * LANES + 3]


def test_error_word_of_gap_is_ignored():
    tributary = model.Tributary(step_lag=4)
    tributary.control = model.ENABLE_DENSE
    tributary.block(random_blocks(1, seed=11)[0])
    tributary.block(None)
    tributary.error(1, 0xFFFF_FFFF)
    assert tributary.steps == {}
    tributary.error(0, 0xFFFF_FFFF)
    assert list(tributary.steps) == [4]


# ------------------------------------------------------------------------------
# Block count and commits
# ------------------------------------------------------------------------------

def run_gaps(tributary, until):
    while tributary.block_count < until:
        tributary.block(None)


def test_count_wraps_and_history_stays_filled():
    tributary = model.Tributary()
    tributary.commit(refl={0: 8}, delay={0: 448})
    tributary.block(random_blocks(1, seed=12)[0])
    run_gaps(tributary, model.COUNT_MODULO + 5)
    assert tributary.read(model.ADDR_BLOCK_COUNT) == 5
    assert tributary.read(model.ADDR_STATUS) & model.STATUS_FILLED
    assert tributary.block_masks[-1] == [False] * model.TAPS


def test_commit_takes_fields_at_its_write():
    tributary = model.Tributary()
    tributary.block(random_blocks(1, seed=13)[0])
    tributary.write(model.ADDR_REFL + 1, 3)
    tributary.write(model.ADDR_COMMIT, 10_000)
    tributary.write(model.ADDR_REFL + 1, 7)
    tributary.write(model.ADDR_COMMIT, 12_000)
    assert tributary.read(model.ADDR_STATUS) == model.STATUS_REFUSED | model.STATUS_ARMED
    assert tributary.read(model.ADDR_COMMIT) == 1 << 16 | 10_000

    run_gaps(tributary, 10_000)
    assert tributary.read(model.ADDR_REFL + 1) == 0
    tributary.block(None)
    assert tributary.applied == [10_000]
    assert tributary.read(model.ADDR_REFL + 1) == 3
    assert tributary.read(model.ADDR_COMMIT) == 10_000

    # the second write is still marked
    tributary.write(model.ADDR_COMMIT, 10_003)
    run_gaps(tributary, 10_004)
    assert tributary.read(model.ADDR_REFL + 1) == 7
    assert tributary.read(model.ADDR_STATUS) == model.STATUS_REFUSED | model.STATUS_FILLED
    tributary.write(model.ADDR_STATUS, model.STATUS_REFUSED)
    assert tributary.read(model.ADDR_STATUS) == model.STATUS_FILLED


def test_commit_horizon():
    tributary = model.Tributary()
    tributary.block(random_blocks(1, seed=14)[0])

    # 32,767 ahead of the next block waits and applies on time
    tributary.write(model.ADDR_C1, 40)
    tributary.write(model.ADDR_COMMIT, 1 + 32_767)
    run_gaps(tributary, 1 + 32_768)
    assert tributary.applied == [32_768]
    assert tributary.read(model.ADDR_STATUS) & model.STATUS_LATE == 0

    # 40,000 ahead is taken as passed and applies at once
    next_block = tributary.block_count
    tributary.write(model.ADDR_C1, -40)
    tributary.write(model.ADDR_COMMIT, (next_block + 40_000) % model.COUNT_MODULO)
    tributary.block(None)
    assert tributary.applied[-1] == next_block
    assert tributary.read(model.ADDR_C1) == (-40) & 0xFFFF_FFFF
    assert tributary.read(model.ADDR_STATUS) & model.STATUS_LATE


def test_commit_across_the_wrap():
    tributary = model.Tributary()
    tributary.block(random_blocks(1, seed=15)[0])
    run_gaps(tributary, model.COUNT_MODULO - 20)
    tributary.write(model.ADDR_DELAY + 2, 1000)
    tributary.write(model.ADDR_COMMIT, 4)
    run_gaps(tributary, model.COUNT_MODULO + 5)
    assert tributary.applied == [model.COUNT_MODULO + 4]
    assert tributary.read(model.ADDR_DELAY + 2) == 1000
    assert tributary.read(model.ADDR_STATUS) & model.STATUS_LATE == 0
    assert tributary.block_masks[model.COUNT_MODULO + 4][2]
    assert not tributary.block_masks[model.COUNT_MODULO + 3][2]


def test_step_dropped_for_committed_field_only():
    tributary = model.Tributary()
    tributary.block(random_blocks(1, seed=16)[0])
    tributary.control = model.ENABLE_DENSE
    tributary.write(model.ADDR_C1, 5)
    tributary.write(model.ADDR_COMMIT, 3)
    tributary.steps[3] = [(4, 4, [None] * model.TAPS)]
    run_gaps(tributary, 4)
    assert tributary.acc_c1 == 5 << model.FRACTION_BITS
    assert tributary.acc_c2 == 4

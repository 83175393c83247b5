# ------------------------------------------------------------------------------
# thp_model.py
# Bit-exact reference model of the tributary precoder
# ------------------------------------------------------------------------------

LANES        = 32
TAPS         = 8
WINDOW       = 10
WINDOW_REFL  = 7
FILL_BLOCKS  = 64
DELAY_MIN    = 448
DELAY_MAX    = 1984
ADAPT_LANES  = (4, 12, 20, 28)
OFFSET_PAIRS = tuple((k1, k2) for k1 in (-1, 0, 1) for k2 in (-1, 0, 1))

COEF_BITS       = 9
REFL_BITS       = 5
FRACTION_BITS   = 8
ENABLE_DENSE    = 1 << 0
ENABLE_REFL_LSB = 8

COUNT_MODULO   = 1 << 16
COMMIT_HORIZON = 1 << 15

# Register map
ID_VALUE         = 0x5448_0001
ADDR_ID          = 0x0000
ADDR_CONTROL     = 0x0001
ADDR_ERR_DELAY   = 0x0002
ADDR_STATUS      = 0x0003
ADDR_BLOCK_COUNT = 0x0004
ADDR_COMMIT      = 0x0005
ADDR_C1          = 0x0010
ADDR_C2          = 0x0011
ADDR_REFL        = 0x0020
ADDR_DELAY       = 0x0030

STATUS_LATE    = 1 << 0
STATUS_ARMED   = 1 << 1
STATUS_FILLED  = 1 << 2
STATUS_REFUSED = 1 << 3


# ------------------------------------------------------------------------------
# Arithmetic helpers
# ------------------------------------------------------------------------------

def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sign_extend(value, bits):
    field = value & ((1 << bits) - 1)
    return field - (1 << bits) if field >> (bits - 1) else field


def symbol(code):
    return 2 * code - 3


def weights(c1, c2):
    h = [512, sat(-2 * c1, 12)]
    for j in range(2, WINDOW):
        h.append(sat((-c1 * h[j - 1] - c2 * h[j - 2] + 128) >> 8, 12))
    return h


def offset_term(h, k1, k2):
    return (h[1] * k1 + h[2] * k2 + 1) >> 1


def reduce(value):
    sample = (value + 128) % 256 - 128
    offset = max(-1, min(1, -((value + 128) >> 8)))
    return sample, offset


def sign(value):
    return 1 if value >= 0 else -1


def clamp_delay(delay):
    return max(DELAY_MIN, min(DELAY_MAX, delay))


# ------------------------------------------------------------------------------
# Tributary
# ------------------------------------------------------------------------------

# One call of block() is one core cycle from block 0 on: codes for a block of
# symbols, None for a gap. Before block 0 a gap is an idle cycle and returns
# None. The error word of block b, accepted E cycles after the block left,
# adds its step for block b + step_lag, where step_lag = LATENCY + E + 2.
# A register write through write() is taken as made between the last block
# run and the next. Values set through commit() are in use from the next
# block that is run, outside the register commit.

class Tributary:

    def __init__(self, taps=TAPS, step_lag=None):
        self.taps = taps
        self.step_lag = step_lag
        self.reset()

    def reset(self):
        self.block_count = 0
        self.started = False
        self.control = 0
        self.err_delay = 0
        self.acc_c1 = 0
        self.acc_c2 = 0
        self.acc_refl = [0] * self.taps
        self.delay = [DELAY_MIN] * self.taps
        self.pending = {}

        # shadow fields, marks and the armed commit
        self.shadow = {"c1": 0, "c2": 0}
        for t in range(self.taps):
            self.shadow[("refl", t)] = 0
            self.shadow[("delay", t)] = DELAY_MIN
        self.marked = set()
        self.commit_set = {}
        self.commit_block = 0
        self.armed = False
        self.late = False
        self.refused = False
        self.applied = []

        # history since reset, indexed by symbol number
        self.symbols = []
        self.samples = []
        self.offsets = []
        self.refl_sums = []

        # per block record for the error words
        self.block_valid = []
        self.block_delays = []
        self.block_masks = []
        self.steps = {}

    # --------------------------------------------------------------------------
    # Values in use
    # --------------------------------------------------------------------------

    @property
    def c1(self):
        return self.acc_c1 >> FRACTION_BITS

    @property
    def c2(self):
        return self.acc_c2 >> FRACTION_BITS

    @property
    def refl(self):
        return [acc >> FRACTION_BITS for acc in self.acc_refl]

    @property
    def count(self):
        return self.block_count % COUNT_MODULO

    def commit(self, c1=None, c2=None, refl=None, delay=None):
        change = self.pending
        if c1 is not None:
            change["c1"] = c1
        if c2 is not None:
            change["c2"] = c2
        for t, value in (refl or {}).items():
            change[("refl", t)] = value
        for t, value in (delay or {}).items():
            change[("delay", t)] = clamp_delay(value)

    def _load(self, change):
        for field, value in change.items():
            if field == "c1":
                self.acc_c1 = sat(value, COEF_BITS) << FRACTION_BITS
            elif field == "c2":
                self.acc_c2 = sat(value, COEF_BITS) << FRACTION_BITS
            elif field[0] == "refl":
                self.acc_refl[field[1]] = sat(value, REFL_BITS) << FRACTION_BITS
            else:
                self.delay[field[1]] = value

    # --------------------------------------------------------------------------
    # Registers
    # --------------------------------------------------------------------------

    def _field(self, address):
        if address == ADDR_C1:
            return "c1"
        if address == ADDR_C2:
            return "c2"
        if ADDR_REFL <= address < ADDR_REFL + self.taps:
            return ("refl", address - ADDR_REFL)
        if ADDR_DELAY <= address < ADDR_DELAY + self.taps:
            return ("delay", address - ADDR_DELAY)
        return None

    def write(self, address, value):
        value &= 0xFFFF_FFFF
        field = self._field(address)
        if address == ADDR_CONTROL:
            self.control = value & (ENABLE_DENSE | ((1 << self.taps) - 1) << ENABLE_REFL_LSB)
        elif address == ADDR_ERR_DELAY:
            self.err_delay = value & 0xF
        elif address == ADDR_STATUS:
            if value & STATUS_LATE:
                self.late = False
            if value & STATUS_REFUSED:
                self.refused = False
        elif address == ADDR_COMMIT:
            if self.armed:
                self.refused = True
            else:
                self.commit_set = {f: self.shadow[f] for f in self.marked}
                self.marked = set()
                self.commit_block = value & 0xFFFF
                self.armed = True
        elif field == "c1" or field == "c2":
            self.shadow[field] = sign_extend(value, COEF_BITS)
            self.marked.add(field)
        elif field is not None and field[0] == "refl":
            self.shadow[field] = sign_extend(value, REFL_BITS)
            self.marked.add(field)
        elif field is not None:
            self.shadow[field] = clamp_delay(value & 0x7FF)
            self.marked.add(field)

    def read(self, address):
        field = self._field(address)
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CONTROL:
            return self.control
        if address == ADDR_ERR_DELAY:
            return self.err_delay
        if address == ADDR_STATUS:
            return ((STATUS_LATE if self.late else 0) | (STATUS_ARMED if self.armed else 0) |
                    (STATUS_FILLED if self.block_count >= FILL_BLOCKS else 0) |
                    (STATUS_REFUSED if self.refused else 0))
        if address == ADDR_BLOCK_COUNT:
            return self.count
        if address == ADDR_COMMIT:
            return (1 << 16 if self.armed else 0) | self.commit_block
        if field == "c1":
            return self.c1 & 0xFFFF_FFFF
        if field == "c2":
            return self.c2 & 0xFFFF_FFFF
        if field is not None and field[0] == "refl":
            return self.refl[field[1]] & 0xFFFF_FFFF
        if field is not None:
            return self.delay[field[1]]
        return 0

    def _apply_commit(self, b):
        if not self.armed or ((b - self.commit_block) % COUNT_MODULO) >= COMMIT_HORIZON:
            return
        self._load(self.commit_set)
        self.commit_set = {}
        self.armed = False
        if b % COUNT_MODULO != self.commit_block:
            self.late = True
        self.applied.append(b)

    # --------------------------------------------------------------------------
    # Adaptation
    # --------------------------------------------------------------------------

    def error(self, block, word):
        if self.step_lag is None:
            raise ValueError("error words need step_lag")
        if block >= self.block_count:
            raise ValueError(f"error word for block {block} before it was run")
        if block + self.step_lag < self.block_count:
            raise ValueError(f"error word for block {block} after its step was due")
        if not self.block_valid[block]:
            return

        errors = [-1 if (word >> i) & 1 else 1 for i in ADAPT_LANES]
        base = LANES * block
        g1 = sum(e * sign(self.samples[base + i - 1]) for e, i in zip(errors, ADAPT_LANES))
        g2 = sum(e * sign(self.samples[base + i - 2]) for e, i in zip(errors, ADAPT_LANES))
        gr = []
        for t in range(self.taps):
            if self.block_masks[block][t]:
                gr.append(None)
                continue
            lag = self.block_delays[block][t]
            gr.append(sum(e * sign(self.samples[base + i - lag])
                          for e, i in zip(errors, ADAPT_LANES)))

        self.steps.setdefault(block + self.step_lag, []).append((g1, g2, gr))

    def _adapt(self, block):
        for g1, g2, gr in self.steps.pop(block, []):
            if self.control & ENABLE_DENSE:
                self.acc_c1 = sat(self.acc_c1 + g1, COEF_BITS + FRACTION_BITS)
                self.acc_c2 = sat(self.acc_c2 + g2, COEF_BITS + FRACTION_BITS)
            for t, step in enumerate(gr):
                if step is not None and self.control >> (ENABLE_REFL_LSB + t) & 1:
                    self.acc_refl[t] = sat(self.acc_refl[t] + step,
                                           REFL_BITS + FRACTION_BITS)

    # --------------------------------------------------------------------------
    # One block
    # --------------------------------------------------------------------------

    def block(self, codes=None):
        if codes is None and not self.started:
            return None
        if codes is not None and len(codes) != LANES:
            raise ValueError("a block has 32 codes")
        self.started = True
        b = self.block_count

        # values in use for block b
        previous_delay = list(self.delay)
        self._adapt(b)
        self._load(self.pending)
        self.pending = {}
        self._apply_commit(b)
        mask = [b < FILL_BLOCKS or self.delay[t] != previous_delay[t]
                for t in range(self.taps)]
        self.block_delays.append(list(self.delay))
        self.block_masks.append(mask)
        self.block_valid.append(codes is not None)
        self.block_count += 1

        # a gap leaves zeros in every history
        if codes is None:
            for history in (self.refl_sums, self.symbols, self.samples, self.offsets):
                history.extend([0] * LANES)
            return [0] * LANES

        h = weights(self.c1, self.c2)
        refl = self.refl
        candidate_offsets = {pair: offset_term(h, *pair) for pair in OFFSET_PAIRS}

        # reflection sums, independent of this block's samples
        base = LANES * b
        for i in range(LANES):
            n = base + i
            total = sum(refl[t] * self.samples[n - self.delay[t]]
                        for t in range(self.taps) if not mask[t])
            self.refl_sums.append(sat((total + 32) >> 6, 6))
        self.symbols.extend(symbol(code) for code in codes)

        # base values and the nine candidates of every lane
        candidates = []
        for i in range(LANES):
            n = base + i
            pa = sum(h[j] * self.symbols[n - j] for j in range(WINDOW) if n >= j)
            pr = sum(h[j] * self.refl_sums[n - j] for j in range(WINDOW_REFL) if n >= j)
            v0 = (32 * pa - pr + 256) >> 9
            candidates.append({pair: reduce(v0 + candidate_offsets[pair])
                               for pair in OFFSET_PAIRS})

        # selection seeded by the last two offsets of the previous block
        k1 = self.offsets[-1] if b > 0 else 0
        k2 = self.offsets[-2] if b > 0 else 0
        out = []
        for lane in candidates:
            sample, offset = lane[(k1, k2)]
            out.append(sample)
            self.samples.append(sample)
            self.offsets.append(offset)
            k1, k2 = offset, k1
        return out


# ------------------------------------------------------------------------------
# Packing
# ------------------------------------------------------------------------------

def pack_codes(codes):
    return sum((code & 3) << (2 * i) for i, code in enumerate(codes))


def pack_samples(samples):
    return sum((sample & 0xFF) << (8 * i) for i, sample in enumerate(samples))

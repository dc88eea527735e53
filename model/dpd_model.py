import bisect

import numpy as np

TAPS = 1
K = 3 * TAPS + 2
ENTRIES = K * (K + 1) // 2 + K
ACC_CYCLES = 512 * ENTRIES
ENTRY_ORDER = [(j, k) for j in range(K) for k in range(j, K)]

BYPASS, PAGE0, PAGE1 = 0, 1, 2

# APB access to a clk_qtr register, in clk_smp slots (12 pclk cycles)
APB_SLOTS = 144
LOCAL_SLOTS = 24

# Timing budget of one update, in clk_smp cycles
CAPTURE_DONE = 512 + 32 + 64
SEARCH_DONE = 34000
ACC_SLOTS = 2 * 512 * ENTRIES
ACC_DONE = ACC_SLOTS + 256
SWAP_REQUEST = 16384 if TAPS < 3 else 32768
NEXT_ARM = 64
REQUEST_TO_E0 = 16
HOLD_SAMPLES = 512
NEVER = 1 << 40

# Registers
ID = 0x000
CORE_STATUS = 0x004
CTRL = 0x010
STATUS = 0x014
ALIGN = 0x018
SWAP_OFFSET = 0x01C
CAP_OFFSET = 0x020
SWAP_CMD = 0x024
BUILD_CMD = 0x028
TBL_ADDR = 0x02C
TBL_DATA = 0x030
SEARCH_MIN = 0x034
MU = 0x038
DIAG_LOAD = 0x03C
PIVOT_FLOOR = 0x040
POWER_MIN = 0x044
FB_GAIN_A = 0x048
FB_GAIN_B = 0x04C
ERR_COUNT_A = 0x050
ERR_COUNT_B = 0x054
WINDOW_COUNT = 0x058
ACC_CYCLES_REG = 0x05C
SAMPLE_COUNT = 0x060
SWAP_COUNT = 0x064
SWAP_SAMPLE = 0x068
SEARCH_PEAK = 0x06C
REJECT = 0x070
WEIGHT_BASE = (0x100, 0x180)

ID_VALUE = 0x44500000 | TAPS

RESET_VALUES = {
    CTRL: 0,
    ALIGN: 16,
    SWAP_OFFSET: 0,
    CAP_OFFSET: 0,
    TBL_ADDR: 0,
    SEARCH_MIN: 0x00010000,
    MU: 2,
    DIAG_LOAD: 0x00000400,
    PIVOT_FLOOR: 0x00000100,
    POWER_MIN: 0x00001000,
    FB_GAIN_A: 0x40000000,
    FB_GAIN_B: 0x40000000,
}

FIELD_MASKS = {
    CTRL: 0x1,
    ALIGN: 0x1F,
    TBL_ADDR: 0x3FF,
    MU: 0xF,
    ERR_COUNT_A: 0xFFFF,
    ERR_COUNT_B: 0xFFFF,
    ACC_CYCLES_REG: 0xFFFF,
    REJECT: 0x3,
}

READ_ONLY = {STATUS, WINDOW_COUNT, ACC_CYCLES_REG, SAMPLE_COUNT, SWAP_COUNT,
             SWAP_SAMPLE, SEARCH_PEAK, REJECT}
WRITE_ONLY = {SWAP_CMD, BUILD_CMD, TBL_DATA}


class ModelError(Exception):
    pass


class Ambiguous(ModelError):
    pass


# FIXED-POINT OPERATIONS

def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def usat(x, n):
    high = (1 << n) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, 0, high)
    return min(max(x, 0), high)


def div(x, d):
    q = abs(x) // d
    return q if x >= 0 else -q


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def crnd(a, s):
    return (rnd(a[0], s), rnd(a[1], s))


def csat(a, n):
    return (sat(a[0], n), sat(a[1], n))


def cdiv(a, d):
    return (div(a[0], d), div(a[1], d))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(word, bits):
    return signed(word >> bits, bits), signed(word, bits)


# TEST SIGNAL

def xorshift(s):
    s ^= (s << 13) & 0xFFFFFFFF
    s ^= s >> 17
    s ^= (s << 5) & 0xFFFFFFFF
    return s


def _part(s, amp):
    return ((signed(s, 12) + signed(s >> 16, 12)) * amp) >> 12


class Stream:
    """Slot-by-slot stimulus of both branches in one epoch."""

    def __init__(self, seeds, amps):
        self.seeds = list(seeds)
        self.amps = list(amps)
        self.gap_period = 0
        self.gap_length = 0
        self.gap_origin = 0
        self.started = True
        self.stopped = False
        self.valid = []
        self.data = [[], []]
        self.states = []
        self.changes = []
        self.data_used = -(1 << 40)

    def _change(self, slot):
        if slot <= self.data_used + 4:
            raise Ambiguous("stream change at slot %d after data up to %d was captured"
                            % (slot, self.data_used))
        if slot < len(self.valid):
            del self.valid[slot:]
            del self.data[0][slot:]
            del self.data[1][slot:]
            del self.states[slot:]
        self.extend(slot)
        self.changes.append(slot)

    def set_amps(self, slot, amps):
        self._change(slot)
        self.amps = list(amps)

    def set_seeds(self, slot, seeds):
        self._change(slot)
        self.seeds = list(seeds)
        if self.states:
            self.states[-1] = tuple(seeds)

    def set_gaps(self, slot, period, length):
        self._change(slot)
        self.gap_period = period
        self.gap_length = length
        self.gap_origin = slot

    def stop(self, slot):
        self._change(slot)
        self.stopped = True

    def mark_change(self, slot):
        self._change(slot)

    @property
    def idle(self):
        """No valid slot from the last change on."""
        return self.stopped or (self.gap_period != 0 and self.gap_length >= self.gap_period)

    def _slot_valid(self, n):
        if self.stopped:
            return False
        if self.gap_period == 0:
            return True
        phase = (n - self.gap_origin) % self.gap_period
        return phase < self.gap_period - self.gap_length

    def extend(self, upto):
        n = len(self.valid)
        state = list(self.states[-1]) if self.states else list(self.seeds)
        while n < upto:
            valid = self._slot_valid(n)
            self.valid.append(valid)
            for b in range(2):
                if valid:
                    s1 = xorshift(state[b])
                    s2 = xorshift(s1)
                    state[b] = s2
                    self.data[b].append((_part(s1, self.amps[b]), _part(s2, self.amps[b])))
                else:
                    self.data[b].append((0, 0))
            self.states.append(tuple(state))
            n += 1

    def arrays(self, start, stop):
        """Valid flags and zero-forced samples of slots [start, stop), zero before slot 0."""
        self.extend(max(stop, 0))
        count = stop - start
        valid = np.zeros(count, dtype=bool)
        xs = np.zeros((2, 2, count), dtype=np.int64)
        low = max(start, 0)
        if stop > low:
            valid[low - start:] = self.valid[low:stop]
            for b in range(2):
                part = np.array(self.data[b][low:stop], dtype=np.int64).reshape(-1, 2)
                xs[b, 0, low - start:] = part[:, 0]
                xs[b, 1, low - start:] = part[:, 1]
        return valid, xs


# TABLES

class Tables:
    """Contents of the table macros of both branches, None where never written."""

    def __init__(self):
        self.own = [[[None] * 64 for _ in range(2)] for _ in range(2)]      # [branch][page] -> (G0, G1)
        self.cross = [[[None] * 64 for _ in range(2)] for _ in range(2)]    # [branch][page] -> Gc

    def copy(self):
        t = Tables()
        t.own = [[list(p) for p in b] for b in self.own]
        t.cross = [[list(p) for p in b] for b in self.cross]
        return t

    def write_gain(self, table, term, page, bin_index, gain):
        if table < 2:
            branch = table
            old = self.own[branch][page][bin_index]
            g0, g1 = old if old is not None else (None, None)
            if term == 0:
                g0 = gain
            else:
                g1 = gain
            self.own[branch][page][bin_index] = (g0, g1)
        else:
            self.cross[table - 2][page][bin_index] = gain

    def page_arrays(self, page):
        """Gains of one page as arrays [branch][term][part][bin] and a known mask."""
        gains = np.zeros((2, 3, 2, 64), dtype=np.int64)
        known = np.zeros((2, 3, 64), dtype=bool)
        if page == BYPASS:
            gains[:, 0, 0, :] = 16384
            known[:] = True
            return gains, known
        p = page - 1
        for b in range(2):
            for n in range(64):
                own = self.own[b][p][n]
                if own is not None:
                    for term in range(2):
                        if own[term] is not None:
                            gains[b, term, :, n] = own[term]
                            known[b, term, n] = True
                cross = self.cross[b][p][n]
                if cross is not None:
                    gains[b, 2, :, n] = cross
                    known[b, 2, n] = True
        return gains, known

    def page_gains(self, page):
        """Gains of one page per TABLE code order: own A G0, own A G1, own B G0, own B G1, cross A, cross B."""
        p = page - 1
        result = []
        for b in range(2):
            for term in range(2):
                result.append([None if w is None or w[term] is None else w[term] for w in self.own[b][p]])
        for b in range(2):
            result.append(list(self.cross[b][p]))
        return result


def build_gains(weights):
    """Own and cross gains of one branch from its weights, per bin."""
    own = []
    cross = []
    for b in range(64):
        c = 2 * b + 1
        taps = []
        for m in range(TAPS):
            w0, w1, w2 = weights[3 * m], weights[3 * m + 1], weights[3 * m + 2]
            g = tuple(sat(rnd(w0[p] + rnd(w1[p] * c, 7) + rnd(w2[p] * c * c, 14), 6), 16) for p in range(2))
            taps.append(g)
        if TAPS == 1:
            taps.append((0, 0))
        wc0, wc1 = weights[3 * TAPS], weights[3 * TAPS + 1]
        gc = tuple(sat(rnd(wc0[p] + rnd(wc1[p] * c, 7), 6), 16) for p in range(2))
        own.append((taps[0], taps[1]))
        cross.append(gc)
    return own, cross


# SAMPLE PATH

def sample_path(xs, valid, snapshots, segment):
    """DAC outputs of both branches for a run of slots.

    xs[b][part][n] are the transmit samples, zero on invalid slots. segment[n]
    picks the gain set of slot n from snapshots. The first slot only seeds the
    tap-1 history and gets no output.
    """
    x = np.where(valid, xs, 0)
    power = x[:, 0] ** 2 + x[:, 1] ** 2
    bins = np.minimum(63, power >> 16)
    out = np.zeros((2, 2, x.shape[2] - 1), dtype=np.int64)
    for b in range(2):
        o = 1 - b
        g0 = np.zeros((2, x.shape[2]), dtype=np.int64)
        g1 = np.zeros_like(g0)
        gc = np.zeros_like(g0)
        for s in np.unique(segment):
            sel = segment == s
            gains, known = snapshots[s]
            own_bins = bins[b][sel]
            cross_bins = bins[o][sel]
            for part in range(2):
                g0[part, sel] = gains[b, 0, part, own_bins]
                g1[part, sel] = gains[b, 1, part, own_bins]
                gc[part, sel] = gains[b, 2, part, cross_bins]
            own_used = (x[b, 0, sel] != 0) | (x[b, 1, sel] != 0)
            cross_used = (x[o, 0, sel] != 0) | (x[o, 1, sel] != 0)
            unknown = (own_used & ~(known[b, 0, own_bins] & known[b, 1, own_bins])) | \
                      (cross_used & ~known[b, 2, cross_bins])
            if unknown.any():
                raise ModelError("output of branch %s uses an unwritten table entry" % "AB"[b])
        p0 = (g0[0] * x[b, 0] - g0[1] * x[b, 1], g0[0] * x[b, 1] + g0[1] * x[b, 0])
        p1 = (g1[0] * x[b, 0] - g1[1] * x[b, 1], g1[0] * x[b, 1] + g1[1] * x[b, 0])
        pc = (gc[0] * x[o, 0] - gc[1] * x[o, 1], gc[0] * x[o, 1] + gc[1] * x[o, 0])
        for part in range(2):
            total = p0[part][1:] + p1[part][:-1] + pc[part][1:]
            out[b, part] = sat(rnd(total, 12), 14)
    return out


# PA MODEL

class PaModel:
    def __init__(self, delay, coefficients):
        self.delay = delay
        self.coefficients = coefficients    # per branch (c1, c3, k), complex Q2.14 pairs

    def feedback(self, u, branch):
        """Feedback of one branch from the DAC samples u[b][part][n] at the same index."""
        c1, c3, k = self.coefficients[branch]
        ur, ui = u[branch]
        vr, vi = u[1 - branch]
        p = rnd(ur * ur + ui * ui, 13)
        tr = rnd(ur * p, 13)
        ti = rnd(ui * p, 13)
        zr = rnd(c1[0] * ur - c1[1] * ui, 14) + rnd(c3[0] * tr - c3[1] * ti, 14) + rnd(k[0] * vr - k[1] * vi, 14)
        zi = rnd(c1[0] * ui + c1[1] * ur, 14) + rnd(c3[0] * ti + c3[1] * tr, 14) + rnd(k[0] * vi + k[1] * vr, 14)
        return sat(rnd(zr, 2), 12), sat(rnd(zi, 2), 12)


# DELAY SEARCH

def delay_search(u, f):
    """Lag, M(lag) from the 512-sample windows u[b][part][i] and f[b][part][i]."""
    magnitudes = []
    for lag in range(32):
        total = 0
        for b in range(2):
            ur, ui = u[b][0][:480], u[b][1][:480]
            fr, fi = f[b][0][lag:lag + 480], f[b][1][lag:lag + 480]
            re = int(np.sum(ur * fr + ui * fi))
            im = int(np.sum(ur * fi - ui * fr))
            total += abs(re) + abs(im)
        magnitudes.append(total)
    best = max(magnitudes)
    return magnitudes.index(best), best


# BASIS AND ACCUMULATION

def basis(f, gain):
    """Basis functions phi[b][k] as (re, im) arrays from the feedback window."""
    lanes = []
    for b in range(2):
        fr, fi = f[b]
        gr, gi = gain[b]
        yr = sat(rnd(fr * gr - fi * gi, 12), 14)
        yi = sat(rnd(fr * gi + fi * gr, 12), 14)
        a = rnd(yr * yr + yi * yi, 13)
        a2 = rnd(a * a, 13)
        q1 = (yr, yi)
        q3 = (rnd(yr * a, 13), rnd(yi * a, 13))
        q5 = (rnd(yr * a2, 13), rnd(yi * a2, 13))
        lanes.append((q1, q3, q5))
    phis = []
    for b in range(2):
        phi = []
        for m in range(TAPS):
            for j in range(3):
                re, im = lanes[b][j]
                if m:
                    re = np.concatenate([np.zeros(m, dtype=np.int64), re[:-m]])
                    im = np.concatenate([np.zeros(m, dtype=np.int64), im[:-m]])
                phi.append((re, im))
        other = lanes[1 - b]
        phi.append(other[0])
        phi.append(other[1])
        phis.append(phi)
    return phis


def _entry(a, b):
    # conj(a) * b, rounded per product
    re = rnd(a[0] * b[0] + a[1] * b[1], 10)
    im = rnd(a[0] * b[1] - a[1] * b[0], 10)
    return (sat(int(np.sum(re)), 32), sat(int(np.sum(im)), 32))


def accumulate(u, f, gain):
    phis = basis(f, gain)
    result = []
    for b in range(2):
        phi = phis[b]
        entries = [_entry(phi[j], phi[k]) for j, k in ENTRY_ORDER]
        target = (u[b][0], u[b][1])
        entries += [_entry(phi[j], target) for j in range(K)]
        result.append(entries)
    return result


# SOLVER

def solve(entries, diag_load, pivot_floor, power_min):
    """New weights of one branch, or None when the branch is rejected."""
    upper = {}
    for e, (j, k) in enumerate(ENTRY_ORDER):
        upper[(j, k)] = entries[e]
    r = entries[len(ENTRY_ORDER):]

    if upper[(0, 0)][0] < power_min:
        return None

    def a_entry(i, j):
        if i == j:
            return (upper[(i, i)][0] + diag_load, upper[(i, i)][1])
        if i < j:
            return upper[(i, j)]
        return conj(upper[(j, i)])

    lower = [[(0, 0)] * K for _ in range(K)]
    d = [0] * K
    for j in range(K):
        v = []
        for k in range(j):
            lr, li = lower[j][k]
            v.append((sat(rnd(lr * d[k], 24), 32), sat(-rnd(li * d[k], 24), 32)))
        t = a_entry(j, j)[0]
        for k in range(j):
            t -= rnd(cmul(lower[j][k], v[k])[0], 24)
        if t < max(pivot_floor, 1):
            return None
        d[j] = usat(t, 32)
        for i in range(j + 1, K):
            n = a_entry(i, j)
            for k in range(j):
                n = csub(n, crnd(cmul(lower[i][k], v[k]), 24))
            lower[i][j] = csat(cdiv((n[0] << 24, n[1] << 24), d[j]), 32)

    z = [(0, 0)] * K
    for i in range(K):
        acc = r[i]
        for k in range(i):
            acc = csub(acc, crnd(cmul(lower[i][k], z[k]), 24))
        z[i] = csat(acc, 32)
    h = [csat(cdiv((z[i][0] << 20, z[i][1] << 20), d[i]), 32) for i in range(K)]
    w = [(0, 0)] * K
    for i in reversed(range(K)):
        acc = h[i]
        for k in range(i + 1, K):
            acc = csub(acc, crnd(cmul(conj(lower[k][i]), w[k]), 24))
        w[i] = csat(acc, 24)
    return w


def bypass_weights():
    return [(1 << 20, 0)] + [(0, 0)] * (K - 1)


# BLOCK

class Event:
    def __init__(self, kind, low, high, **info):
        self.kind = kind
        self.low = low
        self.high = high
        self.info = info


class Block:
    """The block in one epoch between core resets, slot by slot.

    Times are clk_smp slots of the epoch. Loop events are intervals
    [low, high] from the timing budget, and register writes take effect at
    some slot of an interval as well. Whenever the outcome would depend on
    where in these intervals things happen, Ambiguous is raised.
    """

    def __init__(self, stream, pa, tables=None, data_exact=True):
        self.stream = stream
        self.pa = pa
        self.pa_schedule = [(-(1 << 40), pa)]
        self.data_exact = data_exact
        self.tables = tables if tables is not None else Tables()
        self.regs = dict(RESET_VALUES)
        self.weights = [bypass_weights(), bypass_weights()]
        self.err_count = [0, 0]
        self.reject = 0
        self.window_count = 0
        self.acc_cycles = 0
        self.search_peak = 0
        self.delay_valid = False
        self.loop_delay = 0
        self.search_pending = None        # write interval of a pending request
        self.enabled = False
        self.enable_log = []

        # page state by landing slot
        self.swap_slots = []
        self.swap_samples = []
        self.swap_targets = []
        self.snapshots = [Tables().page_arrays(BYPASS)]
        self.swap_request = None          # (low, high, target, source) of a pending swap
        self.swap_event = None            # its landing event
        self.swap_reads = []              # its register uses, renewed when a write moves it
        self.update_waiting = None        # (low, high) of an update that waits for a software swap
        self.running_until = -NEVER       # latest end of a software build or of loop work left by a stop

        self.pending = []                 # loop events not run yet
        self.event_log = []
        self.history = []                 # (register, low, high, sequence) uses by events and commands
        self.writes = []                  # (register, low, high, sequence) of software writes
        self.sequence = 0
        self.enable_sequence = 0
        self.state_log = [(0, 0, 0)]      # (low, high, STATE) changes
        self.busy = []                    # [rise low, rise high, fall low, fall high] of BUSY with the loop off
        self.swap_log = []                # (slot, sample, target, source)
        self.window_log = []
        self.update_log = []
        self.build_log = []
        self.stop_cap = None

    # TIME AND SAMPLES

    def sample_number(self, slot):
        """Number of the valid sample in slot, or of the last valid one before it."""
        if slot < 0:
            return -1
        self.stream.extend(slot + 1)
        return sum(self.stream.valid[:slot + 1]) - 1

    def _valid_slots_from(self, slot):
        n = max(slot, 0)
        self.stream.extend(n)
        count = sum(self.stream.valid[:n])
        while True:
            self.stream.extend(n + 4096)
            while n < len(self.stream.valid):
                if self.stream.valid[n]:
                    yield n, count
                    count += 1
                n += 1
            if self.stream.idle and n > self.stream.changes[-1] + 1:
                return

    def landing(self, low, high, offset, limit=1 << 24):
        """First aligned valid sample at least 16 slots after a request raised in [low, high]."""
        return self._aligned(low + REQUEST_TO_E0, high + REQUEST_TO_E0, offset, limit)

    def _aligned(self, first, certain, offset, limit=1 << 24):
        """First aligned valid sample from slot first; one before slot certain may or may not count."""
        align = self.regs[ALIGN] & 0x1F
        mask = (1 << align) - 1
        for slot, number in self._valid_slots_from(first):
            if (number & mask) == (offset & mask):
                if slot < certain:
                    raise Ambiguous("aligned sample %d at slot %d lies before slot %d, where the request "
                                    "is certain" % (number, slot, certain))
                return slot, number
            if slot > max(certain, 0) + limit:
                break
        else:
            if self.stream.idle:
                return NEVER, None
        raise ModelError("no aligned sample after slot %d" % certain)

    def hold_end(self, land_slot, land_sample):
        for slot, number in self._valid_slots_from(land_slot):
            if number >= land_sample + HOLD_SAMPLES:
                return slot
        return NEVER

    # SAMPLE PATH AND FEEDBACK

    def _segments(self, start, stop):
        slots = np.arange(start, stop)
        return np.searchsorted(np.array(self.swap_slots, dtype=np.int64), slots, side="right")

    def dac(self, start, stop):
        """DAC samples y[b][part][n] of slots [start, stop), each the output of its slot's sample."""
        valid, xs = self.stream.arrays(start - 1, stop)
        segment = self._segments(start - 1, stop)
        return sample_path(xs, valid, self.snapshots, segment)

    def window(self, start, capture_delay):
        """u and f of a capture window whose first sample is in slot start."""
        if not self.data_exact:
            raise ModelError("capture window in an epoch whose stimulus is not known exactly")
        last = start + 512 + capture_delay
        first = start - 32
        for change in self.stream.changes:
            if first - 48 <= change <= last + 48:
                raise Ambiguous("stream change at slot %d inside window at %d" % (change, start))
        self.stream.data_used = max(self.stream.data_used, last)

        pa = [p for slot, p in self.pa_schedule if slot <= start][-1]
        low = start + capture_delay - pa.delay
        first = min(start, low)
        y = self.dac(first, last)
        u = y[:, :, start - first:start - first + 512]
        lagged = y[:, :, low - first:low - first + 512]
        f = np.zeros_like(u)
        for b in range(2):
            f[b] = np.array(pa.feedback(lagged, b))
        return u, f

    def set_gaps(self, slot, period, length):
        """New gap pattern from slot on. A software swap that waits on an idle stream lands on the new one."""
        event = self.swap_event
        waiting = event is not None and event.info["sample"] is None and event.info["source"] == "software"
        if waiting:
            for entry in self.swap_reads:
                self.history.remove(entry)
        self._check_write("gaps", slot, slot)
        self.stream.set_gaps(slot, period, length)
        if not waiting:
            return
        request_low, request_high = self.swap_request[:2]
        landing, number = self._aligned(max(request_low + REQUEST_TO_E0, slot),
                                        max(request_high + REQUEST_TO_E0, slot), self.regs[SWAP_OFFSET])
        self._swap_reads(request_low, landing, self.sequence)
        event.low = event.high = landing
        event.info["sample"] = number
        event.info["busy"][2:] = [landing, landing + NEXT_ARM]
        self.pending.sort(key=lambda e: e.low)

    def set_pa(self, slot, pa):
        self.pa = pa
        self.pa_schedule.append((slot, pa))

    # REGISTER CONFLICTS

    def _read(self, register, low, high, sequence=None, stoppable=False):
        """Record that register is used over [low, high], after software write sequence."""
        if sequence is None:
            sequence = self.enable_sequence
        self.history.append((register, low, high, sequence, stoppable))
        for reg, a, b, seq in self.writes:
            if reg == register and self._conflict(a, b, seq, low, high, sequence):
                raise Ambiguous("register 0x%03x written in [%d, %d] while read in [%d, %d]"
                                % (register, a, b, low, high) if isinstance(register, int) else
                                "%s changed in [%d, %d] while used in [%d, %d]" % (register, a, b, low, high))

    def _check_write(self, register, low, high):
        self.sequence += 1
        for reg, a, b, seq, _ in self.history:
            if reg == register and self._conflict(low, high, self.sequence, a, b, seq):
                raise Ambiguous("register %s written in [%d, %d] while read in [%d, %d]"
                                % (register, low, high, a, b))
        self.writes.append((register, low, high, self.sequence))

    @staticmethod
    def _conflict(write_low, write_high, write_sequence, read_low, read_high, read_sequence):
        # Software accesses run in script order, so a write issued before the
        # command that reads never meets it, and one issued after meets it
        # only when it may land before the read ends.
        if read_sequence is not None and write_sequence <= read_sequence:
            return False
        return write_low <= read_high and read_low <= write_high

    # LOOP EVENTS

    def _schedule(self, event):
        self.pending.append(event)
        self.pending.sort(key=lambda e: e.low)

    def _set_state(self, low, high, state):
        self.state_log.append((low, high, state))

    def advance(self, until):
        """Run every loop event that may happen at or before slot until."""
        if self.stream is None:
            return
        while self.pending and self.pending[0].low <= until:
            event = self.pending.pop(0)
            self.event_log.append(event)
            getattr(self, "_event_" + event.kind)(event)

    def _near(self, kinds, low, high):
        """True when an event of these kinds may happen within [low, high]."""
        for event in self.pending:
            if event.kind in kinds and event.low <= high:
                return True
        for event in self.event_log:
            if event.kind in kinds and event.low <= high and low <= event.high:
                return True
        return False

    def _arm(self, low, high):
        """Step 2 entry: a search or an accumulation capture, armed in [low, high]."""
        search = not self.delay_valid
        if self.search_pending is not None:
            a, b = self.search_pending
            if b < low:
                search = True
            elif a <= high:
                raise Ambiguous("search request [%d, %d] meets capture arm [%d, %d]" % (a, b, low, high))
        self._schedule(Event("capture", low, high, search=search))

    def _event_capture(self, event):
        search = event.info["search"]
        if search:
            self.search_pending = None
        start, number = self.landing(event.low, event.high, self.regs[CAP_OFFSET])
        self._read(ALIGN, event.low, start, stoppable=True)
        self._read(CAP_OFFSET, event.low, start, stoppable=True)
        self._read("gaps", event.low, start, stoppable=True)
        self._set_state(event.low, event.high, 1 if search else 2)
        done_low = start + 512
        if search:
            self._schedule(Event("search", done_low, start + CAPTURE_DONE + SEARCH_DONE,
                                 start=start, number=number))
        else:
            self._read(FB_GAIN_A, start, start + CAPTURE_DONE + ACC_DONE, stoppable=True)
            self._read(FB_GAIN_B, start, start + CAPTURE_DONE + ACC_DONE, stoppable=True)
            self._schedule(Event("accumulated", done_low + ACC_SLOTS, start + CAPTURE_DONE + ACC_DONE,
                                 start=start, number=number, delay=self.loop_delay))

    def _event_search(self, event):
        u, f = self.window(event.info["start"], 0)
        lag, peak = delay_search(u, f)
        self._read(SEARCH_MIN, event.low, event.high)
        self.search_peak = usat(peak >> 8, 32)
        accepted = (peak >> 8) >= self.regs[SEARCH_MIN]
        if accepted:
            self.loop_delay = lag
            self.delay_valid = True
        self.window_log.append(dict(kind="search", slot=event.info["start"], sample=event.info["number"],
                                    lag=lag, peak=peak, accepted=accepted, low=event.low, high=event.high))
        if accepted:
            self._arm(event.low, event.high + NEXT_ARM)
        else:
            self._schedule(Event("capture", event.low, event.high + NEXT_ARM, search=True))

    def _event_accumulated(self, event):
        start = event.info["start"]
        delay = event.info["delay"]
        u, f = self.window(start, delay)
        gain = [unpack(self.regs[FB_GAIN_A], 16), unpack(self.regs[FB_GAIN_B], 16)]
        entries = accumulate(u, f, gain)
        self.window_count += 1
        self.acc_cycles = ACC_CYCLES
        self._set_state(event.low, event.high, 3)

        for reg in (MU, DIAG_LOAD, PIVOT_FLOOR, POWER_MIN):
            self._read(reg, event.low, event.high + SWAP_REQUEST)
        rejected = []
        for b in range(2):
            new = solve(entries[b], self.regs[DIAG_LOAD], self.regs[PIVOT_FLOOR], self.regs[POWER_MIN])
            if new is None:
                rejected.append(True)
                self.err_count[b] = min(self.err_count[b] + 1, 0xFFFF)
            else:
                rejected.append(False)
                mu = self.regs[MU] & 0xF
                self.weights[b] = [tuple(w[p] + rnd(n[p] - w[p], mu) for p in range(2))
                                   for w, n in zip(self.weights[b], new)]
        self.reject = int(rejected[0]) | (int(rejected[1]) << 1)
        self.update_log.append(dict(slot=start, sample=event.info["number"], delay=delay,
                                    rejected=rejected, entries=entries, u=u, f=f,
                                    weights=[list(w) for w in self.weights]))

        self._update_ended(event.low, event.high)

    def _update_ended(self, low, high):
        """The update ended in [low, high + SWAP_REQUEST]; the build waits for a pending swap and the hold."""
        if self.swap_request is not None:
            # a software swap requested before the loop was enabled
            self._set_state(low, high + SWAP_REQUEST, 6)
            self.update_waiting = (low, high)
            return
        hold = self._last_hold()
        if hold > low:
            self._set_state(low, high + SWAP_REQUEST, 6)
        self._schedule(Event("build", max(low, hold), max(high, hold)))

    def _last_hold(self):
        """Slot of the 512th valid sample after the last swap."""
        if not self.swap_log:
            return -NEVER
        land_slot, land_sample = self.swap_log[-1][0], self.swap_log[-1][1]
        return self.hold_end(land_slot, land_sample)

    def _event_build(self, event):
        request_high = event.high + SWAP_REQUEST
        page = self._page_at(event.low)
        if page != self._page_at(request_high):
            raise Ambiguous("page state changes during the update")
        self._check_hold(event.low)
        target = self._build(page)
        event.info["page"] = target
        self._request_swap(event.low, request_high, target, "loop")

    def _event_landed(self, event):
        self._land(event)
        if self.enabled and event.info["source"] == "loop":
            self._arm(event.low, event.high + NEXT_ARM)

    def _page_at(self, slot):
        index = bisect.bisect_right(self.swap_slots, slot)
        return self.swap_targets[index - 1] if index else BYPASS

    def _check_hold(self, slot):
        if self.swap_log:
            land_slot, land_sample = self.swap_log[-1][0], self.swap_log[-1][1]
            if slot < self.hold_end(land_slot, land_sample):
                raise ModelError("idle page written within 512 samples of a swap")

    def _build(self, page):
        idle = 1 if page == PAGE0 else 0
        for b in range(2):
            own, cross = build_gains(self.weights[b])
            for n in range(64):
                self.tables.own[b][idle][n] = own[n]
                self.tables.cross[b][idle][n] = cross[n]
        self.build_log.append(dict(page=idle + 1, weights=[list(w) for w in self.weights]))
        return idle + 1

    def _request_swap(self, low, high, target, source):
        if self.swap_request is not None:
            raise ModelError("second swap request before the first landed")
        slot, number = self.landing(low, high, self.regs[SWAP_OFFSET])
        sequence = self.sequence if source == "software" else None
        self._swap_reads(low, slot, sequence)
        self.swap_request = (low, high, target, source)
        self.swap_event = Event("landed", slot, slot, sample=number, target=target, source=source)
        if source == "loop":
            self._set_state(low, high, 5)
        else:
            self.swap_event.info["busy"] = [low, high, slot, slot + NEXT_ARM]
            self.busy.append(self.swap_event.info["busy"])
        self._schedule(self.swap_event)

    def _swap_reads(self, low, slot, sequence):
        self.swap_reads = []
        for register in (ALIGN, SWAP_OFFSET, "gaps"):
            self._read(register, low, slot, sequence)
            self.swap_reads.append(self.history[-1])

    def _move_swap(self, address, value, low, high):
        """ALIGN or SWAP_OFFSET written while a software swap is pending, which moves its landing."""
        event = self.swap_event
        if event.low < high + REQUEST_TO_E0:
            raise Ambiguous("swap at slot %d may land before the write in [%d, %d] that moves it"
                            % (event.low, low, high))
        for entry in self.swap_reads:
            self.history.remove(entry)
        self._check_write(address, low, high)
        self.regs[address] = value
        request_low, request_high = self.swap_request[:2]
        slot, number = self._aligned(max(request_low + REQUEST_TO_E0, low),
                                     max(request_high, high) + REQUEST_TO_E0, self.regs[SWAP_OFFSET])
        self._swap_reads(request_low, slot, self.sequence)
        event.low = event.high = slot
        event.info["sample"] = number
        self.pending.sort(key=lambda e: e.low)
        event.info["busy"][2:] = [slot, slot + NEXT_ARM]
        return 0

    def _land(self, event):
        slot = event.low
        target = event.info["target"]
        self.swap_slots.append(slot)
        self.swap_samples.append(event.info["sample"])
        self.swap_targets.append(target)
        self.snapshots.append(self.tables.page_arrays(target))
        self.swap_log.append((slot, event.info["sample"], target, event.info["source"]))
        self.swap_request = None
        self.swap_event = None
        if event.info["source"] == "loop" and self.enabled:
            self._set_state(slot, slot + NEXT_ARM, 2)
        if self.update_waiting is not None:
            low, high = self.update_waiting
            self.update_waiting = None
            hold = self.hold_end(slot, event.info["sample"])
            self._schedule(Event("build", max(low, hold), max(high, hold)))

    # SOFTWARE ACCESS

    def _busy_known(self, low, high):
        """BUSY over [low, high], or None when it may change there."""
        if self.enabled or any(e.kind != "landed" for e in self.pending):
            return 1
        for rise_low, rise_high, fall_low, fall_high in self.busy:
            if low <= rise_high and rise_low <= high:
                return None
            if low <= fall_high and fall_low <= high:
                return None
            if rise_high < low and high < fall_low:
                return 1
        return 0

    def write(self, address, data, low, high):
        """Software write with effect somewhere in [low, high]; returns the expected PSLVERR."""
        self.advance(high)
        if address in (ID, CORE_STATUS):
            return 1
        if address in READ_ONLY:
            return 1
        if address in (SWAP_CMD, BUILD_CMD, TBL_DATA) or self._weight_index(address) is not None:
            return self._software_command(address, data, low, high)
        if address == TBL_ADDR:
            self.regs[TBL_ADDR] = data & 0x3FF
            return 0
        if address in (ERR_COUNT_A, ERR_COUNT_B):
            b = 0 if address == ERR_COUNT_A else 1
            self._check_write("err%d" % b, low, high)
            self.err_count[b] = 0
            return 0
        if address == CTRL:
            return self._write_ctrl(data, low, high)
        if address in (ALIGN, SWAP_OFFSET) and self.swap_request is not None and self.swap_request[3] == "software":
            return self._move_swap(address, data & FIELD_MASKS.get(address, 0xFFFFFFFF), low, high)
        if address in RESET_VALUES:
            self._check_write(address, low, high)
            self.regs[address] = data & FIELD_MASKS.get(address, 0xFFFFFFFF)
            return 0
        return 1

    def _weight_index(self, address):
        for b, base in enumerate(WEIGHT_BASE):
            if base <= address < base + 8 * K:
                return b, (address - base) // 8, ((address - base) >> 2) & 1
        return None

    def _software_command(self, address, data, low, high):
        if self.enabled:
            return 1
        busy = self._busy_known(low, high)
        if busy is None:
            raise Ambiguous("software command in [%d, %d] while BUSY may change" % (low, high))
        if busy:
            return 1
        if address == SWAP_CMD:
            target = data & 3
            if target == 3:
                return 1
            self._request_swap(low, high, target, "software")
            return 0
        if address == BUILD_CMD:
            page = self._page_at(high)
            self._build(page)
            self.busy.append([low, high, high, high + SWAP_REQUEST])
            self.running_until = max(self.running_until, high + SWAP_REQUEST)
            self._set_state(low, high, 4)
            self._set_state(low, high + SWAP_REQUEST, 0)
            return 0
        if address == TBL_DATA:
            addr = self.regs[TBL_ADDR]
            bin_index, table, term = addr & 0x3F, (addr >> 6) & 3, (addr >> 8) & 3
            exists = term < TAPS if table < 2 else term == 0
            if not exists:
                return 1
            page = self._page_at(high)
            idle = 1 if page == PAGE0 else 0
            gain = unpack(data, 16)
            self.tables.write_gain(table, term, idle, bin_index, gain)
            self.regs[TBL_ADDR] = (addr & ~0x3F) | ((bin_index + 1) & 0x3F)
            return 0
        b, k, part = self._weight_index(address)
        value = signed(data, 24)
        w = list(self.weights[b][k])
        w[part] = value
        self.weights[b][k] = tuple(w)
        return 0

    def _write_ctrl(self, data, low, high):
        enable = bool(data & 1)
        if data & 2:
            self.search_pending = (low, high)
        if enable and not self.enabled:
            if self.swap_request is not None and self.swap_request[3] == "loop":
                raise Ambiguous("loop enabled in [%d, %d] while its last swap is pending" % (low, high))
            # the search that starts the loop serves any remembered request
            self.search_pending = None
            self._check_write(CTRL, low, high)
            self.enabled = True
            self.delay_valid = False
            self.enable_log.append((low, high))
            self.enable_sequence = self.sequence
            self._set_state(low, high, 1)
            self._arm(low, max(high, self.running_until) + NEXT_ARM)
        elif not enable and self.enabled:
            self._check_write(CTRL, low, high)
            for event in self.event_log:
                if event.kind == "search" and event.high >= low:
                    raise Ambiguous("loop stopped in [%d, %d] near a loop event" % (low, high))
                if event.kind == "accumulated" and event.high + SWAP_REQUEST >= low:
                    raise Ambiguous("loop stopped in [%d, %d] near an update" % (low, high))
            if self.swap_request is not None and self.swap_request[3] == "loop":
                if self.swap_request[1] >= low:
                    raise Ambiguous("loop stopped in [%d, %d] near a swap request" % (low, high))
                # the requested swap still lands and holds BUSY until then
                slot = self.swap_event.low
                self.busy.append([self.swap_request[0], self.swap_request[1], slot, slot + NEXT_ARM])
            self.update_waiting = None
            for event in self.pending:
                if event.kind in ("search", "accumulated"):
                    self.running_until = max(self.running_until, event.high)
            self.pending = [e for e in self.pending if e.kind == "landed"]
            self.history = [(reg, a, min(b, high) if stoppable else b, seq, stoppable)
                            for reg, a, b, seq, stoppable in self.history]
            self.enabled = False
            self._set_state(low, high, 0)
        self.regs[CTRL] = int(enable)
        return 0

    def read(self, address, low, high):
        """Expected (data, mask, PSLVERR) of a read anywhere in [low, high]."""
        self.advance(high)
        if address == ID:
            return ID_VALUE, 0xFFFFFFFF, 0
        if address == CORE_STATUS:
            return 1, 1, 0
        if address in WRITE_ONLY:
            return 0, 0xFFFFFFFF, 0
        if address == STATUS:
            return self.status(low, high)
        if address in RESET_VALUES:
            return self.regs[address], FIELD_MASKS.get(address, 0xFFFFFFFF), 0
        weight = self._weight_index(address)
        if weight is not None:
            b, k, part = weight
            return self.weights[b][k][part] & 0xFFFFFFFF, 0xFFFFFFFF, 0
        values = {
            ERR_COUNT_A: self.err_count[0],
            ERR_COUNT_B: self.err_count[1],
            WINDOW_COUNT: self.window_count,
            ACC_CYCLES_REG: self.acc_cycles,
            SWAP_COUNT: len(self.swap_log),
            SWAP_SAMPLE: self.swap_samples[-1] if self.swap_samples else 0,
            SEARCH_PEAK: self.search_peak,
            REJECT: self.reject,
        }
        if address in values:
            self._check_stable(address, low, high)
            return values[address] & 0xFFFFFFFF, FIELD_MASKS.get(address, 0xFFFFFFFF), 0
        if address == SAMPLE_COUNT:
            first = self.sample_number(low)
            last = self.sample_number(high)
            if first != last:
                raise Ambiguous("SAMPLE_COUNT read while samples are counted")
            return (first + 1) & 0xFFFFFFFF, 0xFFFFFFFF, 0
        return 0, 0xFFFFFFFF, 1

    def _check_stable(self, address, low, high):
        """A counter read must not meet a loop event that changes it."""
        changing = {
            WINDOW_COUNT: ("accumulated",),
            ACC_CYCLES_REG: ("accumulated",),
            ERR_COUNT_A: ("accumulated",),
            ERR_COUNT_B: ("accumulated",),
            REJECT: ("accumulated",),
            SEARCH_PEAK: ("search",),
            SWAP_COUNT: ("landed",),
            SWAP_SAMPLE: ("landed",),
        }[address]
        if self._near(changing, low, high):
            raise Ambiguous("read of 0x%03x in [%d, %d] meets a loop event" % (address, low, high))

    def state_over(self, low, high):
        """STATE over [low, high] when it is known there, else None."""
        current = None
        for a, b, state in self.state_log:
            if b < low:
                current = state
            elif a <= high:
                return None
        for event in self.pending:
            if event.low <= high:
                return None
        return current

    def status(self, low, high):
        value = 0
        mask = 0
        landing_near = self._near(("landed",), low, high)
        if not landing_near and self._page_at(low) == self._page_at(high):
            value |= self._page_at(low)
            mask |= 0x3
            request = self.swap_request
            if request is None or request[1] < low:
                value |= int(request is not None) << 2
                mask |= 0x4
        busy = self._busy_known(low, high)
        if busy is not None:
            value |= busy << 3
            mask |= 0x8
        stable = not self._near(("search",), low, high)
        stable = stable and not any(e.kind == "capture" and e.info["search"] and e.low <= high
                                    for e in self.pending + self.event_log if e.high >= low)
        stable = stable and not any(a <= high and low <= b for a, b in self.enable_log)
        if stable:
            value |= int(self.delay_valid) << 4
            value |= (self.loop_delay & 0x1F) << 8
            mask |= 0x10 | (0x1F << 8)
        state = self.state_over(low, high)
        if state is not None:
            value |= state << 16
            mask |= 0xF << 16
        return value, mask, 0

    def finish(self, until):
        self.advance(until)

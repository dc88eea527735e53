import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpd_model as m  # noqa: E402

OPCODES = {
    "SEED": 0x01, "AMP": 0x02, "GAPS": 0x03, "PA": 0x04, "START": 0x05, "STOP": 0x06,
    "WAIT_SLOT": 0x10, "WAIT_NS": 0x11,
    "WRITE": 0x20, "READ": 0x21, "POLL": 0x22, "FIGURE": 0x23,
    "TABLE": 0x30, "SWAP": 0x31,
    "CORE_RESET": 0x40, "APB_RESET": 0x41, "WRITE_RESET": 0x42, "APB_CUT": 0x43,
    "LATENCY": 0x50, "END": 0xFF,
}

TABLE_CODES = 6
FIGURE_WINDOW_CYCLES = 1
PRE_STREAM = -(1 << 30)
ANNOUNCE_MARGIN = 8
RESET_TO_SLOT0 = 11
PCLK_SLOTS = 12
CUT_IDLE_CYCLES = 6
REQUEST_PS = 20000
RESPONSE_BY_RULE = 2

OUT_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def q14(value):
    return int(round(value * 16384))


def gain_word(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def pa_coefficients(c1, c3, k):
    return tuple((q14(z.real), q14(z.imag)) for z in (complex(c1), complex(c3), complex(k)))


# PA AND GAINS OF THE LEARNING RUNS

PA_A = pa_coefficients(0.9, -0.25 + 0.05j, 0.02)
PA_B = pa_coefficients(0.88, -0.22 - 0.04j, 0.025)
FB_GAIN = (gain_word(q14(1 / 0.9), 0), gain_word(q14(1 / 0.88), 0))
SEEDS = (0x2545F491, 0x9E3779B9)


class Script:
    """One bench script, written alongside the model that predicts it."""

    def __init__(self, name, seeds=SEEDS, amps=(1024, 1024), delay=0, pa=(PA_A, PA_B)):
        self.name = name
        self.words = []
        self.seeds = list(seeds)
        self.amps = list(amps)
        self.pa = m.PaModel(delay, pa)
        self.tables = m.Tables()
        self.idle_block = m.Block(None, self.pa, self.tables)
        self.block = None
        self.low = self.high = PRE_STREAM
        self.announced = 0
        # A later ALIGN or SWAP_OFFSET write moves a pending software swap, so
        # while this is set its landing is not announced yet.
        self.swap_moves = False
        self.epochs = []
        self.command("SEED", *seeds)
        self.command("AMP", *amps)
        self._pa_command()

    # EMISSION

    def command(self, name, *args):
        self.words.append((OPCODES[name] << 24) | len(args))
        for a in args:
            self.words.append(a & 0xFFFFFFFF)

    def _pa_command(self):
        words = [self.pa.delay]
        for branch in self.pa.coefficients:
            words += [gain_word(re, im) for re, im in branch]
        self.command("PA", *words)

    def _stream_slot(self):
        if self.block is None:
            return None
        if self.low != self.high:
            raise m.ModelError("stream command after an APB access needs a WAIT_SLOT first")
        return self.high + 1

    def _advance_cursor(self, cost):
        self.high += cost
        if self.block is None and self.high >= 0:
            raise m.ModelError("too many commands before the stream starts")

    # STREAM

    def amp(self, a, b):
        slot = self._stream_slot()
        if slot is not None:
            self.block.stream.set_amps(slot, [a, b])
        self.amps = [a, b]
        self.command("AMP", a, b)

    def set_pa(self, delay, pa=None):
        slot = self._stream_slot()
        if slot is not None:
            self.block.stream.mark_change(slot)
        self.pa = m.PaModel(delay, pa if pa is not None else self.pa.coefficients)
        if self.block is not None:
            self.block.set_pa(slot, self.pa)
        self._pa_command()

    def gaps(self, period, length):
        slot = self._stream_slot()
        if slot is None:
            raise m.ModelError("gap pattern must be set on a known slot")
        self.block.set_gaps(slot, period, length)
        self.command("GAPS", period, length)

    def stop(self):
        slot = self._stream_slot()
        self.block._check_write("gaps", slot, slot)
        self.block.stream.stop(slot)
        self.command("STOP")

    def start(self):
        if self.block is not None:
            raise m.ModelError("stream already running")
        self.pre_slots = self.high - PRE_STREAM
        self.block = self.idle_block
        self.block.stream = m.Stream(self.seeds, self.amps)
        self.block.pa = self.pa
        self.block.pa_schedule = [(-(1 << 40), self.pa)]
        self.command("START")
        self.low = self.high = -1

    def _model(self):
        return self.block if self.block is not None else self.idle_block

    # WAITS

    def wait(self, slot):
        if self.block is None:
            raise m.ModelError("WAIT_SLOT before the stream starts")
        self.block.advance(slot)
        self._announce(slot)
        self.command("WAIT_SLOT", slot)
        self.low = max(self.low, slot)
        self.high = max(self.high, slot)

    def _landings(self):
        block = self._model()
        done = [(s, n, t, src) for s, n, t, src in block.swap_log]
        if self.swap_moves:
            return done
        pending = sorted((e.low, e.info["sample"], e.info["target"], e.info["source"])
                         for e in block.pending if e.kind == "landed" and e.info["sample"] is not None)
        return done + pending

    def _announce(self, limit):
        block = self._model()
        landings = self._landings()
        while self.announced < len(landings):
            slot, sample, target, source = landings[self.announced]
            previous = landings[self.announced - 1][0] if self.announced else None
            if previous is not None and previous + 16 > self.high:
                if previous + 16 > limit:
                    break
                self.command("WAIT_SLOT", previous + 16)
                self.low = self.high = previous + 16
            if slot < self.high + ANNOUNCE_MARGIN:
                raise m.ModelError("%s: swap landing at slot %d announced at slot %d"
                                   % (self.name, slot, self.high))
            if target != m.BYPASS:
                self.table_commands(block.tables, target)
            self.command("SWAP", sample, target)
            self.announced += 1

    def table_commands(self, tables, page):
        for code, gains in enumerate(tables.page_gains(page)):
            if any(g is None for g in gains):
                continue
            self.command("TABLE", code, page - 1, *[gain_word(re, im) for re, im in gains])

    # APB

    def _cost(self, address):
        return m.LOCAL_SLOTS if address in (m.ID, m.CORE_STATUS) else m.APB_SLOTS

    def write(self, address, data, error=None):
        low = self.low
        self._advance_cursor(self._cost(address))
        expected = self._model().write(address, data, low, self.high)
        if error is not None and error != expected:
            raise m.ModelError("%s: write 0x%03x expected error %d, model says %d"
                               % (self.name, address, error, expected))
        self.command("WRITE", address, data, expected)
        self._announce(self.high)
        return expected

    def read(self, address, expected=None, mask=None, error=None):
        low = self.low
        self._advance_cursor(self._cost(address))
        value, model_mask, model_error = self._model().read(address, low, self.high)
        if expected is not None and expected != value:
            raise m.ModelError("%s: read 0x%03x expects 0x%x, model says 0x%x"
                               % (self.name, address, expected, value))
        if mask is not None:
            model_mask = mask
        if error is not None:
            model_error = error
        self.command("READ", address, value & model_mask, model_mask, model_error)
        return value

    def poll(self, address, value, mask, ready_low, ready_high):
        """Poll until a condition that the model places in [ready_low, ready_high]."""
        timeout = max(ready_high, self.high) - self.low + 4 * m.APB_SLOTS
        self.command("POLL", address, value, mask, timeout)
        self.low = max(self.low, ready_low)
        self.high = max(self.high, ready_high) + self._cost(address)

    def figure(self, address, code):
        self._advance_cursor(m.APB_SLOTS)
        self.command("FIGURE", address, code)

    # RESETS

    def core_reset(self, low_slots, phase_ps):
        """Assert rst_n; the model starts a new epoch whose stimulus is only known approximately."""
        self.command("CORE_RESET", low_slots, phase_ps)
        self._new_epoch(low_slots)

    def write_reset(self, address, data, delay_ps, low_slots):
        self.command("WRITE_RESET", address, data, delay_ps, low_slots)
        self._new_epoch(low_slots)

    def apb_cut(self, address, data, write, delay_ps, presetn_ps, rst_slots, error, performed=False):
        """A transfer cut by presetn, rst_n or both, that delay after its setup edge."""
        self.command("APB_CUT", address, data, write, delay_ps, presetn_ps, rst_slots, error)
        if rst_slots:
            # only the table macros keep a write that rst_n meets
            if performed:
                low = self.low
                self._advance_cursor(self._cost(address) + CUT_IDLE_CYCLES * PCLK_SLOTS)
                self._model().write(address, data, low, self.high)
            self._new_epoch(rst_slots)
            return
        low = self.low
        self._advance_cursor(self._cost(address) + (CUT_IDLE_CYCLES + 4) * PCLK_SLOTS + presetn_ps // 833)
        # The write is performed once the request has risen, two pclk edges after the setup edge.
        if write and delay_ps > REQUEST_PS:
            self._model().write(address, data, low, self.high)

    def read_after_release(self, address):
        """A read of a qtr register right after the core reset, which the bench judges by CORE_STATUS."""
        self.command("READ", address, m.RESET_VALUES[address], 0xFFFFFFFF, RESPONSE_BY_RULE)
        self._advance_cursor(m.APB_SLOTS)

    def apb_reset(self, cycles, phase_ps):
        self.command("APB_RESET", cycles, phase_ps)
        self._advance_cursor(cycles * 12 + 48)

    def _new_epoch(self, low_slots):
        old = self.block
        absolute = self.high + low_slots + RESET_TO_SLOT0
        old.stream.extend(absolute + 1)
        state = old.stream.states[absolute]
        self.epochs.append((old, self.high + low_slots + RESET_TO_SLOT0))
        stream = m.Stream(state, self.amps)
        self.block = m.Block(stream, self.pa, old.tables, data_exact=False)
        self.announced = 0
        self.low = self.high = -RESET_TO_SLOT0

    # END

    def latency(self):
        self.command("LATENCY")

    def end(self):
        self.command("END")
        self.epochs.append((self.block, self.high))
        self.total_slots = self.pre_slots + sum(max(h, 0) for _, h in self.epochs)

    def save(self, folder=OUT_DIR):
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// Generated by model/cases.py. Do not edit; run python3 model/cases.py instead.\n")
            for word in self.words:
                out.write("%08x\n" % word)
        return path


# FIGURES OF MERIT

def evm(block, start, stop):
    """EVM of the PA output against the best linear copy of the input, in percent."""
    valid, xs = block.stream.arrays(start, stop)
    y = block.dac(start, stop)
    results = []
    for b in range(2):
        x = (xs[b, 0] + 1j * xs[b, 1]) * 4.0
        f_pd = np.array(block.pa.feedback(y, b), dtype=np.float64)
        bypass = np.zeros_like(y)
        bypass[:, 0] = xs[:, 0] * 4
        bypass[:, 1] = xs[:, 1] * 4
        f_by = np.array(block.pa.feedback(bypass, b), dtype=np.float64)
        figures = []
        if not np.any(x):
            results.append([float("nan"), float("nan")])
            continue
        for f in (f_by, f_pd):
            z = f[0] + 1j * f[1]
            gain = np.vdot(x, z) / np.vdot(x, x)
            figures.append(100 * np.sqrt(np.mean(np.abs(z - gain * x) ** 2) / np.mean(np.abs(gain * x) ** 2)))
        results.append(figures)
    return results


def summary(script, block=None):
    block = block or script.block
    swaps = sum(len(b.swap_log) for b, _ in script.epochs)
    windows = sum(b.window_count for b, _ in script.epochs)
    line = "%-12s slots %7d  swaps %2d  windows %2d" % (script.name, script.total_slots, swaps, windows)
    if block.update_log and block.swap_log:
        last = block.swap_log[-1][0]
        figures = evm(block, last + 64, last + 64 + 8192)
        for b in range(2):
            if np.isnan(figures[b][0]):
                line += "  EVM %s muted" % "AB"[b]
            else:
                line += "  EVM %s %.2f%% -> %.2f%%" % ("AB"[b], figures[b][0], figures[b][1])
    print(line)


# COMMON STEPS

class Phases:
    """Reproducible phases within a pclk cycle, 1 to 9 ns."""

    def __init__(self, seed):
        self.state = seed

    def next(self):
        self.state = (1103515245 * self.state + 12345) % (1 << 31)
        return 1000 + (self.state >> 8) % 8000


def learning_setup(s, mu=1, gain=FB_GAIN, search_min=None):
    s.write(m.ALIGN, 16)
    s.write(m.CAP_OFFSET, 2048)
    s.write(m.SWAP_OFFSET, 65000)
    s.write(m.FB_GAIN_A, gain[0])
    s.write(m.FB_GAIN_B, gain[1])
    s.write(m.MU, mu)
    if search_min is not None:
        s.write(m.SEARCH_MIN, search_min)


def period_slot(period, offset):
    return period * 65536 + offset


def check_loop(s, swaps, windows, errors=(0, 0), reject=0):
    s.read(m.SWAP_COUNT, swaps)
    s.read(m.WINDOW_COUNT, windows)
    s.read(m.ERR_COUNT_A, errors[0])
    s.read(m.ERR_COUNT_B, errors[1])
    s.read(m.REJECT, reject)
    s.read(m.STATUS)


def read_weights(s, branch):
    for k in range(m.K):
        s.read(m.WEIGHT_BASE[branch] + 8 * k)
        s.read(m.WEIGHT_BASE[branch] + 8 * k + 4)


# SOFTWARE STEPS

def write_weights(s, branch, weights):
    for k, (re, im) in enumerate(weights):
        s.write(m.WEIGHT_BASE[branch] + 8 * k, re & 0xFFFFFF)
        s.write(m.WEIGHT_BASE[branch] + 8 * k + 4, im & 0xFFFFFF)


def settle(s):
    """Wait until the cursor is one known slot again."""
    s.wait(s.high)


def step_past(s):
    """Wait one slot beyond the cursor, so that a read follows the effect of the last write."""
    s.wait(s.high + 1)


def poll_idle(s):
    block = s._model()
    block.advance(max([s.high] + [e.low for e in block.pending if e.kind == "landed"]))
    falls = [b[3] for b in block.busy if b[3] is not None]
    ready = max(falls + [s.high])
    s.poll(m.STATUS, 0, 0x8, s.low, ready)
    settle(s)


def software_build(s, weights_a, weights_b):
    write_weights(s, 0, weights_a)
    write_weights(s, 1, weights_b)
    s.write(m.BUILD_CMD, 1, 0)
    poll_idle(s)


def software_swap(s, target, align=10):
    """Swap on a sample far enough ahead that the request cannot miss it."""
    settle(s)
    block = s._model()
    if block.regs[m.ALIGN] != align:
        s.write(m.ALIGN, align)
    request_high = s.high + 2 * m.APB_SLOTS
    mask = (1 << align) - 1
    offset = (block.sample_number(request_high + m.REQUEST_TO_E0 + 32) + 1) & mask
    s.write(m.SWAP_OFFSET, offset)
    s.write(m.SWAP_CMD, target, 0)
    poll_idle(s)


def q20_pairs(values):
    return [(int(round(complex(v).real * (1 << 20))), int(round(complex(v).imag * (1 << 20)))) for v in values]


def polynomial(g0=1.0, g3=0.0, g5=0.0, t1=0.0, t3=0.0, t5=0.0, c1=0.0, c3=0.0):
    return q20_pairs((g0, g3, g5, t1, t3, t5, c1, c3))


def own_and_cross(g0, g3, g5, c1, c3):
    """Exactly K weights: tap 0 and the cross term, every further tap zero."""
    return q20_pairs((g0, g3, g5) + (0, 0, 0) * (m.TAPS - 1) + (c1, c3))


def status_word(page, pending=0, busy=0, delay=None, state=0):
    word = page | (pending << 2) | (busy << 3) | (state << 16)
    if delay is not None:
        word |= 0x10 | (delay << 8)
    return word


def gap_start(s):
    """First slot of the next invalid stretch after the cursor."""
    block = s.block
    slot = s.high + 1
    block.stream.extend(slot + 1)
    while not (block.stream.valid[slot - 1] and not block.stream.valid[slot]):
        slot += 1
        block.stream.extend(slot + 1)
    return slot


# RUNS

def run_workload():
    s = Script("workload", amps=(1300, 1300), delay=7)
    learning_setup(s)
    s.latency()
    s.start()
    s.write(m.CTRL, 1)
    s.wait(period_slot(0, 40000))
    s.read(m.STATUS)
    s.wait(period_slot(1, 40000))
    s.read(m.STATUS)
    s.read(m.SEARCH_PEAK)
    s.wait(period_slot(2, 20000))
    s.read(m.ACC_CYCLES_REG, m.ACC_CYCLES)
    s.figure(m.ACC_CYCLES_REG, FIGURE_WINDOW_CYCLES)
    check_loop(s, 1, 1)
    s.read(m.SWAP_SAMPLE, period_slot(1, 65000))
    s.wait(period_slot(3, 1024))
    check_loop(s, 2, 2)
    s.read(m.SWAP_SAMPLE, period_slot(2, 65000))
    s.read(m.ACC_CYCLES_REG, m.ACC_CYCLES)
    read_weights(s, 0)
    read_weights(s, 1)
    s.end()
    return s


def run_delays():
    s = Script("delays", amps=(1200, 1100), delay=31)
    learning_setup(s)
    s.start()
    s.write(m.CTRL, 3)
    period = 0
    for delay in (1, 0):
        s.wait(period_slot(period + 1, 20000))
        s.read(m.STATUS)
        s.read(m.SEARCH_PEAK)
        settle(s)
        s.set_pa(delay)
        s.write(m.CTRL, 3)
        s.wait(period_slot(period + 2, 1024))
        check_loop(s, period // 2 + 1, period // 2 + 1)
        period += 2
    s.wait(period_slot(period + 1, 20000))
    s.read(m.STATUS)
    s.read(m.SEARCH_PEAK)
    s.wait(period_slot(period + 1, 65000) + 512)
    check_loop(s, 3, 3)
    s.end()
    return s


def run_first_swap():
    s = Script("first_swap", seeds=(0x13579BDF, 0x2468ACE1), amps=(1400, 1250), delay=12)
    learning_setup(s, mu=0)
    s.start()
    s.write(m.CTRL, 1)
    s.wait(period_slot(1, 20000))
    s.read(m.STATUS)
    s.read(m.SEARCH_PEAK)
    s.wait(period_slot(1, 65000) + 1024)
    check_loop(s, 1, 1)
    s.read(m.SWAP_SAMPLE, period_slot(1, 65000))
    s.end()
    return s


def run_phases():
    s = Script("phases", amps=(1500, 900))
    s.start()
    s.wait(64)
    s.gaps(1024, 768)
    software_build(s, polynomial(1.05, 0.2 - 0.1j, 0.05, 0.03j, 0, 0, -0.02, 0.01j),
                   polynomial(0.95 + 0.05j, 0.15, 0, -0.02, 0.01, 0, 0.03, 0))
    s.write(m.ALIGN, 2)
    settle(s)
    builds = {
        1: (polynomial(0.9, 0.3, -0.1, 0.05, 0, 0, 0.01, 0), polynomial(1.1, 0.1j, 0, 0, 0, 0.02, 0, -0.01)),
    }
    targets = (m.PAGE0, m.PAGE1, m.PAGE0, m.PAGE1)
    for offset, target in enumerate(targets):
        if offset in builds:
            software_build(s, *builds[offset])
        block = s.block
        s.write(m.SWAP_OFFSET, offset)
        settle(s)
        # Issue the request at the start of an invalid stretch, so that it is
        # raised before the next aligned valid sample whatever the APB timing.
        s.wait(gap_start(s))
        s.write(m.SWAP_CMD, target, 0)
        poll_idle(s)
        landing = block.swap_log[-1]
        s.read(m.SWAP_SAMPLE, landing[1])
        s.read(m.STATUS)
    s.read(m.SWAP_COUNT, 4)
    s.end()
    return s


def run_core_reset():
    s = Script("core_reset", amps=(1200, 1000))
    s.start()
    s.wait(32)
    software_build(s, polynomial(1.1, -0.2, 0, 0.05, 0, 0, 0.02j, 0), polynomial(0.9, 0.1j, 0, 0, 0, 0, -0.03, 0))
    software_swap(s, m.PAGE0)

    def after_reset():
        s.wait(0)
        s.read(m.ID)
        s.poll(m.CORE_STATUS, 1, 1, 0, 64)
        settle(s)
        s.read(m.CTRL, 0)
        s.read(m.ALIGN, 16)
        s.read(m.STATUS, 0)
        s.read(m.SWAP_COUNT, 0)
        s.read(m.WEIGHT_BASE[0], 1 << 20)
        s.read(m.WEIGHT_BASE[1] + 8 * 6, 0)

    # loop running, reset in the middle of its first search window
    s.write(m.ALIGN, 16)
    s.write(m.CAP_OFFSET, s.high + 2 * m.APB_SLOTS + 600)
    s.write(m.CTRL, 1)
    s.wait(s.high + 700)
    s.core_reset(24, 250)
    after_reset()

    # one reset in each cycle of a clk_qtr period, the page kept in the macros
    for cycle in range(4):
        software_swap(s, m.PAGE0)
        slot = s.high + 200
        slot += (cycle - slot) % 4
        s.wait(slot)
        s.core_reset(24, 100 + 90 * cycle)
        after_reset()

    # resets in each step of a register-file write
    for step, delay in enumerate((0, 5000, 10000, 15000, 20000, 25000)):
        address, data = ((m.SWAP_OFFSET, 0x12345), (m.ALIGN, 3), (m.MU, 7))[step % 3]
        s.wait(s.high + 50)
        s.write_reset(address, data, delay, 24)
        s.wait(0)
        s.read(m.ID)
        s.poll(m.CORE_STATUS, 1, 1, 0, 64)
        settle(s)
        s.read(address, m.RESET_VALUES[address])

    # rst_n at its minimum in each pclk cycle of a write and its return to idle,
    # with a read on the first pclk cycle after the release
    # and in 1 ns steps where the write is performed just before rst_n falls
    phases = Phases(0x1D2C)
    delays = [10000 * cycle + phases.next() for cycle in range(12)] + [24500 + 1000 * step for step in range(10)]
    for cycle, delay in enumerate(delays):
        address, data = ((m.SWAP_OFFSET, 0x2468 + cycle), (m.MU, 9), (m.DIAG_LOAD, 0x777 + cycle))[cycle % 3]
        s.wait(s.high + 50)
        s.apb_cut(address, data, 1, delay, 0, 24, RESPONSE_BY_RULE)
        s.read_after_release(address)
        s.wait(0)
        s.read(m.ID)
        s.poll(m.CORE_STATUS, 1, 1, 0, 64)
        settle(s)
        s.read(address, m.RESET_VALUES[address])

    # a gain write that rst_n meets stays in the idle page once performed,
    # whatever its response (OKAY, unperformed, performed with PSLVERR)
    software_build(s, polynomial(0.8, 0.1, 0, 0, 0, 0, 0.05, 0), polynomial(1.2, 0, -0.1j, 0, 0, 0, 0, 0.02))
    for bin_index, delay, performed, error in ((5, 45000, True, RESPONSE_BY_RULE), (6, 5000, False, RESPONSE_BY_RULE),
                                               (7, 28800, True, 1)):
        s.write(m.TBL_ADDR, (0 << 8) | (0 << 6) | bin_index, 0)
        s.apb_cut(m.TBL_DATA, gain_word(q14(-0.5), q14(0.25)), 1, delay, 0, 24, error, performed)
        s.wait(0)
        s.read(m.ID)
        s.poll(m.CORE_STATUS, 1, 1, 0, 64)
        settle(s)
        s.read(m.TBL_ADDR, 0)
    software_swap(s, m.PAGE0)
    s.wait(s.high + 1500)
    s.read(m.STATUS)
    s.end()
    return s


def run_apb_reset():
    s = Script("apb_reset", amps=(1000, 1200))
    s.start()
    s.wait(32)
    s.write(m.SWAP_OFFSET, 0x5A5A)
    s.write(m.MU, 5)

    # presetn during a register-file read, which the APB side abandons
    s.apb_reset(3, 2500)
    s.read(m.SWAP_OFFSET, 0x5A5A)
    s.read(m.SWAP_OFFSET, 0x5A5A)
    s.read(m.MU, 5)
    software_build(s, polynomial(1.0, 0.1, 0, 0, 0, 0, 0, 0), polynomial(1.0, -0.1j, 0, 0, 0, 0, 0, 0))
    software_swap(s, m.PAGE0)
    s.apb_reset(2, 7000)
    s.read(m.STATUS)
    s.read(m.STATUS)
    s.read(m.SWAP_COUNT, 1)

    # both resets at once
    s.wait(s.high + 40)
    s.core_reset(24, 300)
    s.apb_reset(2, 1000)
    s.wait(0)
    s.read(m.ID)
    s.poll(m.CORE_STATUS, 1, 1, 0, 200)
    settle(s)
    s.read(m.SWAP_OFFSET, 0)
    s.read(m.MU, 2)
    s.read(m.SWAP_COUNT, 0)
    software_swap(s, m.PAGE0)
    s.read(m.STATUS)

    # presetn at its minimum in each pclk cycle of a write and its return to
    # idle, with a read on the first pclk cycle after the release
    phases = Phases(0x5EED)
    registers = (m.SWAP_OFFSET, m.CAP_OFFSET, m.DIAG_LOAD, m.POWER_MIN)
    for cycle in range(14):
        address = registers[cycle % len(registers)]
        s.apb_cut(address, 0x00A50000 + 0x111 * cycle, 1, 10000 * cycle + phases.next(), 20000, 0, 0)
        s.read(address)
    for cycle in (1, 4):
        s.apb_cut(m.CAP_OFFSET, 0, 0, 10000 * cycle + phases.next(), 20000, 0, 0)
        s.read(m.CAP_OFFSET)

    # both resets at their minimum, falling together in each pclk cycle of a write
    for cycle in range(12):
        address = registers[cycle % len(registers)]
        settle(s)
        s.wait(s.high + 40)
        s.apb_cut(address, 0x00C30000 + cycle, 1, 10000 * cycle + phases.next(), 20000, 24, RESPONSE_BY_RULE)
        s.read(m.ID)
        s.wait(0)
        s.poll(m.CORE_STATUS, 1, 1, 0, 200)
        settle(s)
        s.read(address, m.RESET_VALUES[address])
    software_swap(s, m.PAGE0)
    s.read(m.STATUS)
    s.end()
    return s


def run_muted():
    s = Script("muted", amps=(1300, 0), delay=5)
    learning_setup(s)
    s.write(m.POWER_MIN, 0x8000)
    s.start()
    s.write(m.CTRL, 1)
    s.wait(period_slot(2, 20000))
    check_loop(s, 1, 1, (0, 1), 2)
    settle(s)
    s.amp(0, 1300)
    s.wait(period_slot(3, 20000))
    check_loop(s, 2, 2, (0, 2), 2)
    s.write(m.ERR_COUNT_B, 0, 0)
    s.read(m.ERR_COUNT_B, 0)
    read_weights(s, 0)
    weights_a = list(s.block.weights[0])
    s.wait(period_slot(3, 65000) + 1024)
    check_loop(s, 3, 3, (1, 0), 1)
    if s.block.weights[0] != weights_a:
        raise m.ModelError("muted branch A changed its weights")
    read_weights(s, 0)
    read_weights(s, 1)

    # search with A silent in bypass, so that lane A adds exactly nothing to the peak
    s.write(m.CTRL, 0)
    poll_idle(s)
    software_swap(s, m.BYPASS)
    settle(s)
    s.amp(0, 1000)
    s.write(m.ALIGN, 16)
    s.write(m.CTRL, 1)
    s.wait(period_slot(5, 40000))
    s.read(m.STATUS)
    s.read(m.SEARCH_PEAK)
    s.end()
    return s


def run_no_signal():
    s = Script("no_signal", amps=(0, 0), delay=9)
    learning_setup(s)
    s.write(m.CTRL, 1)
    s.start()
    s.wait(period_slot(0, 40000))
    s.read(m.STATUS)
    s.read(m.SEARCH_PEAK, 0)
    s.read(m.WINDOW_COUNT, 0)
    settle(s)
    s.amp(1100, 1200)
    s.wait(period_slot(1, 40000))
    s.read(m.STATUS)
    s.read(m.SEARCH_PEAK)
    s.read(m.WINDOW_COUNT, 0)
    s.end()
    return s


def run_gaps():
    s = Script("gaps", amps=(1300, 1200), delay=3)
    learning_setup(s)
    s.start()
    s.wait(100)
    s.gaps(16, 3)
    s.write(m.CTRL, 1)
    block = s.block
    s.wait(int(period_slot(1, 65000) * 16 / 13) + 2048)
    check_loop(s, 1, 1)
    s.read(m.SEARCH_PEAK)
    s.read(m.SWAP_SAMPLE, period_slot(1, 65000))
    s.write(m.CTRL, 0)
    settle(s)
    s.stop()
    s.wait(s.high + 64)
    s.read(m.SAMPLE_COUNT)
    s.end()
    return s


def run_registers():
    s = Script("registers", amps=(800, 800))
    s.read(m.ID, m.ID_VALUE)
    s.read(m.CORE_STATUS, 1)
    for address, value in sorted(m.RESET_VALUES.items()):
        s.read(address, value)
    for address in (m.STATUS, m.ERR_COUNT_A, m.ERR_COUNT_B, m.WINDOW_COUNT, m.ACC_CYCLES_REG,
                    m.SAMPLE_COUNT, m.SWAP_COUNT, m.SWAP_SAMPLE, m.SEARCH_PEAK, m.REJECT):
        s.read(address, 0)
    for k in range(m.K):
        s.read(m.WEIGHT_BASE[0] + 8 * k, (1 << 20) if k == 0 else 0)
        s.read(m.WEIGHT_BASE[1] + 8 * k + 4, 0)

    # write and read back
    patterns = {
        m.ALIGN: 0xFFFFFFFF, m.SWAP_OFFSET: 0xA5A5A5A5, m.CAP_OFFSET: 0x5A5A5A5A,
        m.SEARCH_MIN: 0x00C0FFEE, m.MU: 0xFFFFFFF3, m.DIAG_LOAD: 0x12345678,
        m.PIVOT_FLOOR: 0x00000FFF, m.POWER_MIN: 0xFFFFFFFF, m.FB_GAIN_A: 0x7FFF8000,
        m.FB_GAIN_B: 0x80007FFF, m.TBL_ADDR: 0xFFFFFFFF,
    }
    for address, value in patterns.items():
        s.write(address, value, 0)
        s.read(address, value & m.FIELD_MASKS.get(address, 0xFFFFFFFF))
    s.write(m.WEIGHT_BASE[0] + 8 * 3, 0x00800000, 0)
    s.read(m.WEIGHT_BASE[0] + 8 * 3, 0xFF800000)
    s.write(m.WEIGHT_BASE[1] + 8 * (m.K - 1) + 4, 0xFF7FFFFF, 0)
    s.read(m.WEIGHT_BASE[1] + 8 * (m.K - 1) + 4, 0x007FFFFF)

    # error responses
    for address in (m.ID, m.CORE_STATUS, m.STATUS, m.WINDOW_COUNT, m.ACC_CYCLES_REG, m.SAMPLE_COUNT,
                    m.SWAP_COUNT, m.SWAP_SAMPLE, m.SEARCH_PEAK, m.REJECT):
        s.write(address, 0xFFFFFFFF, 1)
    for address in (0x008, 0x00C, 0x074, 0x0FC, m.WEIGHT_BASE[0] + 8 * m.K, m.WEIGHT_BASE[1] + 8 * m.K + 4, 0xFFC):
        s.read(address, 0, None, 1)
        s.write(address, 0x1, 1)
    for address in (m.SWAP_CMD, m.BUILD_CMD, m.TBL_DATA):
        s.read(address, 0, None, 0)
    s.write(m.SWAP_CMD, 3, 1)

    # tables that do not exist
    s.write(m.TBL_ADDR, (2 << 8) | (0 << 6), 0)
    s.write(m.TBL_DATA, 0x40000000, 1)
    s.write(m.TBL_ADDR, (1 << 8) | (2 << 6) | 5, 0)
    s.write(m.TBL_DATA, 0x40000000, 1)
    s.read(m.TBL_ADDR, (1 << 8) | (2 << 6) | 5)
    last_term = m.TAPS - 1
    s.write(m.TBL_ADDR, (last_term << 8) | (1 << 6) | 63, 0)
    s.write(m.TBL_DATA, 0x12345678, 0)
    s.read(m.TBL_ADDR, (last_term << 8) | (1 << 6) | 0)

    # refused while the loop runs
    s.write(m.ALIGN, 16)
    s.write(m.SWAP_OFFSET, 0)
    s.write(m.CAP_OFFSET, 0)
    s.write(m.MU, 2)
    s.write(m.SEARCH_MIN, 0x10000)
    s.write(m.POWER_MIN, 0x1000)
    s.write(m.FB_GAIN_A, 0x40000000)
    s.write(m.FB_GAIN_B, 0x40000000)
    s.start()
    s.write(m.CTRL, 1)
    s.read(m.CTRL, 1)
    s.write(m.SWAP_CMD, 1, 1)
    s.write(m.BUILD_CMD, 1, 1)
    s.write(m.TBL_DATA, 0x40000000, 1)
    s.write(m.WEIGHT_BASE[0], 0x100000, 1)
    s.read(m.STATUS)
    s.write(m.ERR_COUNT_A, 0, 0)
    s.write(m.ERR_COUNT_B, 0, 0)
    s.write(m.CTRL, 0)
    settle(s)
    s.read(m.CTRL, 0)
    s.read(m.STATUS)
    s.wait(s.high + 64)
    s.stop()
    s.wait(s.high + 64)
    s.read(m.SAMPLE_COUNT)
    s.end()
    return s


def run_saturation():
    s = Script("saturation", amps=(2047, 2047))
    s.start()
    s.wait(32)
    top = (1 << 23) - 1
    bottom = -(1 << 23)
    full_a = [(top, bottom), (0, 0), (0, 0), (bottom, top), (0, 0), (0, 0), (top, top), (0, 0)]
    full_b = [(bottom, bottom), (0, 0), (0, 0), (top, 0), (0, 0), (0, 0), (bottom, top), (0, 0)]
    software_build(s, full_a, full_b)
    software_swap(s, m.PAGE0)
    s.wait(s.high + 1500)
    software_build(s, polynomial(2.0, -3.0, 1.5j, 0.5), polynomial(-2.0j, 4.0, 0, 0, 0, 0, 1.0))
    # overwrite parts of the built page by gain, each write one half of an own word
    for table, term, first, count, value in ((0, 0, 0, 24, (32767, -32768)), (1, m.TAPS - 1, 10, 24, (-32768, -32768)),
                                             (2, 0, 0, 24, (-32768, 32767)), (3, 0, 5, 24, (32767, 32767))):
        s.write(m.TBL_ADDR, (term << 8) | (table << 6) | first, 0)
        for n in range(count):
            s.write(m.TBL_DATA, gain_word(*value), 0)
    software_swap(s, m.PAGE1)
    s.wait(s.high + 1500)
    software_swap(s, m.BYPASS)
    s.wait(s.high + 600)
    s.end()
    return s


def run_build():
    s = Script("build", amps=(1400, 1300), delay=6)
    s.start()
    block = s.block
    s.wait(32)
    first = (polynomial(1.02 - 0.03j, 0.31 + 0.05j, -0.12 + 0.02j, 0.04 - 0.01j, -0.02j, 0.01, -0.022, 0.004j),
             polynomial(0.97 + 0.02j, 0.26 - 0.04j, 0.09, -0.03 + 0.02j, 0.015, -0.005j, 0.018 + 0.01j, -0.003))
    second = (polynomial(0.5, -1.5 + 0.7j, 2.5, 0.1, 0.3j, -0.6, 0.2, -0.4),
              polynomial(-0.8j, 1.2, -2.0 - 1.0j, -0.2j, 0.4, 0.9, -0.15, 0.35j))
    software_build(s, *first)
    for b in range(2):
        read_weights(s, b)
    software_swap(s, m.PAGE0)
    s.read(m.STATUS)
    s.wait(s.high + 1200)
    software_build(s, *second)
    software_swap(s, m.PAGE1)
    s.read(m.STATUS)
    s.wait(s.high + 1200)
    s.read(m.SWAP_COUNT, 2)

    # swap with ALIGN = 0, requested at the start of a gap
    settle(s)
    s.gaps(1024, 768)
    software_build(s, own_and_cross(1.05 - 0.02j, 0.2 + 0.04j, -0.05, 0.02, -0.01j),
                   own_and_cross(0.96 + 0.03j, 0.15, 0.03j, -0.015, 0.005))
    s.write(m.ALIGN, 0)
    settle(s)
    s.wait(gap_start(s))
    s.write(m.SWAP_CMD, m.PAGE0, 0)
    landing = block.swap_event.low

    # transmit idle 100 valid samples after the landing, so the hold never ends
    s.wait(landing + 100)
    s.gaps(1, 1)
    s.read(m.STATUS, status_word(m.PAGE0))
    s.write(m.TBL_ADDR, (0 << 8) | (2 << 6) | 17, 0)
    s.write(m.TBL_DATA, gain_word(q14(0.02), q14(-0.01)), 0)
    s.write(m.BUILD_CMD, 1, 0)
    poll_idle(s)
    start_tables = block.tables.page_arrays(m.PAGE1)
    s.write(m.SWAP_CMD, m.PAGE1, 0)
    step_past(s)
    s.read(m.STATUS, status_word(m.PAGE0, pending=1, busy=1))
    s.write(m.TBL_DATA, gain_word(q14(0.03), 0), 1)

    # The swap to page 1 stays pending while the loop starts. It is moved
    # ahead before transmit resumes and again while the loop searches, then
    # parked for ALIGN = 16 and moved past the update, which must wait for it.
    s.swap_moves = True
    s.write(m.ALIGN, 10)
    s.write(m.SWAP_OFFSET, block.sample_number(s.high) + 900)
    s.write(m.FB_GAIN_A, FB_GAIN[0])
    s.write(m.FB_GAIN_B, FB_GAIN[1])
    s.write(m.MU, 0)
    settle(s)
    s.gaps(0, 0)
    search_start = s.high + 2 * m.APB_SLOTS + m.NEXT_ARM + m.REQUEST_TO_E0 + 32
    s.write(m.CAP_OFFSET, block.sample_number(search_start))
    s.write(m.CTRL, 1)
    settle(s)
    s.write(m.SWAP_OFFSET, block.sample_number(s.high + 900))
    settle(s)
    accumulation_start = search_start + m.CAPTURE_DONE + m.SEARCH_DONE + m.NEXT_ARM + m.REQUEST_TO_E0
    s.write(m.SWAP_OFFSET, block.sample_number(s.high + 900) + 48 * 1024)
    s.write(m.ALIGN, 16)
    s.write(m.CAP_OFFSET, block.sample_number(accumulation_start))
    s.wait(accumulation_start + 16)
    update_end = accumulation_start + m.CAPTURE_DONE + m.ACC_DONE + m.SWAP_REQUEST
    software_landing = update_end + 3 * m.APB_SLOTS
    s.write(m.SWAP_OFFSET, block.sample_number(software_landing))
    s.swap_moves = False

    # the next capture placed after the reads that follow the loop's swap
    loop_landing = software_landing + m.HOLD_SAMPLES + m.SWAP_REQUEST + 2 * m.REQUEST_TO_E0
    next_start = loop_landing + 1024 + 32 * m.APB_SLOTS
    s.write(m.CAP_OFFSET, block.sample_number(next_start))

    # the update waits for the software swap and the hold after it
    s.wait(software_landing - 2 * m.APB_SLOTS)
    s.read(m.STATUS, status_word(m.PAGE0, pending=1, busy=1, delay=6, state=6))
    s.wait(software_landing + 16)
    s.write(m.SWAP_OFFSET, block.sample_number(loop_landing))
    s.read(m.STATUS, status_word(m.PAGE1, busy=1, delay=6, state=6))
    s.wait(loop_landing + 1024)
    s.read(m.SWAP_COUNT, 5)
    s.read(m.SWAP_SAMPLE, block.sample_number(loop_landing))
    s.read(m.STATUS, status_word(m.PAGE0, busy=1, delay=6, state=2))
    read_weights(s, 0)
    read_weights(s, 1)

    # the run must tell the loop's tables from the start tables
    landings = [(swap[1], swap[2], swap[3]) for swap in block.swap_log[-2:]]
    if landings != [(block.sample_number(software_landing), m.PAGE1, "software"),
                    (block.sample_number(loop_landing), m.PAGE0, "loop")]:
        raise m.ModelError("build: landings %s" % landings)
    valid, xs = block.stream.arrays(loop_landing - 1, loop_landing + 1024)
    start_output = m.sample_path(xs, valid, [start_tables], np.zeros(xs.shape[2], dtype=np.int64))
    differ = np.count_nonzero(np.any(block.dac(loop_landing, loop_landing + 1024) != start_output, axis=(0, 1)))
    if differ < 512:
        raise m.ModelError("build: only %d outputs after the loop's swap tell its tables from the start" % differ)

    # the loop's next swap, then transmit idle and the loop stopped within its hold
    s.wait(next_start + 16)
    stop_landing = next_start + m.CAPTURE_DONE + m.ACC_DONE + m.SWAP_REQUEST + m.REQUEST_TO_E0
    s.write(m.SWAP_OFFSET, block.sample_number(stop_landing))
    s.write(m.CAP_OFFSET, block.sample_number(stop_landing + 100))
    s.wait(stop_landing + 200)
    if block.swap_log[-1][:3] != (stop_landing, block.sample_number(stop_landing), m.PAGE1):
        raise m.ModelError("build: the loop's second swap did not land on slot %d" % stop_landing)
    s.stop()
    s.write(m.CTRL, 0)
    step_past(s)
    s.read(m.STATUS, status_word(m.PAGE1, delay=6))
    s.write(m.WEIGHT_BASE[0] + 8, (1 << 20) // 4, 0)
    s.write(m.TBL_ADDR, (0 << 8) | (0 << 6) | 9, 0)
    s.write(m.TBL_DATA, gain_word(q14(0.75), q14(-0.125)), 0)
    s.write(m.BUILD_CMD, 1, 0)
    poll_idle(s)
    s.write(m.SWAP_CMD, m.BYPASS, 0)
    step_past(s)
    s.read(m.STATUS, status_word(m.PAGE1, pending=1, busy=1, delay=6))
    s.write(m.TBL_DATA, gain_word(q14(0.5), 0), 1)
    s.end()
    return s


RUNS = [run_workload, run_delays, run_first_swap, run_phases, run_core_reset, run_apb_reset,
        run_muted, run_no_signal, run_gaps, run_registers, run_saturation, run_build]


def main():
    names = sys.argv[1:]
    folder = OUT_DIR
    if names[:1] == ["--out"]:
        folder = names[1]
        names = names[2:]
    for run in RUNS:
        if names and run.__name__[4:] not in names:
            continue
        s = run()
        s.save(folder)
        summary(s)


if __name__ == "__main__":
    main()

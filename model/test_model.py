import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases  # noqa: E402
import dpd_model as m  # noqa: E402

failures = []


def check(condition, text):
    print("%s  %s" % ("ok  " if condition else "FAIL", text))
    if not condition:
        failures.append(text)


def test_bypass():
    stream = m.Stream((0x1234567, 0x7654321), (2047, 1500))
    valid, xs = stream.arrays(-1, 4000)
    snapshots = [m.Tables().page_arrays(m.BYPASS)]
    y = m.sample_path(xs, valid, snapshots, np.zeros(xs.shape[2], dtype=np.int64))
    check(np.array_equal(y, xs[:, :, 1:] * 4), "bypass output is four times the input")


def test_invalid_slots():
    stream = m.Stream((0x1234567, 0x7654321), (1800, 1800))
    stream.set_gaps(0, 7, 2)
    valid, xs = stream.arrays(0, 700)
    check(not valid[5] and not valid[6] and valid[7], "gap pattern marks the last slots of each period")
    check(not np.any(xs[:, :, ~valid]), "invalid slots carry zero samples")


def test_solver_against_float():
    rng = np.random.default_rng(5)
    n = 512
    y = (rng.normal(size=n) + 1j * rng.normal(size=n)) * 0.3
    v = (rng.normal(size=n) + 1j * rng.normal(size=n)) * 0.3
    columns = []
    for tap in range(m.TAPS):
        delayed = np.concatenate([np.zeros(tap), y[:n - tap]])
        columns += [delayed, delayed * abs(delayed) ** 2, delayed * abs(delayed) ** 4]
    columns += [v, v * abs(v) ** 2]
    truth = np.array([1.0, 0.3 - 0.1j, 0.05] + [0.02j, -0.01, 0.0] * (m.TAPS - 1) + [-0.02, 0.01])
    u = sum(w * c for w, c in zip(truth, columns))
    phi = [(np.round(c.real * 8192).astype(np.int64), np.round(c.imag * 8192).astype(np.int64)) for c in columns]
    target = (np.round(u.real * 8192).astype(np.int64), np.round(u.imag * 8192).astype(np.int64))
    entries = [m._entry(phi[j], phi[k]) for j, k in m.ENTRY_ORDER] + [m._entry(phi[j], target) for j in range(m.K)]
    weights = m.solve(entries, 1, 1, 0)
    solved = np.array([complex(w[0], w[1]) / (1 << 20) for w in weights])
    check(np.max(np.abs(solved - truth)) < 0.01, "fixed-point LDL solve matches the float weights")


def test_learning():
    script = cases.run_workload()
    block = script.block
    last = block.swap_log[-1][0]
    figures = cases.evm(block, last + 64, last + 64 + 8192)
    for b in range(2):
        check(figures[b][1] < 0.5 * figures[b][0], "branch %s EVM %.2f%% -> %.2f%%" % ("AB"[b], *figures[b]))
    check(all(w["lag"] == 7 for w in block.window_log), "delay search finds the PA delay")


def test_pending_swap():
    block = cases.run_build().block
    first_loop = [swap[3] for swap in block.swap_log].index("loop")
    software, loop = block.swap_log[first_loop - 1], block.swap_log[first_loop]
    build = [e for e in block.event_log if e.kind == "build"][0]
    check(software[3] == "software" and build.low >= block.hold_end(software[0], software[1]),
          "the loop builds after the hold of the software swap that was pending")
    check(build.info["page"] == loop[2] == m.PAGE0, "the loop builds and activates the page idle after it")


def test_table_build():
    own, cross = m.build_gains(m.bypass_weights())
    check(all(g == ((16384, 0), (0, 0)) for g in own) and all(g == (0, 0) for g in cross),
          "bypass weights build unity tables")


if __name__ == "__main__":
    test_bypass()
    test_invalid_slots()
    test_table_build()
    test_solver_against_float()
    test_learning()
    test_pending_swap()
    sys.exit(1 if failures else 0)

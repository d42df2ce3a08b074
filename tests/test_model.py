"""Checks of the reference model against the transmitted signal."""

import copy
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

from channel import Scene, User, doppler_hz  # noqa: E402
from gen_cases import context_address, context_words  # noqa: E402
from sic_model import (Block, CodeTable, FINGER_COUNT, FINGERS, LC_BITS, LC_TAPS, PN_BITS, PNI_TAPS,  # noqa: E402
                       PNQ_TAPS, REG_CTRL, USERS, WINDOW_CHIPS, WINDOW_WORDS, advance_time, lfsr_advance, lfsr_back,
                       lfsr_forward, rank_order, regenerate, supp_gain)


def make_user(rng, amplitude, delay=100, offsets=(0,), kind="static", speed=0.0, gains=(128, 128)):
    powers = np.full(len(offsets), 1.0 / len(offsets))
    return User(rng, int(rng.integers(1, 1 << 42)), delay, offsets, powers, amplitude,
                gain_f=gains[0], gain_s=gains[1], doppler=doppler_hz(speed), kind=kind)


def setting(user, spare=False):
    return {"enable": 1, "channels": [1, 1], "fingers": [True] * len(user.offsets), "spare": spare}


def write_user(block, gid, user, spare=False):
    partition, local = divmod(gid, USERS)
    for index, value in enumerate(context_words(user, setting(user, spare))):
        for half in (0, 1):
            block.reg_write(context_address(partition, 10 * local + index, half), (value >> (32 * half)) & 0xFFFFFFFF)


def simulate(users, windows, seed=1, noise=1.0, delays=None, spare=False, silent_antenna=None, **options):
    """Run whole windows through the model; users is {global index: User}."""
    block = Block(**options)
    for gid in range(4 * USERS):
        if gid in users:
            write_user(block, gid, users[gid], spare)
        else:
            partition, local = divmod(gid, USERS)
            block.reg_write(context_address(partition, 10 * local, 1), 0)
    block.reg_write(REG_CTRL, 1)
    scene = Scene((1, 1, 1), windows, noise=noise, seed=seed)
    for window in range(windows):
        if delays and window in delays:
            for gid, delay in delays[window].items():
                users[gid].delay = delay
                write_user(block, gid, users[gid])
        samples = scene.window(window, list(users.values()))
        if silent_antenna is not None:
            samples[:, :, silent_antenna, :] = 0
        block.open_samples(samples, 1)
        block.finish_fill()
        block.settle_all()
    return block, scene


def decision_errors(block, users, gids, first_window=0, channels=(0, 1)):
    errors = 0
    total = 0
    for seq, _, partition, local, result in block.pass_log:
        gid = USERS * partition + local
        if gid not in gids or seq < first_window:
            continue
        user = users[gid]
        for channel in channels:
            for slot, decision in result.decision[channel].items():
                if decision == 0:
                    continue
                if channel == 0:
                    bit = user.fund_bit(seq * 96 + slot)
                else:
                    bit = user.supp_bit(seq * 384 + slot)
                total += 1
                errors += int(bit != decision)
    return errors, total


def symbol_stream(block, tag):
    """Symbols of one tag in decoder order, with each window's padding removed."""
    stream = []
    per_window = {}
    for word_tag, data, seq in block.output:
        if word_tag != tag:
            continue
        for position in range(4):
            byte = (data >> (8 * position)) & 0xFF
            if byte == 0x80:
                continue
            value = byte - 256 if byte & 0x80 else byte
            stream.append(value)
            per_window[seq] = per_window.get(seq, 0) + 1
    return stream, per_window


def test_lfsr_round_trip():
    rng = np.random.default_rng(7)
    for taps, bits in ((LC_TAPS, LC_BITS), (PNI_TAPS, PN_BITS), (PNQ_TAPS, PN_BITS)):
        for _ in range(20):
            start = int(rng.integers(1, 1 << bits))
            steps = int(rng.integers(1, 3000))
            state = lfsr_advance(start, taps, bits, steps)
            assert lfsr_advance(state, taps, bits, -steps) == start
            assert lfsr_back(lfsr_forward(start, taps, bits), taps, bits) == start
    assert sorted(i for i in range(42) if LC_TAPS >> i & 1) == [0, 1, 2, 3, 5, 6, 7, 10, 16, 17, 18, 19, 21,
                                                               22, 25, 26, 27, 31, 33, 35]
    table = CodeTable((1, 1, 1), first=-5, count=10)
    later = CodeTable((lfsr_advance(1, LC_TAPS, LC_BITS, -5), lfsr_advance(1, PNI_TAPS, PN_BITS, -5),
                       lfsr_advance(1, PNQ_TAPS, PN_BITS, -5)), first=0, count=10)
    assert np.array_equal(table.lc_states, later.lc_states)


def test_strong_user_decisions_match():
    rng = np.random.default_rng(11)
    users = {5: make_user(rng, 8.0, delay=137, offsets=(0,))}
    block, _ = simulate(users, 3, noise=1.0)
    errors, total = decision_errors(block, users, {5})
    print(f"strong user: {errors} errors in {total} decisions")
    assert total > 3 * 400
    assert errors == 0


def test_full_finger_set_and_antenna_split():
    rng = np.random.default_rng(16)
    user = make_user(rng, 8.0, delay=90, offsets=(0, 9, 22)[:FINGERS])
    users = {40: user}
    block, _ = simulate(copy.deepcopy(users), 3, noise=1.0)
    errors, total = decision_errors(block, users, {40}, first_window=1)
    results = [entry[4] for entry in block.pass_log if entry[2] * USERS + entry[3] == 40]
    assert sorted(results[-1].estimate) == list(range(FINGER_COUNT))
    print(f"{FINGERS} paths on {FINGER_COUNT} fingers, windows 1 and 2: {errors} errors in {total} decisions")
    assert total > 2 * 400
    assert errors == 0

    # enables and offsets above finger 2F-1 change nothing
    spare, _ = simulate(copy.deepcopy(users), 3, noise=1.0, spare=True)
    assert spare.output == block.output

    # antenna 1 silent: fingers F..2F-1 see only noise
    silent, _ = simulate(copy.deepcopy(users), 2, noise=1.0, silent_antenna=1)
    estimate = [entry[4] for entry in silent.pass_log if entry[0] == 1 and entry[2] * USERS + entry[3] == 40][0].estimate
    power = [estimate[f][0] ** 2 + estimate[f][1] ** 2 for f in range(FINGER_COUNT)]
    print(f"antenna 1 silent, finger estimate power {power}")
    assert min(power[:FINGERS]) > 100 * max(power[FINGERS:])


def test_cancellation_helps_weak_users():
    rng = np.random.default_rng(12)
    users = {}
    weak = []
    for partition in range(4):
        users[USERS * partition] = make_user(rng, 8.0, delay=int(rng.integers(0, 352)), offsets=(0,))
        for local in range(1, 3):
            gid = USERS * partition + local
            users[gid] = make_user(rng, 2.0, delay=int(rng.integers(0, 352)), offsets=(0,))
            weak.append(gid)
    rates = {}
    for cancel in (True, False):
        block, _ = simulate(copy.deepcopy(users), 3, noise=1.0, seed=5, cancel=cancel)
        errors, total = decision_errors(block, users, set(weak), first_window=1, channels=(0,))
        rates[cancel] = errors / total
    print(f"weak users, fundamental channel: error rate {rates[True]:.4f} with cancellation, "
          f"{rates[False]:.4f} without")
    assert rates[True] < 0.7 * rates[False]


def test_refresh_beats_stale_estimate_in_fading():
    rng = np.random.default_rng(13)
    users = {0: make_user(rng, 6.0, delay=50, offsets=(0,), kind="rayleigh", speed=100.0, gains=(128, 128))}
    rates = {}
    for refresh in (True, False):
        block, _ = simulate(copy.deepcopy(users), 8, noise=1.5, seed=9, refresh=refresh)
        errors, total = decision_errors(block, users, {0}, first_window=1)
        rates[refresh] = errors / total
    print(f"100 km/h at 1.9 GHz: error rate {rates[True]:.4f} with the in-pass refresh, "
          f"{rates[False]:.4f} with the previous window's estimate")
    assert rates[True] < 0.5 * rates[False]


def test_symbols_once_in_order_across_delay_steps():
    rng = np.random.default_rng(14)
    users = {30: make_user(rng, 8.0, delay=112, offsets=(0, 3)), 31: make_user(rng, 8.0, delay=201, offsets=(0,))}
    steps = {1: {30: 113, 31: 200}, 2: {30: 112, 31: 201}, 3: {30: 117, 31: 200}, 4: {30: 117, 31: 199}}
    block, _ = simulate(users, 6, noise=1.0, delays=steps)
    for gid in users:
        for channel, get_bit, steady in ((0, users[gid].fund_bit, 96), (1, users[gid].supp_bit, 384)):
            stream, per_window = symbol_stream(block, (gid << 1) | channel)
            counts = [per_window.get(seq, 0) for seq in range(6)]
            print(f"user {gid} channel {channel}: symbols per window {counts}")
            for seq in (1, 2, 4, 5):
                assert steady - 1 <= counts[seq] <= steady + 1
            start = 0
            for seq in range(6):
                segment = range(start, start + counts[seq])
                start += counts[seq]
                decided = [index for index in segment if stream[index] != 0]
                wrong = sum(1 for index in decided if (stream[index] > 0) != (get_bit(index) > 0))
                assert wrong <= 0.1 * len(decided)


def test_power_control_sign_lowers_residual():
    rng = np.random.default_rng(15)
    user = make_user(rng, 8.0, delay=200, offsets=(0, 5))
    user.pc_bits[:] = -1
    users = {3: user}
    block, scene = simulate(users, 2, noise=1.0)
    seq, _, _, _, result = [entry for entry in block.pass_log if entry[0] == 1][0]
    assert result.sign_a == -1 and result.sign_b == -1
    received = Scene((1, 1, 1), 2, noise=0.0, seed=1).window(1, [user])
    table = CodeTable(advance_time((1, 1, 1), WINDOW_CHIPS))
    regen = regenerate(result, table)
    wrong = copy.copy(result)
    wrong.sign_a = wrong.sign_b = 1
    regen_wrong = regenerate(wrong, table)
    chips = np.arange(WINDOW_CHIPS)
    k = chips - user.delay
    quarter = (k < 0) | (k >= 1152)
    before = np.mean(received[quarter].astype(float) ** 2)
    after = np.mean((received - regen)[quarter].astype(float) ** 2)
    after_wrong = np.mean((received - regen_wrong)[quarter].astype(float) ** 2)
    print(f"power-control quarter, PC bits -1: power {before:.1f} before, {after:.1f} after cancellation, "
          f"{after_wrong:.1f} with the sign forced to +1")
    assert after < 0.2 * before
    assert after_wrong > before


def test_script_read_mismatch_is_an_error():
    import pytest
    from sic_model import ModelError
    with pytest.raises(ModelError):
        Block().run_script(["reg_read 0000 51c00002 ffffffff"])
    with pytest.raises(ModelError):
        Block().run_script(["reg_write 1001 00000400", "reg_write 0001 00000001", "reg_read 1003 ? ffffffff",
                            "wait_idle 0"])


def test_supplemental_weight_truncates_and_saturates():
    class Config:
        gain = [128, 203]
    config = Config()
    gains = {}
    for code in range(16):
        config.weight = min(code, 8)
        gains[code] = supp_gain(config, weight=True)
    assert gains[0] == 0
    assert gains[3] == (203 * 3) >> 3 == 76
    assert gains[5] == (203 * 5) >> 3 == 126
    assert all(gains[code] == 203 for code in range(8, 16))
    assert supp_gain(config) == 203


def enabled_block(users):
    block = Block()
    for gid in range(4 * USERS):
        if gid in users:
            write_user(block, gid, users[gid])
        else:
            partition, local = divmod(gid, USERS)
            block.reg_write(context_address(partition, 10 * local, 1), 0)
    block.reg_write(REG_CTRL, 1)
    return block


def pass_order(block, seq, partition=0):
    return [entry[3] for entry in block.pass_log if entry[0] == seq and entry[2] == partition]


def test_dropped_windows_keep_the_rank():
    rng = np.random.default_rng(17)
    users = {local: make_user(rng, amplitude, delay=40 * local, offsets=(0,))
             for local, amplitude in enumerate((2.0, 7.0, 4.5))}
    block = enabled_block(users)
    scene = Scene((1, 1, 1), 6, noise=1.0, seed=3)
    windows = [scene.window(index, list(users.values())) for index in range(6)]

    block.open_samples(windows[0], 1)
    block.finish_fill()
    block.settle_all()
    ranked = [u for u in rank_order(block.rank[0]) if u in users]
    assert ranked != sorted(users)

    # a short window, then a full one in the order of window 0
    block.open_samples(windows[1], 1, words=2000)
    block.open_samples(windows[2], 1)
    block.finish_fill()
    block.settle_all()
    assert pass_order(block, 2) == ranked
    ranked = [u for u in rank_order(block.rank[0]) if u in users]

    # a window complete while CTRL.ENABLE is 0, then a full one in the order of window 2
    block.reg_write(REG_CTRL, 0)
    block.open_samples(windows[3], 1)
    block.finish_fill()
    block.reg_write(REG_CTRL, 1)
    block.open_samples(windows[4], 1)
    block.finish_fill()
    block.settle_all()
    assert pass_order(block, 3) == []
    assert pass_order(block, 4) == ranked


def test_bist_in_passes_restarts_time_rank_and_count():
    rng = np.random.default_rng(18)
    users = {local: make_user(rng, amplitude, delay=30, offsets=(0,)) for local, amplitude in enumerate((3.0, 6.0))}
    block = enabled_block(users)
    scene = Scene((1, 1, 1), 4, noise=1.0, seed=4)
    for index in range(2):
        block.open_samples(scene.window(index, list(users.values())), 1)
    block.finish_fill()
    block.settle_all()
    assert block.completed == 2 and block.rank[0]

    block.open_samples(scene.window(2, list(users.values())), 1)
    block.open_samples(scene.window(3, list(users.values())), 1)
    block.finish_fill()
    block.run_until(2, 1)
    block.bist(pinned=True)
    # the cut pass is listed, the waiting window is dropped and neither counts
    assert [entry[1] for entry in block.pass_log if entry[0] == 2 and entry[2] == 0] == [0, 1]
    assert not block.due and block.completed == 2
    assert all(not rank for rank in block.rank)
    assert not any(any(flags) for flags in block.partitions[0].ev)

    block.open_samples(np.zeros((WINDOW_CHIPS, 2, 2, 2), dtype=np.int64), 1)
    window = block.fill
    assert (window.time, window.w, window.row) == ((1, 1, 1), 0, 0)


def test_strobe_burst_advances_time_by_whole_windows():
    block = Block()
    block.reg_write(REG_CTRL, 1)
    silent = np.zeros((WINDOW_CHIPS, 2, 2, 2), dtype=np.int64)
    for _ in range(24):
        block.open_samples(silent, 1, words=1)
    block.open_samples(silent, 1, words=WINDOW_WORDS)
    window = block.fill
    assert window.time == advance_time((1, 1, 1), 24 * WINDOW_CHIPS)
    assert (window.w, window.row) == (24 % 8, 0)

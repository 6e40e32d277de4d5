import argparse
import cmath
import math
import os
import random
import sys

from comber_afc import BINS, BLOCK, Core, Settings
from fixedpoint import sat16

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
MU_DEFAULT = 0x0400
DELTA_DEFAULT = 0x0010
FEEDBACK_FRONT = [0.0, 0.0, 0.0, 0.1, 0.35, -0.25, 0.12, -0.05, 0.02]
FEEDBACK_REAR = [0.0, 0.0, 0.0, 0.0, 0.08, 0.3, -0.2, 0.1, -0.03]


def weights_from_firs(firs):
    # The host writes conj(DFT32(b)) for each input's FIR b, Q2.14.
    weights = []
    for taps in firs:
        assert len(taps) <= 17
        for k in range(BINS):
            value = sum(t * cmath.exp(-2j * math.pi * k * n / 32) for n, t in enumerate(taps)).conjugate()
            weights.append((sat16(round(value.real * 16384)), sat16(round(value.imag * 16384))))
    return weights


def check_tap_rule(weights):
    # conj(B) must transform back to a real FIR with nothing past tap 16.
    worst = 0.0
    for j in range(4):
        half = [complex(*weights[BINS * j + k]).conjugate() / 16384 for k in range(BINS)]
        full = half + [half[32 - k].conjugate() for k in range(17, 32)]
        for n in range(17, 32):
            tap = sum(full[k] * cmath.exp(2j * math.pi * k * n / 32) for k in range(32)) / 32
            worst = max(worst, abs(tap))
    if worst > 1e-4:
        raise SystemExit("weights break the 17-tap rule: tap beyond 16 of %.2e" % worst)
    return worst


def noise(generator, count, level):
    return [sat16(round(generator.gauss(0.0, level) * 16384)) for _ in range(count)]


def coloured(generator, count, level):
    values = []
    previous = [0.0, 0.0]
    for _ in range(count):
        value = 1.6 * previous[0] - 0.8 * previous[1] + generator.gauss(0.0, 1.0)
        previous = [value, previous[0]]
        values.append(value)
    scale = level / math.sqrt(sum(v * v for v in values) / count)
    return [sat16(round(v * scale * 16384)) for v in values]


def feedback(receiver, taps, generator, noise_level):
    out = []
    for i in range(len(receiver)):
        value = sum(t * receiver[i - d] for d, t in enumerate(taps) if i - d >= 0)
        out.append(sat16(round(value + generator.gauss(0.0, noise_level * 16384))))
    return out


def run(signals, settings, blocks):
    core = Core()
    outputs = []
    for n in range(blocks):
        part = slice(BLOCK * n, BLOCK * (n + 1))
        outputs.append(core.block(*(s[part] for s in signals), settings))
    return outputs


def run_schedule(signals, schedule):
    # schedule[n] holds the settings that block n runs with.
    core = Core()
    outputs = []
    for n, settings in enumerate(schedule):
        part = slice(BLOCK * n, BLOCK * (n + 1))
        outputs.append(core.block(*(s[part] for s in signals), settings))
    return outputs


def hex_word(value, digits):
    return format(value & ((1 << (4 * digits)) - 1), "0%dx" % digits)


def write_outputs(path, outputs):
    with open(path, "w") as out:
        for beam, error_front, error_rear in outputs:
            for i in range(BLOCK):
                out.write(hex_word(beam[i], 4) + hex_word(error_front[i], 4) + hex_word(error_rear[i], 4) + "\n")


def write_case(name, signals, settings, outputs, commits=(), alternative=None, adapt=None, write=None):
    folder = os.path.join(CASES_DIR, name)
    os.makedirs(folder, exist_ok=True)
    front, rear, cfront, crear, receiver = signals
    count = len(outputs) * BLOCK
    with open(os.path.join(folder, "mic.hex"), "w") as out:
        out.writelines(hex_word(front[i], 4) + hex_word(rear[i], 4) + "\n" for i in range(count))
    with open(os.path.join(folder, "link.hex"), "w") as out:
        out.writelines(hex_word(cfront[i], 4) + hex_word(crear[i], 4) + "\n" for i in range(count))
    with open(os.path.join(folder, "ref.hex"), "w") as out:
        out.writelines(hex_word(receiver[i], 4) + "\n" for i in range(count))
    write_outputs(os.path.join(folder, "expect.hex"), outputs)
    with open(os.path.join(folder, "config.hex"), "w") as out:
        for value in (settings.adapt, settings.mu_front, settings.mu_rear, settings.delta):
            out.write(hex_word(value, 4) + "\n")
        for re, im in settings.weights:
            out.write(hex_word(re, 4) + hex_word(im, 4) + "\n")

    # LATER WEIGHT SETS
    # A group of 69 lines a set: the block from which it is active, then its 68 weights.
    if commits:
        with open(os.path.join(folder, "commit.hex"), "w") as out:
            for block, weights in commits:
                out.write(hex_word(block, 8) + "\n")
                out.writelines(hex_word(re, 4) + hex_word(im, 4) + "\n" for re, im in weights)
    if alternative is not None:
        write_outputs(os.path.join(folder, "expect_alt.hex"), alternative)

    # CTRL.ADAPT of every block, where it changes during the case
    if adapt is not None:
        with open(os.path.join(folder, "adapt.hex"), "w") as out:
            out.writelines(hex_word(value, 4) + "\n" for value in adapt)

    # REGISTER WRITE DURING A BLOCK
    # The block, core cycles from its t_c to rising edge 24 of the write, address and value.
    if write is not None:
        with open(os.path.join(folder, "write.hex"), "w") as out:
            out.writelines(hex_word(value, 8) + "\n" for value in write)


def case_basic():
    generator = random.Random(11)
    blocks = 3
    receiver = coloured(generator, blocks * BLOCK, 0.25)
    signals = (feedback(receiver, FEEDBACK_FRONT, generator, 0.001),
               feedback(receiver, FEEDBACK_REAR, generator, 0.001),
               noise(generator, blocks * BLOCK, 0.1),
               noise(generator, blocks * BLOCK, 0.1),
               receiver)
    firs = [[0.5, 0.25, -0.125], [0.0, 0.4, 0.1, -0.05], [0.3, -0.1], [0.0, 0.0, 0.2, 0.1, 0.05]]
    settings = Settings(adapt=1, mu_front=MU_DEFAULT, mu_rear=MU_DEFAULT, delta=DELTA_DEFAULT,
                        weights=weights_from_firs(firs))
    return signals, settings, blocks


def case_multitap():
    generator = random.Random(23)
    blocks = 3
    receiver = coloured(generator, blocks * BLOCK, 0.2)
    signals = (feedback(receiver, FEEDBACK_FRONT, generator, 0.002),
               feedback(receiver, FEEDBACK_REAR, generator, 0.002),
               noise(generator, blocks * BLOCK, 0.15),
               noise(generator, blocks * BLOCK, 0.15),
               receiver)
    firs = [[0.4, -0.2, 0.1, 0.05, -0.02], [0.25, 0.25, -0.1, 0.0, 0.03],
            [-0.3, 0.15, 0.1, -0.05, 0.01], [0.2, -0.1, 0.0, 0.12, -0.06]]
    settings = Settings(adapt=1, mu_front=MU_DEFAULT, mu_rear=MU_DEFAULT, delta=DELTA_DEFAULT,
                        weights=weights_from_firs(firs))
    return signals, settings, blocks, firs


def case_zero():
    blocks = 2
    silence = [0] * (blocks * BLOCK)
    settings = Settings(adapt=1, mu_front=MU_DEFAULT, mu_rear=MU_DEFAULT, delta=DELTA_DEFAULT,
                        weights=weights_from_firs([[0.5], [0.5], [0.25], [0.25]]))
    return (silence,) * 5, settings, blocks


def basic_signals(seed, blocks):
    generator = random.Random(seed)
    receiver = coloured(generator, blocks * BLOCK, 0.25)
    return [feedback(receiver, FEEDBACK_FRONT, generator, 0.001),
            feedback(receiver, FEEDBACK_REAR, generator, 0.001),
            noise(generator, blocks * BLOCK, 0.1),
            noise(generator, blocks * BLOCK, 0.1),
            receiver]


def default_settings(firs):
    return Settings(adapt=1, mu_front=MU_DEFAULT, mu_rear=MU_DEFAULT, delta=DELTA_DEFAULT,
                    weights=weights_from_firs(firs))


def silence_blocks(signal, blocks):
    for n in blocks:
        signal[BLOCK * n:BLOCK * (n + 1)] = [0] * BLOCK


def case_resets():
    # The link and host soft resets each hold their port over one block event, so those
    # blocks read zeros from the port.
    blocks = 6
    signals = basic_signals(31, blocks)
    silence_blocks(signals[4], (1, 3))
    silence_blocks(signals[2], (2, 4))
    silence_blocks(signals[3], (2, 4))
    return signals, default_settings([[], [], [1.0], [1.0]]), blocks


def case_core_reset():
    # After a core soft reset with the link clock stopped, z is the cancelled front microphone.
    blocks = 2
    signals = basic_signals(37, blocks)
    silence_blocks(signals[2], range(blocks))
    silence_blocks(signals[3], range(blocks))
    return signals, default_settings([[1.0], [], [], []]), blocks


def case_slip():
    # Every block starts with the last link sample of the block before, so a repeated link
    # frame carries the same value wherever the slip falls.
    blocks = 6
    signals = basic_signals(41, blocks)
    for signal in (signals[2], signals[3]):
        for n in range(1, blocks):
            signal[BLOCK * n] = signal[BLOCK * n - 1]
    return signals, default_settings([[], [], [1.0], [1.0]]), blocks


def case_weights():
    # Set A from the start, B committed for block 2 and C for block 4. A commit that meets
    # the event of block 4 may take effect there or one block later.
    blocks = 8
    signals = basic_signals(43, blocks)
    firs_a = [[0.5, 0.25, -0.125], [0.0, 0.4, 0.1, -0.05], [0.3, -0.1], [0.0, 0.0, 0.2, 0.1, 0.05]]
    firs_b = firs_a[:2] + [[0.1, 0.2, -0.3]] + firs_a[3:]
    firs_c = firs_b[:3] + [[0.15, -0.05, 0.3]]
    sets = [default_settings(firs) for firs in (firs_a, firs_b, firs_c)]
    schedule = [sets[0]] * 2 + [sets[1]] * 2 + [sets[2]] * 4
    alternative_schedule = [sets[0]] * 2 + [sets[1]] * 3 + [sets[2]] * 3
    commits = [(2, sets[1].weights), (4, sets[2].weights)]
    return signals, sets, schedule, alternative_schedule, commits


def case_freeze():
    # Adaptation is frozen for blocks 8 to 11 and runs again for the 33 blocks after, so the
    # update's delay line of 24 prewhitened spectra is refilled entirely after the freeze, and
    # the 512-sample windows of the prediction-error unit (32 blocks) hold no frozen block.
    blocks = 45
    signals = basic_signals(53, blocks)
    firs = [[0.5, 0.25, -0.125], [0.0, 0.4, 0.1, -0.05], [0.3, -0.1], [0.0, 0.0, 0.2, 0.1, 0.05]]
    adapted = default_settings(firs)
    frozen = Settings(adapt=0, mu_front=MU_DEFAULT, mu_rear=MU_DEFAULT, delta=DELTA_DEFAULT,
                      weights=adapted.weights)
    schedule = [adapted] * 8 + [frozen] * 4 + [adapted] * (blocks - 12)
    return signals, schedule


def case_overrun():
    blocks = 3
    signals = basic_signals(47, blocks)
    return signals, default_settings([[0.0, 1.0], [], [1.0], []]), blocks


def case_quiet():
    # The microphones are only a few LSB loud, so the predictor fit normalises small
    # autocorrelations. The rear starts with three 1-LSB samples and then carries only the
    # error that the filter makes. The reference starts with six zeros, which a host stream
    # started late leaves unwritten. In the last block one front sample is at negative full
    # scale where the feedback estimate is positive, so the subtraction saturates.
    blocks = 5
    generator = random.Random(1)
    receiver = coloured(generator, blocks * BLOCK, 0.25)
    receiver[:6] = [0] * 6
    front = feedback(receiver, [0.03 * t for t in FEEDBACK_FRONT], generator, 0.0)
    rear = [0] * (blocks * BLOCK)
    rear[5:8] = [1, 1, 1]
    signals = [front, rear, noise(generator, blocks * BLOCK, 0.1), noise(generator, blocks * BLOCK, 0.1),
               receiver]
    settings = Settings(adapt=1, mu_front=0x2000, mu_rear=0x7FFF, delta=DELTA_DEFAULT,
                        weights=weights_from_firs([[0.5, 0.25], [0.0, 0.4], [0.3], [0.0, 0.2]]))
    last = run(signals, settings, blocks)[-1]
    first = BLOCK * (blocks - 1)
    estimates = [front[first + i] - last[1][i] for i in range(BLOCK)]
    position = first + max(range(BLOCK), key=lambda i: estimates[i])
    if estimates[position - first] <= 0:
        raise SystemExit("quiet: no positive feedback estimate in the last block")
    front[position] = -32768
    return signals, settings, blocks, position


def case_floor():
    # The link sends one frame a block from block 2 to block 7, nothing in block 8, then every
    # frame again. Block 2 repeats the last frame of block 1 and takes the one new frame, and
    # blocks 3 to 8 read ahead of the writes, so their contralateral samples are 0.
    blocks = 11
    signals = basic_signals(59, blocks)
    for signal in (signals[2], signals[3]):
        signal[BLOCK * 2] = signal[BLOCK * 2 - 1]
        signal[BLOCK * 2 + 2:BLOCK * 9] = [0] * (BLOCK * 7 - 2)
    return signals, default_settings([[], [], [1.0], [1.0]]), blocks


SETTING_ADDRESS = {"mu_front": 0x06, "mu_rear": 0x07, "delta": 0x08}


def case_busy(register, old_value, new_value, cycles):
    # One setting is written in block 1 while its bin power, reciprocals and steps are formed.
    # expect.hex has the old value for block 1's update and expect_alt.hex the new one.
    blocks = 4
    generator = random.Random(61)
    signals = [[generator.randint(-32768, 32767) for _ in range(blocks * BLOCK)] for _ in range(5)]
    firs = [[0.5, 0.25, -0.125], [0.0, 0.4, 0.1, -0.05], [0.3, -0.1], [0.0, 0.0, 0.2, 0.1, 0.05]]
    values = {"adapt": 1, "mu_front": 0x7FFF, "mu_rear": 0x7FFF, "delta": 0x0000,
              "weights": weights_from_firs(firs)}
    old = Settings(**dict(values, **{register: old_value}))
    new = Settings(**dict(values, **{register: new_value}))
    schedule = [old, old] + [new] * (blocks - 2)
    alternative_schedule = [old] + [new] * (blocks - 1)
    write = (1, cycles, SETTING_ADDRESS[register], new_value)
    return signals, old, schedule, alternative_schedule, write


def write_edge_cases(check_only):
    signals, settings, blocks = case_floor()
    check_tap_rule(settings.weights)
    outputs = run(signals, settings, blocks)
    first_samples_nonzero("floor", outputs)
    if not check_only:
        write_case("floor", signals, settings, outputs)


def first_samples_nonzero(name, outputs):
    for n, block in enumerate(outputs):
        if not any(part[0] for part in block):
            raise SystemExit("%s: output sample 0 of block %d is all zeros" % (name, n))


def check_multitap(signals, outputs, firs):
    # z must be the sum of the four inputs, each through its FIR.
    cfront, crear = signals[2], signals[3]
    error_front = [v for block in outputs for v in block[1]]
    error_rear = [v for block in outputs for v in block[2]]
    beam = [v for block in outputs for v in block[0]]
    inputs = (error_front, error_rear, cfront, crear)
    worst = 0
    for n in range(len(beam)):
        expected = sum(taps[t] * inputs[j][n - t] for j, taps in enumerate(firs)
                       for t in range(len(taps)) if n - t >= 0)
        worst = max(worst, abs(beam[n] - expected))
    if worst > 48:
        raise SystemExit("multitap beam differs from the convolution by %d LSB" % worst)
    return worst


def check_cancellation(blocks=160):
    # The cancelled error power must fall over some tens of blocks.
    generator = random.Random(5)
    receiver = coloured(generator, blocks * BLOCK, 0.25)
    signals = (feedback(receiver, FEEDBACK_FRONT, generator, 0.0005),
               feedback(receiver, FEEDBACK_REAR, generator, 0.0005),
               [0] * (blocks * BLOCK), [0] * (blocks * BLOCK), receiver)
    settings = Settings(mu_front=MU_DEFAULT, mu_rear=MU_DEFAULT, delta=DELTA_DEFAULT)
    outputs = run(signals, settings, blocks)
    ratios = []
    for path in (0, 1):
        mic = signals[path]
        early = late = early_mic = late_mic = 0
        for n, block in enumerate(outputs):
            error = block[1 + path]
            energy = sum(v * v for v in error)
            mic_energy = sum(v * v for v in mic[BLOCK * n:BLOCK * (n + 1)])
            if n < 10:
                early += energy
                early_mic += mic_energy
            if n >= blocks - 10:
                late += energy
                late_mic += mic_energy
        ratios.append((10 * math.log10(early / early_mic), 10 * math.log10(late / late_mic)))
    for first, last in ratios:
        if last > first - 6.0:
            raise SystemExit("feedback not cancelled: %.1f dB in the first blocks, %.1f dB in the last" % (first, last))
    return ratios


def main():
    parser = argparse.ArgumentParser(description="Writes the cases in tests/cases/ from the model and checks them.")
    parser.add_argument("--check-only", action="store_true", help="run the checks and write nothing")
    options = parser.parse_args()

    signals, settings, blocks = case_basic()
    check_tap_rule(settings.weights)
    basic = run(signals, settings, blocks)
    if not options.check_only:
        write_case("basic", signals, settings, basic)

    signals, settings, blocks, firs = case_multitap()
    check_tap_rule(settings.weights)
    multitap = run(signals, settings, blocks)
    worst = check_multitap(signals, multitap, firs)
    if not options.check_only:
        write_case("multitap", signals, settings, multitap)
    print("multitap: beam within %d LSB of the convolution" % worst, flush=True)

    signals, settings, blocks = case_zero()
    check_tap_rule(settings.weights)
    zero = run(signals, settings, blocks)
    if any(v for block in zero for part in block for v in part):
        raise SystemExit("silence gave a nonzero output")
    if not options.check_only:
        write_case("zero", signals, settings, zero)

    for name, make in (("resets", case_resets), ("core_reset", case_core_reset), ("slip", case_slip),
                       ("overrun", case_overrun)):
        signals, settings, blocks = make()
        check_tap_rule(settings.weights)
        outputs = run(signals, settings, blocks)
        first_samples_nonzero(name, outputs)
        if not options.check_only:
            write_case(name, signals, settings, outputs)

    signals, sets, schedule, alternative_schedule, commits = case_weights()
    for settings in sets:
        check_tap_rule(settings.weights)
    outputs = run_schedule(signals, schedule)
    alternative = run_schedule(signals, alternative_schedule)
    first_samples_nonzero("weights", outputs)
    differ_b = sum(a != b for a, b in zip(sets[0].weights, sets[1].weights))
    differ_c = sum(a != b for a, b in zip(sets[1].weights, sets[2].weights))
    if differ_b < 4 or differ_c > 30:
        raise SystemExit("weights: sets differ in %d and %d weights" % (differ_b, differ_c))
    if not options.check_only:
        write_case("weights", signals, sets[0], outputs, commits, alternative)

    signals, schedule = case_freeze()
    check_tap_rule(schedule[0].weights)
    outputs = run_schedule(signals, schedule)
    first_samples_nonzero("freeze", outputs)
    if not options.check_only:
        write_case("freeze", signals, schedule[0], outputs, adapt=[settings.adapt for settings in schedule])

    signals, settings, blocks, position = case_quiet()
    check_tap_rule(settings.weights)
    quiet = run(signals, settings, blocks)
    first_samples_nonzero("quiet", quiet)
    if quiet[-1][1][position % BLOCK] != -32768:
        raise SystemExit("quiet: the full-scale front sample does not saturate")
    if not options.check_only:
        write_case("quiet", signals, settings, quiet)

    write_edge_cases(options.check_only)

    for register, old_value, new_value, cycles in (("mu_front", 0x0400, 0x7FFF, 2500),
                                                   ("mu_rear", 0x0400, 0x7FFF, 2700),
                                                   ("delta", 0x0000, 0xFFFF, 2300)):
        name = "busy_" + register
        signals, settings, schedule, alternative_schedule, write = case_busy(register, old_value, new_value, cycles)
        check_tap_rule(settings.weights)
        outputs = run_schedule(signals, schedule)
        alternative = run_schedule(signals, alternative_schedule)
        first_samples_nonzero(name, outputs)
        differ = [sum(a != b for a, b in zip(outputs[n][1] + outputs[n][2], alternative[n][1] + alternative[n][2]))
                  for n in range(len(outputs))]
        if differ[:2] != [0, 0] or min(differ[2:]) < 8:
            raise SystemExit("%s: old and new value differ in %s cancelled samples by block" % (name, differ))
        if not options.check_only:
            write_case(name, signals, settings, outputs, alternative=alternative, write=write)

    ratios = check_cancellation()
    print("cancellation: front %.1f dB to %.1f dB, rear %.1f dB to %.1f dB" % (ratios[0] + ratios[1]))


if __name__ == "__main__":
    sys.exit(main())

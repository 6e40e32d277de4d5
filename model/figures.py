import argparse
import multiprocessing
import time

import numpy as np

from comber_afc import BINS, BLOCK, Core, Settings
from fixedpoint import to_signed

PROCESSES = 4
FULL_SCALE = 1 << 14                # 1.0 in Q2.14

# DELAY EXAMPLE

# One-sample delay of the cancelled front microphone, bins 0 to 16 as the host writes them
DELAY_WEIGHTS = [
    (0x4000, 0x0000), (0x3EC5, 0x0C7C), (0x3B21, 0x187E), (0x3537, 0x238E), (0x2D41, 0x2D41),
    (0x238E, 0x3537), (0x187E, 0x3B21), (0x0C7C, 0x3EC5), (0x0000, 0x4000), (0xF384, 0x3EC5),
    (0xE782, 0x3B21), (0xDC72, 0x3537), (0xD2BF, 0x2D41), (0xCAC9, 0x238E), (0xC4DF, 0x187E),
    (0xC13B, 0x0C7C), (0xC000, 0x0000),
]
DELAY_WIDTHS = (12, 14, 16)
DELAY_THRESHOLD = 10                # LSB


def delay_run(job):
    width, seed, blocks = job
    generator = np.random.default_rng([width, seed])
    weights = [(to_signed(re, 16), to_signed(im, 16)) for re, im in DELAY_WEIGHTS]
    settings = Settings(adapt=0, weights=weights + [(0, 0)] * (3 * BINS))
    core = Core()
    top = 1 << (width - 1)

    worst = 0
    over = 0
    previous = 0
    for _ in range(blocks):
        inputs = generator.integers(-top, top, size=(5, BLOCK)).tolist()
        beam, error_front, _ = core.block(*inputs, settings)
        difference = np.abs(np.array(beam) - np.array([previous] + error_front[:-1]))
        worst = max(worst, int(difference.max()))
        over += int(np.count_nonzero(difference > DELAY_THRESHOLD))
        previous = error_front[-1]
    return width, blocks, worst, over


def delay(options):
    jobs = [(width, seed, options.blocks) for width in DELAY_WIDTHS for seed in range(options.seeds)]
    totals = {width: [0, 0, 0] for width in DELAY_WIDTHS}
    with multiprocessing.Pool(PROCESSES) as pool:
        for width, blocks, worst, over in pool.imap_unordered(delay_run, jobs):
            totals[width][0] += blocks
            totals[width][1] = max(totals[width][1], worst)
            totals[width][2] += over

    print("|z[t] - e_f[t - 1]| with the delay example, ADAPT = 0, uniform random inputs")
    print("%-6s %8s %10s %8s %10s %9s" % ("width", "blocks", "samples", "max LSB", "> 10 LSB", "share"))
    for width in DELAY_WIDTHS:
        blocks, worst, over = totals[width]
        samples = blocks * BLOCK
        print("%-6d %8d %10d %8d %10d %8.3f%%" % (width, blocks, samples, worst, over, 100.0 * over / samples))
    blocks = sum(total[0] for total in totals.values())
    worst = max(total[1] for total in totals.values())
    over = sum(total[2] for total in totals.values())
    print("%-6s %8d %10d %8d %10d %8.3f%%" % ("all", blocks, blocks * BLOCK, worst, over,
                                              100.0 * over / (blocks * BLOCK)))


# STEP SIZE STABILITY

PATH_TAPS = 256
PATH_DELAY = 4                      # samples before the first tap
PATH_DECAY = 48.0                   # samples per 1/e of amplitude
PATH_NORM = 0.5                     # L2 norm of each path
RECEIVER_RMS = 0.25
MIC_NOISE_RMS = 16                  # LSB, independent at each microphone
MU_COARSE = (0x0200, 0x0400, 0x0600, 0x0800, 0x0A00, 0x0C00, 0x1000, 0x2000)
MU_FINE = 0x0100
DELTAS = (0x0000, 0x0010)
MEASURE_BLOCKS = 50
GROWTH_LIMIT = 1.0                  # dB from the 50 blocks before to the last 50


def acoustic_path(generator, length, decay):
    index = np.arange(length)
    taps = generator.standard_normal(length) * np.exp(-(index - PATH_DELAY) / decay)
    taps[:PATH_DELAY] = 0.0
    return taps * PATH_NORM / np.sqrt(np.sum(taps * taps))


def quantize(signal):
    return np.clip(np.round(signal), -32768, 32767).astype(np.int64).tolist()


# The receiver noise, both paths and the microphone noise depend on the seed only, so every
# step size sees the same signals.
def feedback_signals(seed, count, length, decay):
    generator = np.random.default_rng(seed)
    receiver = np.round(generator.standard_normal(count) * RECEIVER_RMS * FULL_SCALE)
    microphones = []
    for _ in range(2):
        path = acoustic_path(generator, length, decay)
        noise = generator.standard_normal(count) * MIC_NOISE_RMS
        microphones.append(quantize(np.convolve(receiver, path)[:count] + noise))
    return quantize(receiver), microphones


def stability_run(job):
    mu, delta, seed, blocks, length, decay = job
    receiver, microphones = feedback_signals(seed, blocks * BLOCK, length, decay)
    settings = Settings(adapt=1, mu_front=mu, mu_rear=mu, delta=delta)
    core = Core()
    silence = [0] * BLOCK
    error_energy = np.zeros((2, blocks))
    mic_energy = np.zeros((2, blocks))
    for n in range(blocks):
        part = slice(BLOCK * n, BLOCK * (n + 1))
        _, error_front, error_rear = core.block(microphones[0][part], microphones[1][part], silence, silence,
                                                receiver[part], settings)
        for path, error in enumerate((error_front, error_rear)):
            error_energy[path, n] = np.sum(np.square(error, dtype=np.float64))
            mic_energy[path, n] = np.sum(np.square(microphones[path][part], dtype=np.float64))

    def relative(first, last):
        return 10.0 * np.log10(error_energy[:, first:last].sum(axis=1) / mic_energy[:, first:last].sum(axis=1))

    end = relative(blocks - MEASURE_BLOCKS, blocks)
    before = relative(blocks - 2 * MEASURE_BLOCKS, blocks - MEASURE_BLOCKS)
    stable = bool(np.all(end < 0.0) and np.all(end - before < GROWTH_LIMIT))
    return mu, delta, end, end - before, stable


def stability(options):
    results = {}
    with multiprocessing.Pool(PROCESSES) as pool:
        path = (options.path_taps, options.path_decay)
        jobs = [(mu, delta, options.seed, options.blocks) + path for delta in DELTAS for mu in MU_COARSE]
        for result in pool.imap_unordered(stability_run, jobs):
            results[result[:2]] = result

        # Refine between last stable and first unstable
        jobs = []
        for delta in DELTAS:
            stable = [mu for mu in MU_COARSE if results[(mu, delta)][4]]
            unstable = [mu for mu in MU_COARSE if not results[(mu, delta)][4]]
            if stable and unstable:
                low = max(mu for mu in stable if mu < min(unstable))
                jobs += [(mu, delta, options.seed, options.blocks) + path
                         for mu in range(low + MU_FINE, min(unstable), MU_FINE)]
        for result in pool.imap_unordered(stability_run, jobs):
            results[result[:2]] = result

    print("error power against the microphone over blocks %d to %d, seed %d, path of %d taps decaying by 1/e in %g"
          % (options.blocks - MEASURE_BLOCKS, options.blocks - 1, options.seed, options.path_taps,
             options.path_decay))
    print("%-8s %-8s %9s %9s %9s %9s  %s" % ("MU", "DELTA", "front dB", "rear dB", "front +dB", "rear +dB",
                                            "stable"))
    for key in sorted(results):
        mu, delta, end, growth, stable = results[key]
        print("0x%04X   0x%04X   %9.1f %9.1f %9.1f %9.1f  %s" % (mu, delta, end[0], end[1], growth[0], growth[1],
                                                               "yes" if stable else "no"))
    for delta in DELTAS:
        tried = sorted(mu for mu, other in results if other == delta)
        first_unstable = next((mu for mu in tried if not results[(mu, delta)][4]), None)
        last_stable = max((mu for mu in tried if results[(mu, delta)][4] and
                           (first_unstable is None or mu < first_unstable)), default=None)
        print("DELTA 0x%04X: largest stable 0x%04X, first unstable %s"
              % (delta, last_stable or 0, "none" if first_unstable is None else "0x%04X" % first_unstable))


def main():
    parser = argparse.ArgumentParser(description="Figures of the bit-exact model for the interface notes.")
    commands = parser.add_subparsers(dest="command", required=True)
    delay_parser = commands.add_parser("delay", help="error of the one-sample delay example")
    delay_parser.add_argument("--blocks", type=int, default=10000, help="blocks per width and seed")
    delay_parser.add_argument("--seeds", type=int, default=8, help="seeds per width")
    stability_parser = commands.add_parser("stability", help="error power against MU_FRONT = MU_REAR")
    stability_parser.add_argument("--blocks", type=int, default=400, help="blocks per step size")
    stability_parser.add_argument("--seed", type=int, default=1, help="seed of the signals and paths")
    stability_parser.add_argument("--path-taps", type=int, default=PATH_TAPS, help="taps of each acoustic path")
    stability_parser.add_argument("--path-decay", type=float, default=PATH_DECAY, help="samples per 1/e of amplitude")
    options = parser.parse_args()

    start = time.time()
    if options.command == "delay":
        delay(options)
    else:
        stability(options)
    print("%.0f s" % (time.time() - start))


if __name__ == "__main__":
    main()

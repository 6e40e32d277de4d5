import pem
from fixedpoint import sat16
from lanes import beam_bin, bin_power, filter_bin, step, update_coef
from transform import forward_pair, inverse_pair

BLOCK = 16
BINS = 17
PARTITIONS = 24
SIGNALS = ("u", "cf", "cr", "ef", "er", "uwf", "uwr", "ewf", "ewr")
ZERO_BLOCK = [0] * BLOCK
ZERO_SPECTRUM = [(0, 0)] * BINS


class Settings:
    def __init__(self, adapt=1, mu_front=0x0800, mu_rear=0x0800, delta=0x0010, weights=None):
        self.adapt = adapt
        self.mu_front = mu_front
        self.mu_rear = mu_rear
        self.delta = delta
        self.weights = list(weights) if weights is not None else [(0, 0)] * (4 * BINS)


# One call of Core.block() takes a block of 16 Q2.14 samples of every input and
# returns the 16 beamformed samples and the two cancelled microphones. History is
# kept by block parity, as in the window memory.
class Core:
    def __init__(self):
        self.block_number = 0
        self.history = {name: [list(ZERO_BLOCK), list(ZERO_BLOCK)] for name in SIGNALS}
        self.coefs = [[[(0, 0)] * BINS for _ in range(PARTITIONS)] for _ in range(2)]
        self.raw = [list(ZERO_SPECTRUM) for _ in range(PARTITIONS)]
        self.whitened = [[list(ZERO_SPECTRUM) for _ in range(PARTITIONS)] for _ in range(2)]
        self.power = [[0] * BINS for _ in range(2)]
        self.pem_state = pem.PemState()

    def window(self, name, current):
        return self.history[name][(self.block_number - 1) % 2] + list(current)

    def store(self, name, current):
        self.history[name][self.block_number % 2] = list(current)

    def block(self, mic_front, mic_rear, contra_front, contra_rear, receiver, settings):
        n = self.block_number
        slot = n % PARTITIONS

        # OUTPUT PATH
        x, cf_spectrum = forward_pair(self.window("u", receiver), self.window("cf", contra_front))
        cr_spectrum, _ = forward_pair(self.window("cr", contra_rear), [0] * 32)
        self.raw[slot] = x

        estimates = []
        for path in range(2):
            estimates.append([filter_bin([self.coefs[path][p][k] for p in range(PARTITIONS)],
                                         [self.raw[(n - p) % PARTITIONS][k] for p in range(PARTITIONS)])
                              for k in range(BINS)])
        feedback_front, feedback_rear = inverse_pair(estimates[0], estimates[1])
        error_front = [sat16(mic_front[i] - feedback_front[BLOCK + i]) for i in range(BLOCK)]
        error_rear = [sat16(mic_rear[i] - feedback_rear[BLOCK + i]) for i in range(BLOCK)]

        ef_spectrum, er_spectrum = forward_pair(self.window("ef", error_front), self.window("er", error_rear))
        inputs = (ef_spectrum, er_spectrum, cf_spectrum, cr_spectrum)
        beam = [beam_bin([settings.weights[BINS * j + k] for j in range(4)], [inputs[j][k] for j in range(4)])
                for k in range(BINS)]
        beam_time, _ = inverse_pair(beam, ZERO_SPECTRUM)
        output = beam_time[BLOCK:]

        # UPDATE
        # The prewhitened spectra, their delay line and the bin power move in every block, so
        # the first adapted block after a freeze works on current data. Only the coefficient
        # writes follow adapt.
        uwf, uwr, ewf, ewr = pem.pem_block(self.pem_state, list(receiver), error_front, error_rear, settings.adapt)
        for name, value in (("uwf", uwf), ("uwr", uwr), ("ewf", ewf), ("ewr", ewr)):
            self.store(name, value)
        uw_front, uw_rear = forward_pair(self.window("uwf", uwf), self.window("uwr", uwr))
        self.whitened[0][slot] = uw_front
        self.whitened[1][slot] = uw_rear
        ew = forward_pair(ZERO_BLOCK + list(ewf), ZERO_BLOCK + list(ewr))
        mus = (settings.mu_front, settings.mu_rear)
        for path in range(2):
            for k in range(BINS):
                self.power[path][k] = bin_power(self.power[path][k], self.whitened[path][slot][k])
                if not settings.adapt:
                    continue
                gain = step(self.power[path][k], settings.delta, mus[path], ew[path][k])
                for p in range(PARTITIONS):
                    self.coefs[path][p][k] = update_coef(self.coefs[path][p][k], gain,
                                                         self.whitened[path][(n - p) % PARTITIONS][k])

        for name, value in (("u", receiver), ("cf", contra_front), ("cr", contra_rear),
                            ("ef", error_front), ("er", error_rear)):
            self.store(name, value)
        self.block_number += 1
        return output, error_front, error_rear

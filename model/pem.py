# Bit-exact model of the prediction-error unit (u_pem).

# FORMATS
# Samples are Q2.14 and predictor coefficients Q4.12, both 16 bits. Autocorrelations are exact
# sums of Q4.28 products. For Levinson-Durbin they are normalised to Q1.15 with R[0] in
# [0.5, 1), reflection coefficients are Q2.14 and the prediction error power is Q1.15. Every
# rounding is half up and every narrowing saturates.

ORDER = 20
BLOCK = 16
WINDOW = 512

COEF_ONE = 1 << 12                 # 1.0 in Q4.12
REFLECTION_ONE = 1 << 14           # 1.0 in Q2.14
REFLECTION_MAX = REFLECTION_ONE - 1
POWER_FLOOR = 64                   # 2^-9 of full scale, Q1.15
NORM_TOP = 40                      # R[0] is shifted left until its length is 40 bits
NORM_DROP = 25                     # then bits 39..25 are the Q1.15 value
ACC_BITS = 37                      # lane accumulators
R_BITS = 41                        # stored autocorrelations


def saturate(value, bits=16):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# Predictors, autocorrelations, error windows and the 20 samples before the block
class PemState:
    def __init__(self):
        self.predictors = [[0] * ORDER for _ in range(2)]         # front, rear: a[1..20]
        self.autocorrelation = [[0] * (ORDER + 1) for _ in range(2)]
        self.windows = [[0] * WINDOW for _ in range(2)]           # oldest sample first
        self.history = [[0] * ORDER for _ in range(3)]            # u, ef, er


# PREWHITENING

def prewhiten(history, block, predictor):
    samples = history + block
    out = []
    for t in range(BLOCK):
        now = ORDER + t
        total = COEF_ONE * samples[now]
        for lag in range(1, ORDER + 1):
            total += predictor[lag - 1] * samples[now - lag]
        assert fits(total, ACC_BITS)
        out.append(saturate(round_shift(total, 12)))
    return out


# AUTOCORRELATION

def slide(state, index, block):
    extended = state.windows[index] + block
    for lag in range(ORDER + 1):
        entering = sum(extended[WINDOW + k] * extended[WINDOW + k - lag] for k in range(BLOCK))
        leaving = sum(extended[k] * extended[k + lag] for k in range(BLOCK))
        assert fits(entering - leaving, ACC_BITS)
        state.autocorrelation[index][lag] += entering - leaving
        assert fits(state.autocorrelation[index][lag], R_BITS)
    state.windows[index] = extended[BLOCK:]


# Lags 0 to 20 of the whole 512-sample window, summed afresh
def direct_autocorrelation(window):
    return [sum(window[t] * window[t - lag] for t in range(lag, WINDOW)) for lag in range(ORDER + 1)]


def normalise(autocorrelation):
    shift = NORM_TOP - autocorrelation[0].bit_length()
    return [saturate(round_shift(value << shift, NORM_DROP)) for value in autocorrelation]


# LEVINSON-DURBIN

def reflection(numerator, power):
    magnitude = abs(numerator)
    if (magnitude >> 12) >= power:
        quotient = REFLECTION_MAX
    else:
        quotient = min(((magnitude << 3) // power + 1) >> 1, REFLECTION_MAX)
    return -quotient if numerator > 0 else quotient


def levinson(autocorrelation):
    r = normalise(autocorrelation)
    power = max(r[0], POWER_FLOOR)
    a = [COEF_ONE] + [0] * ORDER

    def coefficient(index):
        return a[index] if index >= 0 else 0

    for order in range(1, ORDER + 1):
        numerator = sum(a[i] * r[order - i] for i in range(order))
        assert fits(numerator, ACC_BITS)
        k = reflection(numerator, power)
        a = [COEF_ONE] + [
            saturate(round_shift(REFLECTION_ONE * a[i] + k * coefficient(order - i), 14))
            for i in range(1, ORDER + 1)
        ]
        square = round_shift(k * k, 14)
        power = max(power - round_shift(power * square, 14), POWER_FLOOR)
    return a[1:]


# BLOCK

# Prewhitens one block with the present predictors, slides both windows, then fits new
# predictors when adapt is set.
def pem_block(state, u, ef, er, adapt):
    assert len(u) == len(ef) == len(er) == BLOCK
    front, rear = state.predictors
    uwf = prewhiten(state.history[0], u, front)
    uwr = prewhiten(state.history[0], u, rear)
    ewf = prewhiten(state.history[1], ef, front)
    ewr = prewhiten(state.history[2], er, rear)

    for index, block in enumerate((u, ef, er)):
        state.history[index] = (state.history[index] + block)[-ORDER:]

    # The window moves in every block, so that the sliding sum always covers the last 512 samples.
    # Only the fit follows adapt.
    for index, block in enumerate((ef, er)):
        slide(state, index, block)
        assert state.autocorrelation[index] == direct_autocorrelation(state.windows[index])
        if adapt:
            state.predictors[index] = levinson(state.autocorrelation[index])

    return uwf, uwr, ewf, ewr


# WHITENING CHECK

# AR(2) noise with poles at pole_radius * exp(+-j pole_angle), in Q2.14
def coloured_noise(count, seed, pole_radius=0.95, pole_angle=0.3, level=0.25):
    import math
    import random

    generator = random.Random(seed)
    first = 2.0 * pole_radius * math.cos(pole_angle)
    second = -pole_radius * pole_radius
    previous = [0.0, 0.0]
    out = []
    for _ in range(count):
        value = first * previous[0] + second * previous[1] + generator.gauss(0.0, 1.0)
        previous = [value, previous[0]]
        out.append(value)
    scale = level / math.sqrt(sum(v * v for v in out) / count)
    return [saturate(round(v * scale * (1 << 14))) for v in out]


def power(samples):
    return sum(v * v for v in samples) / len(samples)


def check_whitening(blocks=80, settle=40):
    import math

    state = PemState()
    u = coloured_noise(blocks * BLOCK, 1, pole_angle=0.5)
    ef = coloured_noise(blocks * BLOCK, 2)
    er = coloured_noise(blocks * BLOCK, 3, pole_radius=0.98, pole_angle=1.0)
    raw = [[], []]
    white = [[], []]
    for n in range(blocks):
        part = slice(n * BLOCK, (n + 1) * BLOCK)
        _, _, ewf, ewr = pem_block(state, u[part], ef[part], er[part], True)
        if n >= settle:
            raw[0] += ef[part]
            raw[1] += er[part]
            white[0] += ewf
            white[1] += ewr
    gains = [10.0 * math.log10(power(raw[i]) / power(white[i])) for i in range(2)]
    return gains


if __name__ == "__main__":
    gains = check_whitening()
    print("prediction gain front %.1f dB, rear %.1f dB" % tuple(gains))
    if min(gains) < 10.0:
        raise SystemExit("prewhitening removed less than 10 dB of a coloured signal")

"""Bit-exact model of the channel datapath, correlators, capture and framer."""

from fractions import Fraction

CAPTURE_SAMPLES = 512
CAPTURE_WORDS = 2 * CAPTURE_SAMPLES
HEADER_WORDS = 4
FRAME_WORDS = HEADER_WORDS + CAPTURE_WORDS
CHANNELS = 4
FRAME_MARKER = 0xD5

MAX_DELAY = 16
PHASES = 16
TAPS = 4
TRANSMIT_DELAY = 17
LAG_FIRST = -16
LAG_COUNT = 32
CORRELATION_BITS = 41
SUM_BITS = 25

# cubic Lagrange interpolator for a delay of 1 + p/16, scaled by 2^14
COEFFICIENTS = (
    (0, 16384, 0, 0),
    (-310, 15810, 1054, -170),
    (-560, 15120, 2160, -336),
    (-754, 14326, 3306, -494),
    (-896, 13440, 4480, -640),
    (-990, 12474, 5670, -770),
    (-1040, 11440, 6864, -880),
    (-1050, 10350, 8050, -966),
    (-1024, 9216, 9216, -1024),
    (-966, 8050, 10350, -1050),
    (-880, 6864, 11440, -1040),
    (-770, 5670, 12474, -990),
    (-640, 4480, 13440, -896),
    (-494, 3306, 14326, -754),
    (-336, 2160, 15120, -560),
    (-170, 1054, 15810, -310),
)


def lagrange_row(phase):
    delay = 1 + Fraction(phase, PHASES)
    row = []
    for tap in range(TAPS):
        weight = Fraction(1)
        for other in range(TAPS):
            if other != tap:
                weight *= (delay - other) / Fraction(tap - other)
        scaled = weight * (1 << 14)
        magnitude = int(abs(scaled) + Fraction(1, 2))
        row.append(magnitude if scaled >= 0 else -magnitude)
    return tuple(row)


def check_coefficients():
    for phase in range(PHASES):
        if lagrange_row(phase) != COEFFICIENTS[phase]:
            raise AssertionError(f"coefficient row {phase} differs from its derivation")
        if sum(COEFFICIENTS[phase]) != 1 << 14:
            raise AssertionError(f"coefficient row {phase} does not sum to 16384")


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def split(word):
    return signed16(word >> 16), signed16(word)


def pack(in_phase, quadrature):
    return ((in_phase & 0xFFFF) << 16) | (quadrature & 0xFFFF)


def saturate16(value):
    return max(-32768, min(32767, value))


def magnitude(word):
    in_phase, quadrature = split(word)
    large = max(abs(in_phase), abs(quadrature))
    small = min(abs(in_phase), abs(quadrature))
    return large + (small >> 1)


def window_of_set(first_window, sets_since_apply, correlators):
    return (first_window + sets_since_apply) % (LAG_COUNT // correlators)


def window_lags(window, correlators):
    return [LAG_FIRST + window * correlators + j for j in range(correlators)]


class Stream:
    """Sample words by valid-sample index, zero before index 0.

    A finite list repeats with its own length, which is how the testbench
    feeds its vector files."""

    def __init__(self, words):
        self.words = list(words)

    def __call__(self, index):
        if index < 0:
            return 0
        return self.words[index % len(self.words)]


class Channel:
    def __init__(self, transmit, observation):
        self.transmit = transmit if callable(transmit) else Stream(transmit)
        self.observation = observation if callable(observation) else Stream(observation)
        self.saturations = 0

    def aligned_transmit(self, index):
        return self.transmit(index - TRANSMIT_DELAY)

    def filtered(self, index, delay, phase):
        if not 0 <= delay <= MAX_DELAY or not 0 <= phase < PHASES:
            raise ValueError("delay or phase out of range")
        taps = [split(self.observation(index - delay - m)) for m in range(TAPS)]
        row = COEFFICIENTS[phase]
        result = []
        for part in range(2):
            total = sum(row[m] * taps[m][part] for m in range(TAPS))
            value = (total + (1 << 13)) >> 14
            if value != saturate16(value):
                self.saturations += 1
            result.append(saturate16(value))
        return pack(*result)

    def capture(self, start, delay, phase):
        transmit = [self.aligned_transmit(start + i) for i in range(CAPTURE_SAMPLES)]
        observation = [self.filtered(start + i, delay, phase) for i in range(CAPTURE_SAMPLES)]
        return transmit, observation

    def magnitudes(self, start, delay, phase):
        """a[n - 16] and b[n - 16 + lag] for every n and lag of the window."""
        first = start + LAG_FIRST + LAG_FIRST
        last = start + CAPTURE_SAMPLES - 1 + LAG_FIRST + LAG_FIRST + LAG_COUNT - 1
        transmit = {k: magnitude(self.aligned_transmit(k))
                    for k in range(start + LAG_FIRST, start + CAPTURE_SAMPLES + LAG_FIRST)}
        observation = {k: magnitude(self.filtered(k, delay, phase)) for k in range(first, last + 1)}
        return transmit, observation

    def lag_results(self, start, delay, phase):
        """Sums of the window and C for every lag from -16 to 15."""
        transmit, observation = self.magnitudes(start, delay, phase)
        indices = range(start + LAG_FIRST, start + CAPTURE_SAMPLES + LAG_FIRST)
        sum_transmit = sum(transmit[k] for k in indices)
        sum_observation = sum(observation[k] for k in indices)
        correlations = {}
        for lag in range(LAG_FIRST, LAG_FIRST + LAG_COUNT):
            correlations[lag] = sum(transmit[k] * observation[k + lag] for k in indices)
        for value in (sum_transmit, sum_observation):
            assert value < 1 << SUM_BITS
        for value in correlations.values():
            assert value < 1 << CORRELATION_BITS
        return sum_transmit, sum_observation, correlations


def frame_header(channel, window, set_number, rate, phase, delay, strobes, drops):
    return [
        (FRAME_MARKER << 24) | ((channel & 3) << 22) | ((window & 0xF) << 16) | (set_number & 0xFFFF),
        (CAPTURE_WORDS << 16) | ((rate & 1) << 12) | ((phase & 0xF) << 8) | (delay & 0x1F),
        strobes & 0xFFFFFFFF,
        drops & 0xFF,
    ]


def frame(channel_model, channel, start, settings, set_number, strobes, drops):
    """One frame as it leaves m_axis: header, 512 transmit, 512 observation words."""
    transmit, observation = channel_model.capture(start, settings["delay"], settings["phase"])
    header = frame_header(channel, settings["window"], set_number, settings["rate"],
                          settings["phase"], settings["delay"], strobes, drops)
    return header + transmit + observation


def normalized_better(first, second):
    """True when correlation first = (C, S_tx, S_obs) beats second after normalization."""
    c_first, tx_first, obs_first = first
    c_second, tx_second, obs_second = second
    return c_first * tx_second * obs_second > c_second * tx_first * obs_first

import numpy as np

SAMPLE_RATE = 80e6
LINE_RATE = 4.5e6 / 286
LINE_US = 1e6 / LINE_RATE
LINE_SAMPLES = SAMPLE_RATE / LINE_RATE
SUBCARRIER = 227.5 * LINE_RATE
SYMBOL_RATE = 4.5e6 / 286 * 684
VISUAL_CARRIER = 0x92666666 / 2**32
PILOT_ABOVE_VISUAL = 0.94e6
ADC_MAX = 511
ADC_MIN = -512

EDGE_US = 0.14
FRONT_PORCH_US = 1.5
SYNC_US = 4.7
EQUALIZING_US = 2.3
BROAD_US = LINE_US / 2 - 4.7
BURST_START_US = 5.3
BURST_US = 2.5
VIDEO_START_US = 10.9
VIDEO_END_US = LINE_US - FRONT_PORCH_US

# pulses of each line type, as (start, width) in microseconds from 0H
PULSES = {
    "sync": [(0.0, SYNC_US)],
    "equalizing": [(0.0, EQUALIZING_US), (LINE_US / 2, EQUALIZING_US)],
    "vertical": [(0.0, BROAD_US), (LINE_US / 2, BROAD_US)],
    "equalizing_vertical": [(0.0, EQUALIZING_US), (LINE_US / 2, BROAD_US)],
    "vertical_equalizing": [(0.0, BROAD_US), (LINE_US / 2, EQUALIZING_US)],
    "active_equalizing": [(0.0, SYNC_US), (LINE_US / 2, EQUALIZING_US)],
    "equalizing_blank": [(0.0, EQUALIZING_US)],
}


def line_type(number):
    if number in (1, 2, 3, 7, 8, 9, 264, 265, 270, 271):
        return "equalizing"
    if number in (4, 5, 6, 267, 268):
        return "vertical"
    special = {263: "active_equalizing", 266: "equalizing_vertical", 269: "vertical_equalizing",
               272: "equalizing_blank"}
    return special.get(number, "sync")


def has_burst(number):
    return 10 <= number <= 263 or 273 <= number <= 525


def video_end(number):
    """End of the picture in microseconds from 0H, or None for a line without picture."""
    if 22 <= number <= 262 or 285 <= number <= 525:
        return VIDEO_END_US
    if number == 263:
        return LINE_US / 2 - FRONT_PORCH_US
    return None


def smooth_step(x, width):
    ramp = np.clip(x / width + 0.5, 0.0, 1.0)
    return 0.5 - 0.5 * np.cos(np.pi * ramp)


def pulse(tau, start, width, edge=EDGE_US):
    return smooth_step(tau - start, edge) * (1.0 - smooth_step(tau - start - width, edge))


def moving_average(values, length):
    kernel = np.ones(length) / length
    return np.convolve(values, kernel, mode="same")


class Picture:
    """Active picture: a luminance ramp with bars of chroma at several hues."""

    def __init__(self, luma_low=7.5, luma_high=100.0, chroma=20.0, bars=8):
        self.luma_low = luma_low
        self.luma_high = luma_high
        self.chroma = chroma
        self.bars = bars


# black to white with chroma, peaking at 120 IRE where the carrier is fully modulated
STANDARD = Picture()


def composite(t_us, picture):
    """Composite video in IRE at signal times t_us (0 is 0H of line 1 of a frame)."""
    position = t_us / LINE_US
    index = np.floor(position).astype(np.int64)
    tau = (position - index) * LINE_US
    number = index % 525 + 1

    types = np.array([line_type(k) if k else "" for k in range(526)])
    burst_lines = np.array([has_burst(k) if k else False for k in range(526)])
    ends = np.array([video_end(k) or 0.0 if k else 0.0 for k in range(526)])

    sync = np.zeros_like(tau)
    line_types = types[number]
    for name, pulses in PULSES.items():
        where = np.nonzero(line_types == name)[0]
        if where.size == 0:
            continue
        for start, width in pulses:
            sync[where] = np.maximum(sync[where], pulse(tau[where], start, width))
    sync = np.maximum(sync, pulse(tau - LINE_US, 0.0, EQUALIZING_US))

    # the subcarrier runs on signal time, which gives the NTSC four-field sequence
    carrier_phase = 2 * np.pi * SUBCARRIER * t_us * 1e-6
    burst = burst_lines[number] * pulse(tau, BURST_START_US, BURST_US, 0.3)
    level = -40.0 * sync + 20.0 * burst * np.cos(carrier_phase + np.pi)

    end = ends[number]
    has_video = end > 0
    width = np.where(has_video, end - VIDEO_START_US, 0.0)
    window = np.where(has_video, pulse(tau, VIDEO_START_US, width, 0.2), 0.0)
    fraction = np.clip((tau - VIDEO_START_US) / (VIDEO_END_US - VIDEO_START_US), 0.0, 1.0)
    luma = picture.luma_low + (picture.luma_high - picture.luma_low) * fraction
    bar = np.minimum(np.floor(fraction * picture.bars), picture.bars - 1)
    hue = 2 * np.pi * bar / picture.bars
    smoothing = int(0.3e-6 * SAMPLE_RATE)
    u = moving_average(np.cos(hue), smoothing)
    v = moving_average(np.sin(hue), smoothing)
    chroma = picture.chroma * (u * np.cos(carrier_phase) - v * np.sin(carrier_phase))
    level += window * (luma + chroma)
    return level


def vestigial(envelope):
    """Vestigial-sideband shaping of a real envelope, spectrum inverted as at the IF."""
    spectrum = np.fft.fft(envelope)
    f = np.fft.fftfreq(envelope.size, 1.0 / SAMPLE_RATE) / 1e6
    mask = np.zeros_like(f)
    mask[(f >= -4.2) & (f <= 0.75)] = 1.0
    upper = (f > 0.75) & (f < 1.25)
    mask[upper] = 0.5 + 0.5 * np.cos(np.pi * (f[upper] - 0.75) / 0.5)
    lower = (f < -4.2) & (f > -4.5)
    mask[lower] = 0.5 + 0.5 * np.cos(np.pi * (-4.2 - f[lower]) / 0.3)
    return np.fft.ifft(spectrum * mask)


def eight_level(count, rng, rms):
    """An 8-VSB-like signal at the IF: random 8-level symbols, one sideband, and the pilot."""
    symbols = rng.choice(np.array([-7, -5, -3, -1, 1, 3, 5, 7], dtype=float),
                         size=int(count * SYMBOL_RATE / SAMPLE_RATE) + 2)
    held = symbols[(np.arange(count) * SYMBOL_RATE / SAMPLE_RATE).astype(np.int64)]
    spectrum = np.fft.fft(held)
    f = np.fft.fftfreq(count, 1.0 / SAMPLE_RATE) / 1e6
    edge = 0.31
    band = SYMBOL_RATE / 2e6
    mask = np.zeros_like(f)
    mask[(f <= -edge / 2) & (f >= -band + edge / 2)] = 2.0
    top = (f > -edge / 2) & (f < edge / 2)
    mask[top] = 1.0 - np.sin(np.pi * f[top] / edge)
    bottom = (f < -band + edge / 2) & (f > -band - edge / 2)
    mask[bottom] = 1.0 + np.sin(np.pi * (f[bottom] + band) / edge)
    baseband = np.fft.ifft(spectrum * mask) + 1.25
    n = np.arange(count)
    pilot = VISUAL_CARRIER + PILOT_ABOVE_VISUAL / SAMPLE_RATE
    signal = np.real(baseband * np.exp(2j * np.pi * pilot * n))
    return signal * rms / np.sqrt(np.mean(signal ** 2))


class Scene:
    """Everything the ADC sees in one case.

    start_line is the frame line (1 to 525) whose nominal line phase 0, the middle
    of its front porch, falls on the edge first_edge. offset_us moves the signal
    later against that edge. Jumps move the interferer's own time base from an
    edge on (an odd number of lines gives a line slip), and dropouts remove it.
    """

    def __init__(self, edges, first_edge, start_line, seed, offset_us=0.0, amplitude=280.0,
                 carrier_offset_hz=0.0, dtv_rms=6.0, noise_rms=1.5, picture=STANDARD):
        self.edges = edges
        self.first_edge = first_edge
        self.start_line = start_line
        self.seed = seed
        self.offset_us = offset_us
        self.amplitude = amplitude
        self.carrier_offset_hz = carrier_offset_hz
        self.dtv_rms = dtv_rms
        self.noise_rms = noise_rms
        self.picture = picture
        self.jumps = []
        self.steps = []
        self.dropouts = []
        self.spikes = []
        self.flags = []
        self.silence = []

    def jump(self, edge, lines):
        self.jumps.append((edge, lines))

    def amplitude_step(self, edge, factor):
        """The interferer's amplitude multiplied by factor from an edge on."""
        self.steps.append((edge, factor))

    def dropout(self, first, last):
        self.dropouts.append((first, last))

    def spike(self, edge, length, value):
        self.spikes.append((edge, length, value))

    def flag(self, edge, length=1):
        """adc_ovr set on samples whose value is left as it is."""
        self.flags.append((edge, length))

    def quiet(self, first, last):
        self.silence.append((first, last))

    def signal_time(self):
        g = np.arange(self.edges, dtype=np.float64)
        start = (self.start_line - 1) * LINE_US - FRONT_PORCH_US / 2 - self.offset_us
        t_us = start + (g - self.first_edge) / (SAMPLE_RATE / 1e6)
        for edge, lines in self.jumps:
            t_us[edge:] += lines * LINE_US
        return t_us

    def render(self):
        rng = np.random.default_rng(self.seed)
        t_us = self.signal_time()
        level = composite(t_us, self.picture)
        envelope = self.amplitude * (0.75 - 0.00625 * level)
        for edge, factor in self.steps:
            envelope[edge:] *= factor
        for first, last in self.dropouts:
            envelope[first:last] = 0.0
        shaped = vestigial(envelope)
        n = np.arange(self.edges)
        carrier = VISUAL_CARRIER + self.carrier_offset_hz / SAMPLE_RATE
        start_phase = rng.uniform(0, 2 * np.pi)
        interference = np.real(shaped * np.exp(1j * (2 * np.pi * carrier * n + start_phase)))
        wanted = eight_level(self.edges, rng, self.dtv_rms) + rng.normal(0.0, self.noise_rms, self.edges)
        for first, last in self.silence:
            interference[first:last] = 0.0
            wanted[first:last] = 0.0
        total = interference + wanted
        for edge, length, value in self.spikes:
            total[edge:edge + length] = value
        rounded = np.floor(total + 0.5)
        overrange = (rounded > ADC_MAX) | (rounded < ADC_MIN)
        for edge, length in self.flags:
            overrange[edge:edge + length] = True
        x = np.clip(rounded, ADC_MIN, ADC_MAX).astype(np.int64)
        self.x = x
        self.overrange = overrange.astype(np.int64)
        self.interference = interference
        self.wanted = wanted
        self.words = (self.overrange << 10) | (x & 0x3FF)
        return self

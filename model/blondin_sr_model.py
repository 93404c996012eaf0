import numpy as np

MACS = 324
LAYER_BASE = (0, 36, 180)
MAX_WIDTH = 1920


# HELPERS

def sat8(v):
    return np.clip(v, -128, 127)


def rnd(v, shift):
    if shift == 0:
        return v
    return (v + (1 << (shift - 1))) >> shift


def prelu(v, slope):
    return np.where(v >= 0, v, sat8((v * slope + 64) >> 7))


def quantize(luma):
    return (np.asarray(luma, dtype=np.int64) >> 2) - 128


# MAC LIST

def mac_index(layer, out_channel, in_channel, tap):
    if layer == 1:
        return 9 * out_channel + tap
    return LAYER_BASE[layer - 1] + 36 * out_channel + 9 * in_channel + tap


def mac_fields(m):
    if m < 36:
        return 1, m // 9, 0, m % 9
    layer = 2 if m < 180 else 3
    rest = m - LAYER_BASE[layer - 1]
    return layer, rest // 36, (rest // 9) % 4, rest % 9


# LANE SCHEDULE

def lane_runs(lanes):
    """First MAC and MAC count of every lane."""
    cycles = -(-MACS // lanes)
    long_lanes = MACS - lanes * (cycles - 1)
    runs = []
    for j in range(lanes):
        if j < long_lanes:
            runs.append((j * cycles, cycles))
        else:
            runs.append((long_lanes * cycles + (j - long_lanes) * (cycles - 1), cycles - 1))
    return runs


def mac_slot(m, lanes):
    """SRAM, row and byte that hold the weight of MAC m."""
    for j, (first, count) in enumerate(lane_runs(lanes)):
        if first <= m < first + count:
            return j // 32, m - first, j % 32
    raise ValueError(m)


def weight_rows(weights, lanes):
    """Rows of W0 and W1 for a list of 324 signed weights, as 256-bit integers."""
    rows = [[0] * 32 for _ in range(2)]
    for m in range(MACS):
        sram, row, byte = mac_slot(m, lanes)
        rows[sram][row] |= (int(weights[m]) & 0xFF) << (8 * byte)
    return rows


def weight_writes(weights, lanes):
    """APB byte offsets and words that load one bank through the weight window."""
    cycles = -(-MACS // lanes)
    rows = weight_rows(weights, lanes)
    writes = []
    for sram in range(2):
        for row in range(cycles):
            for word in range(8):
                offset = 0x800 + 0x400 * sram + 0x20 * row + 4 * word
                writes.append((offset, (rows[sram][row] >> (32 * word)) & 0xFFFFFFFF))
    return writes


# PARAMETERS

class Params:
    def __init__(self, weights=None, biases=None, slopes=None, shifts=(0, 0, 0), full=True):
        self.weights = np.zeros(MACS, dtype=np.int64) if weights is None else np.asarray(weights, dtype=np.int64)
        self.biases = np.zeros((3, 4), dtype=np.int64) if biases is None else np.asarray(biases, dtype=np.int64)
        self.slopes = np.zeros((2, 4), dtype=np.int64) if slopes is None else np.asarray(slopes, dtype=np.int64)
        self.shifts = tuple(shifts)
        self.full = full

    def kernel(self, layer):
        """Weights of a layer as [out][in][tap]."""
        inputs = 1 if layer == 1 else 4
        kernel = np.zeros((4, inputs, 9), dtype=np.int64)
        for o in range(4):
            for n in range(inputs):
                for t in range(9):
                    kernel[o, n, t] = self.weights[mac_index(layer, o, n, t)]
        return kernel

    def registers(self):
        """Shadow register offsets and values, MODE and FRAME_SIZE aside."""
        def half(v):
            return int(v) & 0xFFFF

        def byte(v):
            return int(v) & 0xFF

        s1, s2, s3 = self.shifts
        regs = {0x028: s1 | (s2 << 4) | (s3 << 8)}
        for layer in range(3):
            b = self.biases[layer]
            regs[0x030 + 8 * layer] = half(b[0]) | (half(b[1]) << 16)
            regs[0x034 + 8 * layer] = half(b[2]) | (half(b[3]) << 16)
        for layer in range(2):
            a = self.slopes[layer]
            regs[0x048 + 4 * layer] = sum(byte(a[c]) << (8 * c) for c in range(4))
        return regs


# NETWORK

def conv_layer(inputs, kernel, bias, shift, slope):
    """One 3x3 layer with zero padding, requantization and optional PReLU."""
    channels, height, width = inputs.shape
    padded = np.zeros((channels, height + 2, width + 2), dtype=np.int64)
    padded[:, 1:-1, 1:-1] = inputs
    outputs = np.zeros((4, height, width), dtype=np.int64)
    for o in range(4):
        acc = np.full((height, width), int(bias[o]), dtype=np.int64)
        for n in range(channels):
            for t in range(9):
                dy, dx = divmod(t, 3)
                acc += kernel[o, n, t] * padded[n, dy:dy + height, dx:dx + width]
        value = sat8(rnd(acc, shift))
        outputs[o] = value if slope is None else prelu(value, int(slope[o]))
    return outputs


def residual(luma, params):
    """Layer 3 outputs r[0..3] for a frame of luma."""
    q = quantize(luma)[np.newaxis]
    a1 = conv_layer(q, params.kernel(1), params.biases[0], params.shifts[0], params.slopes[0])
    a2 = conv_layer(a1, params.kernel(2), params.biases[1], params.shifts[1], params.slopes[1])
    return conv_layer(a2, params.kernel(3), params.biases[2], params.shifts[2], None)


# BICUBIC BASE

TAPS_UP = (-3, 29, 111, -9)      # offsets -2 to +1
TAPS_DOWN = (-9, 111, 29, -3)    # offsets -1 to +2


def _filter(values, taps, first_offset, axis):
    size = values.shape[axis]
    total = np.zeros(values.shape, dtype=np.int64)
    for i, c in enumerate(taps):
        index = np.clip(np.arange(size) + first_offset + i, 0, size - 1)
        total += c * np.take(values, index, axis=axis)
    return total


def bicubic(luma):
    """Base phases TL, TR, BL, BR for a frame of luma."""
    luma = np.asarray(luma, dtype=np.int64)
    up = _filter(luma, TAPS_UP, -2, 0)
    down = _filter(luma, TAPS_DOWN, -1, 0)
    phases = []
    for vertical in (up, down):
        for taps, first in ((TAPS_UP, -2), (TAPS_DOWN, -1)):
            h = _filter(vertical, taps, first, 1)
            phases.append(np.clip((h + 8192) >> 14, 0, 1023))
    return np.stack(phases)


# FRAME

def upscale(luma, params):
    """Output frame of 2H lines by 2W pixels."""
    luma = np.asarray(luma, dtype=np.int64)
    height, width = luma.shape
    base = bicubic(luma)
    if params.full:
        pixels = np.clip(base + 4 * residual(luma, params), 0, 1023)
    else:
        pixels = base
    out = np.zeros((2 * height, 2 * width), dtype=np.int64)
    out[0::2, 0::2] = pixels[0]
    out[0::2, 1::2] = pixels[1]
    out[1::2, 0::2] = pixels[2]
    out[1::2, 1::2] = pixels[3]
    return out


def output_pairs(out):
    """vout_data words of every output line."""
    out = np.asarray(out, dtype=np.int64)
    return out[:, 0::2] | (out[:, 1::2] << 10)


# OUTPUT CRC

CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF


def crc_bits(crc, value, width):
    """CRC-32 step over the low width bits of value, most significant first."""
    for bit in range(width - 1, -1, -1):
        top = ((crc >> 31) ^ (value >> bit)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if top:
            crc ^= CRC_POLY
    return crc


def frame_crc(out):
    """OUTPUT_CRC of a complete output frame: each pair left pixel first."""
    crc = CRC_INIT
    for word in np.asarray(output_pairs(out)).ravel():
        word = int(word)
        crc = crc_bits(crc, word & 0x3FF, 10)
        crc = crc_bits(crc, word >> 10, 10)
    return crc


# OUTPUT LINE SCHEDULE

LINE_LEAD = 256       # row r+3 start to the first pair of line 2r, plus 4*WIDTH
HOLD_SLACK = 10       # edges past G(r) that a held even line may still start


def line_schedule(frames):
    """Edges of the first pairs of lines 2r and 2r+1 of every row, or None.

    frames lists (width, row_starts) in order, with the edges that sample the
    first pixel of every input row. None marks a row whose lines are never sent.
    """
    rows = []
    for number, (width, starts) in enumerate(frames):
        height = len(starts)
        for r in range(height):
            source = r + 3
            if source < height:
                count_edge = starts[source]
                period = starts[source] - starts[source - 1]
            else:
                period = starts[height - 1] - starts[height - 2]
                count_edge = starts[height - 1] + (source - height + 1) * period
            rows.append({"frame": number, "row": r, "width": width, "period": period,
                         "count": count_edge, "nominal": count_edge + 4 * width + LINE_LEAD})

    result = [[None] * len(starts) for _, starts in frames]
    last = None
    for index, entry in enumerate(rows):
        start = entry["nominal"]
        if last is not None:
            start = max(start, last["even"] + last["period"] // 2 + 4 * last["width"] + 4)
        hold = rows[index + 2]["count"] if index + 2 < len(rows) else None
        if hold is not None and start > hold + HOLD_SLACK:
            continue
        entry["even"] = start
        last = entry
        result[entry["frame"]][entry["row"]] = (start, start + entry["period"] // 2)
    return result


def frame_loads(schedule):
    """Frames that load OUTPUT_CRC: those with every row sent."""
    return [all(row is not None for row in frame) for frame in schedule]

from dataclasses import dataclass, field

import numpy as np

QP_MAX = 11
BP_POSITIONS = 32
GROUP_SIZE_MAX = 7
STUFFING_MAX = 123

LO = np.array([0, -1024, -1024]).reshape(3, 1, 1)
HI = np.array([1023, 1023, 1023]).reshape(3, 1, 1)
MIDPOINT = (512, 0, 0)

MODE_TRANSFORM = 0
MODE_BLOCK_PREDICTION = 1
MODE_PATTERN = 2
MODE_MIDPOINT = 3
MODE_NAMES = ("transform", "block_prediction", "pattern", "midpoint")

# bits per sample of the midpoint fallback (Y, Co, Cg)
MIDPOINT_BITS = {False: (2, 2, 1), True: (3, 2, 2)}

# columns held by the context windows, relative to 8k
LEFT_BASE = -32
LEFT_WIDTH = 32
ABOVE_BASE = -16
ABOVE_WIDTH = 40

# cycles from a block's last pixel to its words
WORD_CYCLE = 18
FINAL_WORD_CYCLE = 26


@dataclass(frozen=True)
class Variant:
    """A block built from the RTL, with the widest slice that its line buffers hold.

    halts_wide tells what a wider slice does: dsce_1k halts it at its first
    pixel with a line error, so it forms no block, while dsce leaves it
    unspecified. max_width_register is what address 0x02C reads, zero where it
    is unmapped.
    """

    name: str
    max_width: int
    halts_wide: bool
    max_width_register: int


DSCE = Variant("dsce", 2048, False, 0)
DSCE_1K = Variant("dsce_1k", 1024, True, 1024)
VARIANTS = {variant.name: variant for variant in (DSCE, DSCE_1K)}


@dataclass(frozen=True)
class Settings:
    width: int
    height: int
    bpp8: bool = True
    buffer_size: int = 4096
    init_fullness: int = 2048
    qp_shift: int = 8

    @property
    def target(self):
        return 128 if self.bpp8 else 96

    @property
    def row_blocks(self):
        return self.width // 8

    @property
    def block_rows(self):
        return self.height // 2

    @property
    def slice_blocks(self):
        return self.row_blocks * self.block_rows

    @property
    def slice_words(self):
        return -(-self.width * self.height * (8 if self.bpp8 else 6) // 64)


@dataclass
class Context:
    """Reconstruction around block k of block row r.

    left[c][j][m] is line 2r+j at column 8k-32+m and above[c][m] is line 2r-1
    at column 8k-16+m, the same windows as ctx_left and ctx_above. Entries
    outside the slice or not yet coded are never read.
    """

    k: int
    r: int
    width: int
    left: np.ndarray
    above: np.ndarray

    @property
    def has_left(self):
        return self.k > 0

    @property
    def has_above(self):
        return self.r > 0

    def left_column(self, c, j):
        return int(self.left[c][j][LEFT_WIDTH - 1])

    def current(self, c, j, column):
        return int(self.left[c][j][column - 8 * self.k - LEFT_BASE])

    def line_above(self, c, column):
        return int(self.above[c][column - 8 * self.k - ABOVE_BASE])


@dataclass
class Trial:
    valid: bool
    rate: int
    dist: int
    recon: np.ndarray
    payload: dict = field(default_factory=dict)


@dataclass
class BlockResult:
    r: int
    k: int
    t0: int
    fullness: int
    qp: int
    guard: bool
    trials: list
    mode: int
    stuffing: int
    fields: list
    fullness_after: int


@dataclass
class SliceResult:
    words: list
    blocks: list
    recon: np.ndarray
    halted: bool = False


# integer helpers

def rsh(v, s):
    if s == 0:
        return v
    return (v + (1 << (s - 1))) >> s


def clip_block(values):
    return np.clip(values, LO, HI)


def distortion(block, recon):
    return int(np.abs(np.asarray(block) - np.asarray(recon)).sum())


# color conversion

def rgb_to_ycocg(red, green, blue):
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    y = t + (cg >> 1)
    return y, co, cg


def ycocg_to_rgb(y, co, cg):
    t = y - (cg >> 1)
    green = cg + t
    blue = t - (co >> 1)
    red = blue + co
    return red, green, blue


def pack_pixel(y, co, cg):
    return (int(y) << 22) | ((int(co) & 0x7FF) << 11) | (int(cg) & 0x7FF)


def unpack_pixel(word):
    def signed11(v):
        return v - 2048 if v & 0x400 else v

    return (word >> 22) & 0x3FF, signed11((word >> 11) & 0x7FF), signed11(word & 0x7FF)


def block_from_words(words):
    """Block from a [1:0][7:0][31:0] value given as words[j][i]."""
    block = np.zeros((3, 2, 8), dtype=np.int64)
    for j in range(2):
        for i in range(8):
            block[:, j, i] = unpack_pixel(int(words[j][i]))
    return block


def block_to_words(block):
    return [[pack_pixel(*block[:, j, i]) for i in range(8)] for j in range(2)]


def context_to_words(ctx):
    """ctx_left[j][m] and ctx_above[m] as packed pixels."""
    left = [[pack_pixel(*ctx.left[:, j, m]) for m in range(LEFT_WIDTH)] for j in range(2)]
    above = [pack_pixel(*ctx.above[:, m]) for m in range(ABOVE_WIDTH)]
    return left, above


def context_from_words(k, r, width, left_words, above_words):
    left = np.zeros((3, 2, LEFT_WIDTH), dtype=np.int64)
    above = np.zeros((3, ABOVE_WIDTH), dtype=np.int64)
    for m in range(LEFT_WIDTH):
        for j in range(2):
            left[:, j, m] = unpack_pixel(int(left_words[j][m]))
    for m in range(ABOVE_WIDTH):
        above[:, m] = unpack_pixel(int(above_words[m]))
    return Context(k, r, width, left, above)


# group code

def group_size(values):
    size = 0
    for v in values:
        v = int(v)
        n = (v if v >= 0 else ~v).bit_length() + 1 if v != 0 else 0
        size = max(size, n)
    return size


def group_code(values, size):
    """Length and value of a group coded at the given size."""
    mask = (1 << size) - 1
    code = mask << 1
    for v in values:
        code = (code << size) | (int(v) & mask)
    return group_length(size), code


def group_length(size):
    return 9 * size + 1


def groups_of(q):
    """q[c][j][i] to the six groups in code order."""
    return np.asarray(q).reshape(6, 8)


# transform mode

def wht8(e):
    e = np.asarray(e, dtype=np.int64)
    a = np.concatenate((e[..., 0:4] + e[..., 4:8], e[..., 0:4] - e[..., 4:8]), axis=-1)
    b = np.empty_like(a)
    for i in (0, 1, 4, 5):
        b[..., i] = a[..., i] + a[..., i + 2]
        b[..., i + 2] = a[..., i] - a[..., i + 2]
    y = np.empty_like(b)
    for i in (0, 2, 4, 6):
        y[..., i] = b[..., i] + b[..., i + 1]
        y[..., i + 1] = b[..., i] - b[..., i + 1]
    return y


def column_step(lines):
    lines = np.asarray(lines, dtype=np.int64)
    return np.stack((lines[..., 0, :] + lines[..., 1, :], lines[..., 0, :] - lines[..., 1, :]), axis=-2)


def forward_transform(residual):
    """Residual [j][i] (or [c][j][i]) to coefficients C[j][i]."""
    return column_step(wht8(residual))


def inverse_transform(q, s):
    """Quantized coefficients to the reconstructed residual e'."""
    u = wht8(column_step(q))
    return rsh(u * (1 << s), 4)


def transform_prediction(ctx):
    p = []
    for c in range(3):
        if ctx.has_left and ctx.has_above:
            total = ctx.left_column(c, 0) + ctx.left_column(c, 1)
            total += ctx.line_above(c, 8 * ctx.k + 3) + ctx.line_above(c, 8 * ctx.k + 4)
            p.append(rsh(total, 2))
        elif ctx.has_left:
            p.append(rsh(ctx.left_column(c, 0) + ctx.left_column(c, 1), 1))
        elif ctx.has_above:
            p.append(rsh(ctx.line_above(c, 8 * ctx.k + 3) + ctx.line_above(c, 8 * ctx.k + 4), 1))
        else:
            p.append(MIDPOINT[c])
    return np.array(p, dtype=np.int64)


def trial_transform(block, ctx, qp, settings):
    block = np.asarray(block, dtype=np.int64)
    p = transform_prediction(ctx).reshape(3, 1, 1)
    s = qp + 2

    coefficients = forward_transform(block - p)
    q = rsh(coefficients, s)
    recon = clip_block(p + inverse_transform(q, s))

    sizes = [group_size(g) for g in groups_of(q)]
    rate = 3 + sum(group_length(n) for n in sizes)
    valid = max(sizes) <= GROUP_SIZE_MAX
    payload = {"prediction": p.reshape(3), "q": groups_of(q).copy(), "size": sizes}
    return Trial(valid, rate, distortion(block, recon), recon, payload)


# block-prediction mode

def bp_candidate(ctx, n, bp_positions=BP_POSITIONS):
    """Prediction [c][j][i] of candidate n, or None when it is not available."""
    half = bp_positions // 2
    base = 8 * ctx.k
    pr = np.zeros((3, 2, 8), dtype=np.int64)
    if n < half:
        d = 8 + n
        if base - d < 0:
            return None
        for c in range(3):
            for j in range(2):
                for i in range(8):
                    pr[c][j][i] = ctx.current(c, j, base + i - d)
        return pr
    offset = n - half - bp_positions // 4
    if not ctx.has_above or base + offset < 0 or base + 7 + offset > ctx.width - 1:
        return None
    for c in range(3):
        for i in range(8):
            pr[c, :, i] = ctx.line_above(c, base + i + offset)
    return pr


def bp_search(block, ctx, bp_positions=BP_POSITIONS):
    """Chosen candidate n* and its prediction, or (None, None)."""
    best = None
    best_cost = None
    best_pr = None
    luma = np.asarray(block, dtype=np.int64)[0]
    for n in range(bp_positions):
        pr = bp_candidate(ctx, n, bp_positions)
        if pr is None:
            continue
        cost = int(np.abs(luma - pr[0]).sum())
        if best is None or cost < best_cost:
            best, best_cost, best_pr = n, cost, pr
    return best, best_pr


def trial_block_prediction(block, ctx, qp, settings, bp_positions=BP_POSITIONS):
    block = np.asarray(block, dtype=np.int64)
    index, pr = bp_search(block, ctx, bp_positions)
    if index is None:
        payload = {"index": 0, "q": np.zeros((6, 8), dtype=np.int64), "size": [0] * 6}
        return Trial(False, 0, 0, np.zeros((3, 2, 8), dtype=np.int64), payload)

    q = rsh(block - pr, qp)
    recon = clip_block(pr + q * (1 << qp))

    sizes = [group_size(g) for g in groups_of(q)]
    rate = 9 + sum(group_length(n) for n in sizes)
    valid = max(sizes) <= GROUP_SIZE_MAX
    payload = {"index": index, "q": groups_of(q).copy(), "size": sizes}
    return Trial(valid, rate, distortion(block, recon), recon, payload)


# pattern mode

def pattern_color_code(y, co, cg):
    return ((int(y) >> 2) << 14) | (((int(co) + 1024) >> 4) << 7) | ((int(cg) + 1024) >> 4)


def pattern_color_recon(code):
    y = ((code >> 14) << 2) + 2
    co = (((code >> 7) & 0x7F) << 4) - 1024 + 8
    cg = ((code & 0x7F) << 4) - 1024 + 8
    return np.array([y, co, cg], dtype=np.int64)


def trial_pattern(block, ctx, qp, settings):
    block = np.asarray(block, dtype=np.int64)
    pixels = block.reshape(3, 16)
    luma = pixels[0]
    a = int(np.argmin(luma))
    b = int(np.argmax(luma))

    color_a = pattern_color_code(*pixels[:, a])
    color_b = pattern_color_code(*pixels[:, b])
    recon_a = pattern_color_recon(color_a)
    recon_b = pattern_color_recon(color_b)

    bitmap = 0
    recon = np.empty((3, 16), dtype=np.int64)
    for p in range(16):
        bit = abs(int(luma[p]) - int(luma[b])) < abs(int(luma[p]) - int(luma[a]))
        bitmap = (bitmap << 1) | int(bit)
        recon[:, p] = recon_b if bit else recon_a
    recon = recon.reshape(3, 2, 8)

    payload = {"color_a": color_a, "color_b": color_b, "map": bitmap}
    return Trial(True, 63, distortion(block, recon), recon, payload)


# midpoint fallback mode

def midpoint_rate(bpp8):
    return 3 + 16 * sum(MIDPOINT_BITS[bool(bpp8)])


def trial_midpoint(block, ctx, qp, settings):
    block = np.asarray(block, dtype=np.int64)
    bits = MIDPOINT_BITS[bool(settings.bpp8)]
    pixels = block.reshape(3, 16)
    codes = np.empty((3, 16), dtype=np.int64)
    recon = np.empty((3, 16), dtype=np.int64)

    shift = 10 - bits[0]
    codes[0] = pixels[0] >> shift
    recon[0] = (codes[0] << shift) + (1 << (shift - 1))
    for c in (1, 2):
        shift = 11 - bits[c]
        codes[c] = (pixels[c] + 1024) >> shift
        recon[c] = (codes[c] << shift) + (1 << (shift - 1)) - 1024
    recon = recon.reshape(3, 2, 8)

    payload = {"code": codes, "bits": bits}
    return Trial(True, midpoint_rate(settings.bpp8), distortion(block, recon), recon, payload)


# mode select

def run_trials(block, ctx, qp, settings, bp_positions=BP_POSITIONS):
    return [
        trial_transform(block, ctx, qp, settings),
        trial_block_prediction(block, ctx, qp, settings, bp_positions),
        trial_pattern(block, ctx, qp, settings),
        trial_midpoint(block, ctx, qp, settings),
    ]


def trial_cost(trial, qp):
    return trial.dist + trial.rate * (1 << ((qp + 1) >> 1))


def select_mode(trials, qp, force_mid, headroom):
    if force_mid:
        return MODE_MIDPOINT
    best = None
    best_cost = None
    for mode, trial in enumerate(trials):
        if not trial.valid:
            continue
        if mode != MODE_MIDPOINT and trial.rate > headroom:
            continue
        cost = trial_cost(trial, qp)
        if best is None or cost < best_cost:
            best, best_cost = mode, cost
    return best


# rate control

def block_qp(fullness, settings):
    return min(QP_MAX, fullness >> settings.qp_shift)


# limits of a block with `left` blocks left in the slice, itself included
def upper_limit(settings, left):
    return settings.init_fullness - 1 + 8 * (left - 1)


def lower_limit(settings, left):
    return max(0, settings.init_fullness - 32 - 4 * (left - 1))


def overflow_guard(fullness, settings):
    return fullness > settings.buffer_size - 512


def rate_headroom(fullness, settings, left):
    """Largest rate that keeps the fullness after the block within the upper limit."""
    return upper_limit(settings, left) - fullness + settings.target


def rate_control(fullness, rate, settings, left):
    """Stuffing S of the block and the fullness after it."""
    stuffing = max(0, lower_limit(settings, left) - (fullness + rate - settings.target))
    return stuffing, fullness + rate + stuffing - settings.target


# block code

def header_length(mode):
    return 9 if mode == MODE_BLOCK_PREDICTION else 3


def block_fields(mode, trial, stuffing):
    """The eight fields F0..F7 of a block as (length, value) pairs."""
    header = header_length(mode)
    first_stuffing = min(stuffing, 64 - header)
    last_stuffing = stuffing - first_stuffing
    payload = trial.payload

    header_value = (1 << 2 | mode) << (header - 3)
    if mode == MODE_BLOCK_PREDICTION:
        header_value |= payload["index"]
    fields = [(first_stuffing + header, header_value)]

    if mode in (MODE_TRANSFORM, MODE_BLOCK_PREDICTION):
        for g in range(6):
            fields.append(group_code(payload["q"][g], payload["size"][g]))
    elif mode == MODE_PATTERN:
        fields.append((22, payload["color_a"]))
        fields.append((22, payload["color_b"]))
        fields.append((16, payload["map"]))
        fields += [(0, 0)] * 3
    else:
        bits = payload["bits"]
        for c in range(3):
            value = 0
            for p in range(16):
                value = (value << bits[c]) | int(payload["code"][c][p])
            fields.append((16 * bits[c], value))
        fields += [(0, 0)] * 3

    fields.append((last_stuffing, 0))
    return fields


# packer

class Packer:
    def __init__(self):
        self.bits = 0
        self.count = 0

    def push(self, length, value):
        """Append a field and return the word it completes, if any."""
        self.bits = (self.bits << length) | (value & ((1 << length) - 1))
        self.count += length
        if self.count < 64:
            return None
        self.count -= 64
        word = self.bits >> self.count
        self.bits &= (1 << self.count) - 1
        return word

    def finish(self):
        """The slice's final word, zero-padded, and an empty packer."""
        word = self.bits << (64 - self.count)
        self.bits = 0
        self.count = 0
        return word


def pack_fields(field_lists):
    """Words of a whole slice from its blocks' fields, final word included."""
    packer = Packer()
    words = []
    for fields in field_lists:
        for length, value in fields:
            word = packer.push(length, value)
            if word is not None:
                words.append(word)
    words.append(packer.finish())
    return words


# block and slice

def context_from_recon(recon, r, k, width):
    """Context windows of block (r, k) taken from the slice reconstruction."""
    left = np.zeros((3, 2, LEFT_WIDTH), dtype=np.int64)
    above = np.zeros((3, ABOVE_WIDTH), dtype=np.int64)
    base = 8 * k
    for m in range(LEFT_WIDTH):
        column = base + LEFT_BASE + m
        if column >= 0:
            left[:, :, m] = recon[:, 2 * r:2 * r + 2, column]
    if r > 0:
        for m in range(ABOVE_WIDTH):
            column = base + ABOVE_BASE + m
            if 0 <= column < width:
                above[:, m] = recon[:, 2 * r - 1, column]
    return Context(k, r, width, left, above)


def encode_block(block, ctx, fullness, settings, left, bp_positions=BP_POSITIONS, t0=0):
    qp = block_qp(fullness, settings)
    guard = overflow_guard(fullness, settings)
    trials = run_trials(block, ctx, qp, settings, bp_positions)
    mode = select_mode(trials, qp, guard, rate_headroom(fullness, settings, left))
    stuffing, fullness_after = rate_control(fullness, trials[mode].rate, settings, left)
    fields = block_fields(mode, trials[mode], stuffing)
    return BlockResult(ctx.r, ctx.k, t0, fullness, qp, guard, trials, mode, stuffing, fields, fullness_after)


def slice_planes(settings, pixels):
    """Source YCoCg planes [c][line][column] from R, G, B in raster order."""
    rgb = np.asarray(pixels, dtype=np.int64).reshape(settings.height, settings.width, 3)
    return np.stack(rgb_to_ycocg(rgb[..., 0], rgb[..., 1], rgb[..., 2]))


def encode_slice(settings, pixels, offsets, bp_positions=BP_POSITIONS, variant=DSCE):
    """Code one slice.

    pixels holds R, G, B of every pixel in raster order and offsets the cycle
    offset at which each is sampled. The result lists the words as
    (offset, slice_end, data), where offset is the edge after which the word
    is presented. A slice wider than the variant's widest is halted, with no
    word and no block, where the variant halts it.
    """
    width, height = settings.width, settings.height
    offsets = list(offsets)
    if width % 8 or height % 2 or len(offsets) != width * height:
        raise ValueError("slice is not a whole number of blocks")

    if width > variant.max_width:
        if not variant.halts_wide:
            raise ValueError(f"{variant.name} leaves a slice wider than {variant.max_width} pixels unspecified")
        return SliceResult([], [], None, halted=True)

    source = slice_planes(settings, pixels)
    recon = np.zeros_like(source)

    packer = Packer()
    words = []
    blocks = []
    fullness = settings.init_fullness
    for r in range(settings.block_rows):
        for k in range(settings.row_blocks):
            block = source[:, 2 * r:2 * r + 2, 8 * k:8 * k + 8]
            ctx = context_from_recon(recon, r, k, width)
            t0 = offsets[(2 * r + 1) * width + 8 * k + 7]
            left = settings.slice_blocks - len(blocks)
            result = encode_block(block, ctx, fullness, settings, left, bp_positions, t0)
            recon[:, 2 * r:2 * r + 2, 8 * k:8 * k + 8] = result.trials[result.mode].recon
            fullness = result.fullness_after
            blocks.append(result)

            for i, (length, value) in enumerate(result.fields):
                word = packer.push(length, value)
                if word is not None:
                    words.append((result.t0 + WORD_CYCLE + i, False, word))

    words.append((blocks[-1].t0 + FINAL_WORD_CYCLE, True, packer.finish()))
    return SliceResult(words, blocks, recon)

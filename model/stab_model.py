import numpy as np

# STREAM AND REGISTER CONSTANTS
PIPELINE_CONSTANT = 64
LAG_LIMIT = 24
CLAMP_X = 1536
CLAMP_Y = 96
SYNC_WORD = 0xA55A


class Raster:
    """Line length, line period and register fields of one level."""

    def __init__(self, name, samples, period, register_bits, reset_registers, pic_lines_max):
        self.name = name
        self.samples = samples
        self.period = period
        self.output_delay = 4 * period + PIPELINE_CONSTANT
        self.register_bits = register_bits
        self.reset_registers = reset_registers
        self.pic_lines_max = pic_lines_max
        self.column_bits = samples.bit_length() - 1
        self.h_x0_max = samples - 256
        self.v_wlog_max = self.column_bits


RASTER_2K = Raster("stab", 2048, 2200, [2, 3, 11, 11, 11, 4, 3, 4], [2, 7, 1556, 896, 0, 11, 3, 4], 1900)

# Fields that count columns or lines take 12 bits, and the resets give the 4K full aperture
RASTER_4K = Raster("stab4k", 4096, 4400, [2, 3, 12, 12, 12, 4, 3, 4], [2, 7, 3112, 1920, 0, 12, 3, 4], 3800)

# A record enters at most this many cycles after its frame's last band sample. The model places no record
# more exactly, so no record depends on the scoring time.
LATENCY_LIMIT = 6600

# With meta_ready held low, one record waits on the port and two more wait in the bridge behind it.
BRIDGE_RECORDS = 3

# RECORD FLAGS
FLAG_INVALID = 1 << 0
FLAG_NO_REFERENCE = 1 << 1
FLAG_LIMIT_X = 1 << 2
FLAG_LIMIT_Y = 1 << 3
FLAG_WEAK = 1 << 4
FLAG_CLAMP_X = 1 << 5
FLAG_CLAMP_Y = 1 << 6
FLAG_ABORTED = 1 << 7
FLAG_RESTART = 1 << 8
FLAG_PACKET_ERROR = 1 << 9
FLAG_DROPPED = 1 << 10
FLAG_FIRST_PASS = 1 << 11
FLAG_STAB_EN = 1 << 12

# SCENE KINDS
BAND_PATTERN = 0
BAND_FLAT = 1
BAND_SATURATED = 2
BAND_GRAIN = 3
BAND_GRAIN_HALF = 4
PICTURE_TEXTURE = 0
PICTURE_RAMP = 1

# Columns around the middle of a 2K line, moved to the middle of a longer one
RECT_COLUMNS = [(956, 976), (1006, 1014), (1046, 1086)]

# Grain bands carry one fixed film grain for every frame, so that frames differ only by their shift.
GRAIN_SEED = 0x5EED
GRAIN_BASE = 20000
GRAIN_MASK = 0x0FFF
GRAIN_ORIGIN = 4096


class ModelError(Exception):
    pass


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def clamp(value, low, high):
    return max(low, min(high, value))


# PIXEL SOURCE
def texture(x, y, seed):
    mask = 0xFFFFFFFF
    x = np.asarray(x, dtype=np.uint64)
    h = ((x * 0x9E3779B1) ^ ((y * 0x85EBCA77) & mask) ^ ((seed * 0xC2B2AE3D) & mask)) & mask
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & mask
    h ^= h >> 12
    return (h & 0xFFFF).astype(np.int64)


def grain(column, row):
    return texture(column + GRAIN_ORIGIN, row + GRAIN_ORIGIN, GRAIN_SEED) & GRAIN_MASK


class Scene:
    """Content of the lines of one frame: band structure moved by (dx, dy), picture texture or ramp."""

    def __init__(self, band=BAND_PATTERN, picture=PICTURE_TEXTURE, dx=0, dy=0, band_log=4, seed=1, raster=RASTER_2K):
        self.raster = raster
        self.band = band
        self.picture = picture
        self.dx = dx
        self.dy = dy
        self.band_log = band_log
        self.seed = seed

    def key(self):
        return (self.band, self.picture, self.dx, self.dy, self.band_log, self.seed)

    def line(self, y):
        """The samples of frame line y."""
        samples = self.raster.samples
        x = np.arange(samples, dtype=np.int64)
        lines = 1 << self.band_log
        if y >= lines:
            if self.picture == PICTURE_RAMP:
                bits = self.raster.column_bits
                return ((y & ((1 << (16 - bits)) - 1)) << bits) | x
            return texture(x, y, self.seed)
        if self.band == BAND_FLAT:
            return np.full(samples, 30000, dtype=np.int64)
        column = x - self.dx
        row = y - self.dy
        if self.band == BAND_GRAIN:
            return GRAIN_BASE + grain(column, row)
        if self.band == BAND_GRAIN_HALF:
            # box average of four grain samples, the grain moved by a further half sample and half line
            total = grain(column, row) + grain(column - 1, row) + grain(column, row - 1) + grain(column - 1, row - 1)
            return GRAIN_BASE + (total >> 2)
        in_rect = np.zeros(samples, dtype=bool)
        middle = samples // 2 - 1024
        for first, last in RECT_COLUMNS:
            in_rect |= (column >= first + middle) & (column < last + middle)
        in_bar = lines // 2 <= row < 3 * lines // 4
        if self.band == BAND_SATURATED:
            rect_rows = lines // 8 <= row < 7 * lines // 8
            dark = (in_rect & rect_rows) | in_bar
            return np.where(dark, 0, 65535).astype(np.int64)
        value = np.full(samples, 24000, dtype=np.int64)
        if in_bar:
            value -= 12000
        if lines // 4 <= row < 5 * lines // 8:
            value += np.where(in_rect, 16000, 0)
        return value


# WARP
def weights(phase):
    p = phase
    w0 = (-p ** 3 + 128 * p ** 2 - 4096 * p + 1024) >> 11
    w2 = (-3 * p ** 3 + 256 * p ** 2 + 4096 * p + 1024) >> 11
    w3 = (p ** 3 - 64 * p ** 2 + 1024) >> 11
    return [w0, 256 - w0 - w2 - w3, w2, w3]


def warp_line(lines, y, first, last, cx, cy, samples):
    """Output line y of a frame whose picture lines first..last are given by lines(index)."""
    sx = -cx
    sy = -cy
    ix, px = sx >> 6, sx & 63
    iy, py = sy >> 6, sy & 63
    wx = weights(px)
    wy = weights(py)
    x = np.arange(samples, dtype=np.int64)
    rows = [lines(clamp(y + iy - 1 + j, first, last)) for j in range(4)]
    total = np.zeros(samples, dtype=np.int64)
    for i in range(4):
        column = np.clip(x + ix - 1 + i, 0, samples - 1)
        vertical = sum(wy[j] * rows[j][column] for j in range(4))
        vertical = (vertical + 128) >> 8
        total += wx[i] * vertical
    return np.clip((total + 128) >> 8, 0, 65535)


# MEASUREMENT
def conditioned(entries, shift):
    d = [0] * len(entries)
    for i in range(1, len(entries)):
        d[i] = sat16((int(entries[i]) - int(entries[i - 1])) >> shift)
    return d


def scores(current, reference):
    n = len(current)
    result = {}
    for lag in range(-LAG_LIMIT, LAG_LIMIT + 1):
        total = 0
        for i in range(n):
            k = i - lag
            if 0 <= k < n:
                total += current[i] * reference[k]
        result[lag] = total
    return result


def peak(current, reference):
    """Returns (displacement, at_limit, weak) for one axis."""
    s = scores(current, reference)
    best = -LAG_LIMIT
    for lag in range(-LAG_LIMIT, LAG_LIMIT + 1):
        if s[lag] > s[best]:
            best = lag
    at_limit = abs(best) == LAG_LIMIT
    weak = s[best] <= 0
    if at_limit or weak:
        return 0, at_limit, weak
    s0, sm, sp = s[best], s[best - 1], s[best + 1]
    den = 2 * s0 - sm - sp
    num = sp - sm
    if den <= 0:
        raise ModelError("parabola denominator not positive")
    q = (32 * abs(num)) // den
    if num < 0:
        q = -q
    return 64 * best + q, False, False


class Profile:
    def __init__(self, settings, horizontal, vertical):
        self.settings = settings
        self.horizontal = horizontal
        self.vertical = vertical


def measure_settings(registers):
    return (registers[1], registers[3], registers[4], registers[5])


def band_profile(lines, registers):
    band_log, h_x0, v_x0, v_wlog = measure_settings(registers)
    horizontal = sum(line[h_x0:h_x0 + 256] for line in lines)
    vertical = [int(line[v_x0:v_x0 + (1 << v_wlog)].sum()) for line in lines]
    return Profile(measure_settings(registers),
                   conditioned([int(e) for e in horizontal], band_log),
                   conditioned(vertical, v_wlog))


# PACKET DECODER
def field_legal(registers, raster):
    ctrl, band_log, pic_lines, h_x0, v_x0, v_wlog, smooth, fail_limit = registers
    return (4 <= band_log <= 7 and 1 <= pic_lines <= raster.pic_lines_max and h_x0 <= raster.h_x0_max
            and 8 <= v_wlog <= raster.v_wlog_max and v_x0 <= raster.samples - (1 << v_wlog) and 1 <= fail_limit <= 15)


def packet(address, values, version=1, check=None):
    """Words of a packet writing values from register address."""
    header = (version << 12) | ((len(values) - 1) << 8) | address
    words = [SYNC_WORD, header] + list(values)
    if check is None:
        check = header
        for value in values:
            check ^= value
        check = ~check & 0xFFFF
    return words + [check]


class Decoder:
    def __init__(self, raster):
        self.raster = raster
        self.shadow = list(raster.reset_registers)
        self.errors = 0
        self.error_edges = []
        self.state = "idle"
        self.words = []

    def error(self, edge):
        self.errors = min(self.errors + 1, 0xFFFF)
        self.error_edges.append(edge)

    def line_start(self, edge):
        if self.state != "idle":
            self.error(edge)
        self.state = "idle"
        self.words = []

    def word(self, edge, data):
        if self.state == "idle":
            if data == SYNC_WORD:
                self.state = "header"
            else:
                self.error(edge)
            return
        if self.state == "header":
            self.words = [data]
            self.remaining = ((data >> 8) & 15) + 1
            self.state = "data"
            return
        if self.state == "data":
            self.words.append(data)
            self.remaining -= 1
            if self.remaining == 0:
                self.state = "check"
            return
        self.state = "idle"
        header = self.words[0]
        values = self.words[1:]
        check = header
        for value in values:
            check ^= value
        check = ~check & 0xFFFF
        address = header & 0xFF
        if data != check or header >> 12 != 1 or address + len(values) > 8:
            self.error(edge)
            return
        registers = list(self.shadow)
        for offset, value in enumerate(values):
            if value >> self.raster.register_bits[address + offset]:
                self.error(edge)
                return
            registers[address + offset] = value
        if not field_legal(registers, self.raster):
            self.error(edge)
            return
        self.shadow = registers


# STREAM ITEMS
class Line:
    def __init__(self, sof, y, scene, words=None, frame=None):
        self.sof = sof
        self.y = y
        self.scene = scene
        self.words = dict(words or {})
        self.frame = frame
        self.mode = 0
        self.pixels = None
        self.band_last = False
        self.unchecked = False


class Idle:
    def __init__(self, cycles, words=None):
        self.cycles = cycles
        self.words = dict(words or {})


class Ready:
    def __init__(self, hold):
        self.hold = hold


class Check:
    def __init__(self, enabled):
        self.enabled = enabled


class Arm:
    def __init__(self, kind, cycle):
        self.kind = kind
        self.cycle = cycle
        self.first_line = None


class Segment:
    pass


class Reset:
    """A reset pulse that falls delay cycles into the next line and cuts the stream there."""

    def __init__(self, kind, delay):
        self.kind = kind
        self.delay = delay


class Frame:
    def __init__(self, index, count, registers, edge):
        self.index = index
        self.count = count
        self.registers = registers
        self.sof_edge = edge
        self.lines = []
        self.band_lines = []
        self.band_end_edge = None
        self.result = None
        self.aborted = False
        self.record = None
        self.correction = None
        self.measured = None
        self.unchecked = False


class Record:
    def __init__(self, frame, beats, aborted):
        self.frame = frame
        self.beats = beats
        self.aborted = aborted
        self.dropped = False
        self.segment = 0


# BLOCK
class Block:
    """Pixel side after one rst_px_n: decoder, measurement, path, warp and the record stream."""

    def __init__(self, raster, frame_base=0, segment=0):
        self.raster = raster
        self.decoder = Decoder(raster)
        self.frames = []
        self.frame_base = frame_base
        self.segment = segment
        self.edge = 0
        self.frame = None
        self.frame_line = 0
        self.reference = None
        self.path = [0, 0]
        self.path_reference = [0, 0]
        self.filter = [0, 0]
        self.failures = 0
        self.pending = (0, 0)
        self.records = []
        self.held = 0
        self.hold = False
        self.dropped_since = False
        self.errors_at_entry = 0

    # stream
    def run(self, items):
        for item in items:
            if isinstance(item, Line):
                self.line(item)
            elif isinstance(item, Idle):
                self.blanking(self.edge, item.words, item.cycles)
                self.edge += item.cycles
            elif isinstance(item, Ready):
                self.commit_due()
                if self.frames and self.frames[-1].record is None and self.frames[-1].result is not None:
                    raise ModelError("ready change inside a record entry window")
                self.hold = item.hold is True
                if item.hold is not True:
                    self.held = 0
        self.finish()

    def blanking(self, start, words, cycles):
        for offset in sorted(words):
            if offset >= cycles:
                raise ModelError("packet word outside its blanking")
            self.decoder.word(start + offset, words[offset])

    def line(self, item):
        edge = self.edge
        self.decoder.line_start(edge)
        if item.sof:
            self.start_frame(edge)
        frame = self.frame
        if frame is not None and self.frame_line < len_lines(frame.registers):
            item.frame = frame
            item.y = self.frame_line
            frame.lines.append(item)
            band = 1 << frame.registers[1]
            if self.frame_line < band:
                if item.scene.band_log != frame.registers[1]:
                    raise ModelError("scene band height differs from BAND_LOG")
                frame.band_lines.append(item.scene.line(self.frame_line))
            if self.frame_line == band - 1:
                item.band_last = True
                frame.band_end_edge = edge + self.raster.samples - 1
                frame.result = band_profile(frame.band_lines, frame.registers)
            self.frame_line += 1
            if self.frame_line == len_lines(frame.registers):
                self.frame = None
        else:
            item.frame = None
        if any(offset < self.raster.samples for offset in item.words):
            raise ModelError("packet word inside the line")
        self.blanking(edge, item.words, self.raster.period)
        self.edge += self.raster.period

    def start_frame(self, edge):
        previous = self.frames[-1] if self.frames else None
        # Only a sof that cuts the band short aborts. A sof after the band end lets that frame's measurement
        # finish, and the new frame is measured after it.
        if previous is not None and previous.record is None:
            if previous.band_end_edge is None:
                self.abort(previous, edge)
            else:
                self.commit(previous)
        self.commit_due()
        registers = list(self.decoder.shadow)
        frame = Frame(self.frame_base + len(self.frames), len(self.frames) & 0xFFFF, registers, edge)
        self.frames.append(frame)
        self.frame = frame
        self.frame_line = 0

    def commit_due(self):
        if self.frames:
            frame = self.frames[-1]
            if frame.record is None and frame.result is not None and self.edge - frame.band_end_edge > LATENCY_LIMIT + 2:
                self.commit(frame)

    def finish(self):
        self.commit_due()
        if self.frames and self.frames[-1].record is None and self.frames[-1].result is not None:
            raise ModelError("stream ends before the last record is certain")
        for frame in self.frames:
            if frame.record is None:
                frame.aborted = True

    def abort(self, frame, edge):
        frame.aborted = True
        flags = FLAG_ABORTED | FLAG_INVALID
        self.reference = None
        frame.correction = self.pending
        self.enter(frame, flags, (0, 0), self.pending, 0, edge, True)

    def commit(self, frame):
        registers = frame.registers
        profile = frame.result
        flags = 0
        measured = (0, 0)
        reference = self.reference
        if reference is None or reference.settings != profile.settings:
            flags |= FLAG_NO_REFERENCE | FLAG_INVALID
            self.reference = profile
            self.path_reference = list(self.path)
        else:
            mx, limit_x, weak_x = peak(profile.horizontal, reference.horizontal)
            my, limit_y, weak_y = peak(profile.vertical, reference.vertical)
            if limit_x:
                flags |= FLAG_LIMIT_X
            if limit_y:
                flags |= FLAG_LIMIT_Y
            if weak_x or weak_y:
                flags |= FLAG_WEAK
            if flags:
                flags |= FLAG_INVALID
                self.failures += 1
                if self.failures >= registers[7]:
                    flags |= FLAG_RESTART
                    self.reference = profile
                    self.path = [0, 0]
                    self.path_reference = [0, 0]
                    self.filter = [0, 0]
                    self.failures = 0
            else:
                measured = (mx, my)
                self.path = [wrap(self.path_reference[0] + mx, 32), wrap(self.path_reference[1] + my, 32)]
                self.path_reference = list(self.path)
                self.reference = profile
                self.failures = 0
        shift = registers[6]
        first_pass = registers[0] >> 1 & 1
        correction = []
        for axis, limit, flag in ((0, CLAMP_X, FLAG_CLAMP_X), (1, CLAMP_Y, FLAG_CLAMP_Y)):
            if first_pass:
                self.filter[axis] = wrap(self.filter[axis] + ((wrap(self.path[axis] << 8, 40) - self.filter[axis]) >> shift), 40)
            smoothed = self.filter[axis] >> 8
            value = smoothed - self.path[axis]
            if value > limit or value < -limit:
                flags |= flag
            correction.append(clamp(value, -limit, limit))
        self.pending = tuple(correction)
        frame.correction = self.pending
        frame.measured = measured
        self.enter(frame, flags, measured, self.pending, None, frame.band_end_edge, False)

    def enter(self, frame, flags, measured, correction, latency, edge, aborted):
        if frame.registers[0] >> 1 & 1:
            flags |= FLAG_FIRST_PASS
        if frame.registers[0] & 1:
            flags |= FLAG_STAB_EN
        window = (edge, edge) if aborted else (edge, edge + LATENCY_LIMIT + 2)
        for error_edge in self.decoder.error_edges:
            if window[0] <= error_edge <= window[1]:
                raise ModelError("packet error at edge %d inside record entry window %s" % (error_edge, window))
        errors = sum(1 for error_edge in self.decoder.error_edges if error_edge < window[0])
        errors = min(errors, 0xFFFF)
        if self.hold and self.held >= BRIDGE_RECORDS:
            record = Record(frame, None, aborted)
            record.segment = self.segment
            record.dropped = True
            self.dropped_since = True
            frame.record = record
            self.records.append(record)
            return
        if errors != self.errors_at_entry:
            flags |= FLAG_PACKET_ERROR
        if self.dropped_since:
            flags |= FLAG_DROPPED
        self.dropped_since = False
        self.errors_at_entry = errors
        if self.hold:
            self.held += 1
        beats = [
            (frame.count << 16) | flags,
            ((measured[0] & 0xFFFF) << 16) | (measured[1] & 0xFFFF),
            ((correction[0] & 0xFFFF) << 16) | (correction[1] & 0xFFFF),
            (errors << 16) | (latency or 0),
        ]
        record = Record(frame, beats, aborted)
        record.segment = self.segment
        frame.record = record
        self.records.append(record)

    # output
    def output_lines(self):
        """Sets each line's output mode and expected samples."""
        for frame in self.frames:
            registers = frame.registers
            band = 1 << registers[1]
            last = band + registers[2] - 1
            enabled = registers[0] & 1
            correction = frame.correction if frame.correction is not None else self.pending
            by_index = {line.y: line for line in frame.lines}

            def source(index):
                return by_index[index].scene.line(index)

            for line in frame.lines:
                if line.y < band or not enabled or correction == (0, 0):
                    line.mode = 1
                    continue
                if last not in by_index:
                    raise ModelError("frame %d is cut inside its picture" % frame.index)
                line.mode = 2
                line.pixels = warp_line(source, line.y, band, last, correction[0], correction[1], self.raster.samples)


def len_lines(registers):
    return (1 << registers[1]) + registers[2]

from dataclasses import dataclass, field

# FIXED-POINT HELPERS

MASK32 = 0xFFFFFFFF
CORDIC_START = 19898
CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10, 5)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return signed(value, 32)


def sat16(value):
    return max(-32768, min(32767, value))


def sat_unit(value):
    return max(-32767, min(32767, value))


def pack_sample(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_sample(word):
    return signed(word, 16), signed(word >> 16, 16)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# SINE AND COSINE

def sincos(angle):
    angle &= 0xFFFF
    quadrant = angle >> 14
    z = (angle & 0x3FFF) * 16
    x = CORDIC_START
    y = 0
    for i, step in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        assert fits(x, 18) and fits(y, 18) and fits(z, 20)
    if quadrant == 0:
        cos, sin = x, y
    elif quadrant == 1:
        cos, sin = -y, x
    elif quadrant == 2:
        cos, sin = -x, -y
    else:
        cos, sin = y, -x
    return sat_unit(cos), sat_unit(sin)


def derotate(word, phase):
    x_i, x_q = unpack_sample(word)
    cos, sin = sincos((phase >> 16) & 0xFFFF)
    y_i = sat16((x_i * cos + x_q * sin + 16384) >> 15)
    y_q = sat16((x_q * cos - x_i * sin + 16384) >> 15)
    return pack_sample(y_i, y_q)


# NCO AND LOOP

def phase_error_due(symbol_start, error_symbol):
    return (symbol_start - error_symbol) % 256 < 128


class Nco:
    def __init__(self, frequency, integrator, kp, ki):
        self.phase = 0
        self.frequency = wrap32(frequency)
        self.integrator = wrap32(integrator)
        self.kp = kp
        self.ki = ki

    def apply_error(self, error):
        step = wrap32(signed(error, 16) * 65536)
        self.integrator = wrap32(self.integrator + (step >> self.ki))
        self.phase = (self.phase + (step >> self.kp)) & MASK32

    def rotate(self, word):
        result = derotate(word, self.phase)
        self.phase = (self.phase + self.frequency + self.integrator) & MASK32
        return result


# CANCELLER

@dataclass
class Tap:
    coefficient_i: int
    coefficient_q: int
    delay: int
    enable: bool

    def word(self):
        return ((int(self.enable) << 43) | ((self.delay & 0x7F) << 36)
                | ((self.coefficient_q & 0x3FFFF) << 18) | (self.coefficient_i & 0x3FFFF))

    @classmethod
    def from_word(cls, word):
        return cls(signed(word, 18), signed(word >> 18, 18), (word >> 36) & 0x7F, bool((word >> 43) & 1))


def tap_sum(position, tail, taps):
    acc_i = 0
    acc_q = 0
    for tap in taps:
        if not tap.enable or tap.delay <= position:
            continue
        t_i, t_q = unpack_sample(tail[128 + position - tap.delay])
        acc_i += tap.coefficient_i * t_i - tap.coefficient_q * t_q
        acc_q += tap.coefficient_i * t_q + tap.coefficient_q * t_i
    assert fits(acc_i, 40) and fits(acc_q, 40)
    return acc_i, acc_q


def cancel(head_word, position, tail, taps):
    acc_i, acc_q = tap_sum(position, tail, taps)
    h_i, h_q = unpack_sample(head_word)
    return pack_sample(sat16(h_i - ((acc_i + 32768) >> 16)), sat16(h_q - ((acc_q + 32768) >> 16)))


# OUTPUT BEATS

TAG_HEAD = 1 << 4
TAG_SINGLE = 1 << 5
TAG_FIRST = 1 << 6
TAG_DOWN = 1 << 7
TAG_UNCORRECTED = 1 << 8
TAG_REALIGN = 1 << 9


@dataclass
class Beat:
    stream: int
    symbol: int
    tag: int
    data: int
    data_down: int
    last: bool
    position: int


def head_beats(stream, symbol, samples, samples_down, uncorrected, realign=False, realign_positions=(), down=()):
    count = len(samples)
    groups = [(0,)] + [(n, n + 1) for n in range(1, count - 2, 2)] + [(count - 1,)]
    down_positions = [position for position in range(count) if position < len(down) and down[position]]
    beats = []
    for index, group in enumerate(groups):
        tag = stream | TAG_HEAD | ((symbol & 3) << 10)
        if len(group) == 1:
            tag |= TAG_SINGLE
        if index == 0:
            tag |= TAG_FIRST
        if uncorrected:
            tag |= TAG_UNCORRECTED
        if down_positions and down_positions[0] <= group[0] <= down_positions[-1]:
            tag |= TAG_DOWN
        if realign and index == 0 or any(position in realign_positions for position in group):
            tag |= TAG_REALIGN
        data = samples[group[0]]
        data_down = samples_down[group[0]]
        if len(group) == 2:
            data |= samples[group[1]] << 32
            data_down |= samples_down[group[1]] << 32
        beats.append(Beat(stream, symbol, tag, data, data_down, index == len(groups) - 1, group[0]))
    return beats


def body_beats(stream, symbol, samples, first_position, realign_positions=(), down=(), down_first_only=False):
    beats = []
    for index in range(0, len(samples), 2):
        tag = stream | ((symbol & 3) << 10)
        if index == 0:
            tag |= TAG_FIRST
        if down and (down[index] or not down_first_only and down[index + 1]):
            tag |= TAG_DOWN
        if first_position + index in realign_positions or first_position + index + 1 in realign_positions:
            tag |= TAG_REALIGN
        data = samples[index] | (samples[index + 1] << 32)
        beats.append(Beat(stream, symbol, tag, data, 0, index == len(samples) - 2, first_position + index))
    return beats


# STREAM

@dataclass
class SymbolShape:
    length: int
    head: int
    offset: int


@dataclass
class StreamResult:
    heads: list = field(default_factory=list)
    bodies: list = field(default_factory=list)
    integrator: int = 0
    late: bool = False
    mismatch: bool = False
    timeout: bool = False
    retune_phase: int = None


def run_stream(stream, antenna_sample, shapes, frequency, integrator, kp, ki, packets, timeouts=(),
               realign_first=False, retune=None, realign_at=None, integ_write=None, down=None,
               down_first_only=False):
    """Per-stream output of one enable.

    antenna_sample(index) gives the ring word at a sample index. shapes[m] is the symbol shape taken at
    the start of symbol m. packets is this stream's return-link traffic in link order: ('taps', [8 words]),
    ('tail', symbol, [128 words]) and ('phase', symbol, error, first_start), where first_start is the
    first symbol start that the phase error can meet. timeouts lists the heads released uncorrected
    because their tail never came. realign_first flags sample 0, for a stream started before the
    first release. retune is (symbol, position, FREQ, INTEG) written before that sample is derotated;
    the phase that it meets is returned as retune_phase. realign_at is the index, or a tuple of the
    indexes, of the first vector after a lane rejoined; the first sample at or after each carries the
    realign flag. down(index) is true where the stream's antenna lane was down, which makes that
    sample zero and sets the down flag by the sample's own index; down_first_only takes a body beat's
    flag from its first sample alone, as ulrx does. integ_write is
    (symbol, position, INTEG, after_update): the register write reaches the integrator before that
    sample's phase advance; at sample 0 of a symbol with a due phase error, after_update puts it
    after the loop's update, which is the outcome of a write and an update in one cycle.
    """
    nco = Nco(frequency, integrator, kp, ki)
    result = StreamResult()
    symbol_count = len(shapes)

    # Return link, per head
    active_taps = None
    waited = 1
    corrections = {}
    for packet in packets:
        if packet[0] == 'taps':
            active_taps = [Tap.from_word(word) for word in packet[1]]
        elif packet[0] == 'tail':
            while waited in timeouts:
                waited += 1
            if packet[1] == (waited - 1) % 256 and waited < symbol_count + 2:
                assert active_taps is not None, 'a tail before any taps leaves the taps undefined'
                corrections[waited] = (packet[2], list(active_taps))
                waited += 1
            else:
                result.mismatch = True
    arrivals = [packet for packet in packets if packet[0] == 'phase']

    # Samples, in order
    pending_realign = sorted((realign_at,) if isinstance(realign_at, int) else realign_at or ())
    index = shapes[0].offset
    held = None
    for symbol, shape in enumerate(shapes):
        if symbol > 0:
            index += shapes[symbol].offset - shapes[symbol - 1].offset
        for packet in arrivals:
            if packet[3] == symbol:
                held = packet
        write_here = integ_write is not None and integ_write[0] == symbol and integ_write[1] == 0
        if write_here and not integ_write[3]:
            nco.integrator = wrap32(integ_write[2])
        if held is not None and phase_error_due(symbol, held[1]):
            nco.apply_error(held[2])
            if symbol != held[1] % 256:
                result.late = True
            held = None
        if write_here and integ_write[3]:
            nco.integrator = wrap32(integ_write[2])
        samples = []
        sample_down = []
        realign_positions = ()
        for position in range(shape.length):
            if pending_realign and index >= pending_realign[0]:
                realign_positions += (position,)
                pending_realign = [at for at in pending_realign if at > index]
            if retune is not None and (symbol, position) == tuple(retune[:2]):
                result.retune_phase = nco.phase
                nco.frequency = wrap32(retune[2])
                nco.integrator = wrap32(retune[3])
            if integ_write is not None and position > 0 and (symbol, position) == tuple(integ_write[:2]):
                nco.integrator = wrap32(integ_write[2])
            sample_down.append(down is not None and down(index))
            samples.append(nco.rotate(0 if sample_down[-1] else antenna_sample(index)))
            index += 1
        head = samples[:shape.head]
        body = samples[shape.head:]
        head_down = sample_down[:shape.head]
        body_down = sample_down[shape.head:] if down is not None else ()
        if symbol in corrections:
            tail, taps = corrections[symbol]
            corrected = [cancel(word, n, tail, taps) for n, word in enumerate(head)]
            corrected_down = [cancel(0, n, tail, taps) for n in range(len(head))]
            result.heads += head_beats(stream, symbol, corrected, corrected_down, False,
                                       realign_positions=realign_positions, down=head_down)
        else:
            assert symbol == 0 or symbol in timeouts, f'stream {stream} head {symbol} has no tail'
            result.heads += head_beats(stream, symbol, head, [0] * len(head), True,
                                       realign_first and symbol == 0, realign_positions, head_down)
        result.bodies += body_beats(stream, symbol, body, shape.head, realign_positions, body_down,
                                    down_first_only)
    result.timeout = any(symbol < symbol_count for symbol in timeouts)
    result.integrator = nco.integrator
    return result

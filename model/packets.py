from dataclasses import dataclass, field

PACKET_BITS = 352

# PACKET KINDS
QUAD = 1
STATE = 2
CLEAR = 3
RESOLVE = 4
QUERY_BEGIN = 5
QUERY_END = 6

# COMPARE FUNCTIONS
NEVER, LESS, EQUAL, LEQUAL, GREATER, NOTEQUAL, GEQUAL, ALWAYS = range(8)

# STENCIL OPERATIONS
KEEP, ZERO, REPLACE, INCR_SAT, DECR_SAT, INVERT, INCR_WRAP, DECR_WRAP = range(8)

DEFAULT_POSITIONS = ((-2, -6), (6, -2), (-6, 2), (2, 6))


@dataclass(frozen=True)
class StencilFace:
    func: int = ALWAYS
    ref: int = 0
    read_mask: int = 0xFF
    write_mask: int = 0xFF
    fail_op: int = KEEP
    depth_fail_op: int = KEEP
    pass_op: int = KEEP


@dataclass(frozen=True)
class RenderState:
    depth_test: int = 0
    depth_func: int = ALWAYS
    depth_write: int = 0
    stencil: int = 0
    front: StencilFace = field(default_factory=StencilFace)
    back: StencilFace = field(default_factory=StencilFace)
    positions: tuple = DEFAULT_POSITIONS  # (ox, oy) per sample, sixteenths
    alpha_to_coverage: int = 0
    dither: int = 0
    color_write: int = 1


@dataclass(frozen=True)
class Quad:
    qx: int
    qy: int
    back: int = 0
    raster: int = 0xFFFF
    sample_mask: int = 0xFFFF
    alpha: tuple = (255, 255, 255, 255)
    depth: tuple = (0, 0, 0, 0)
    dzdx: int = 0
    dzdy: int = 0
    color: tuple = (0, 0, 0, 0)


@dataclass(frozen=True)
class Clear:
    depth: int = 0xFFFFFF
    stencil: int = 0
    color: int = 0


@dataclass(frozen=True)
class Resolve:
    pass


@dataclass(frozen=True)
class QueryBegin:
    id: int = 0


@dataclass(frozen=True)
class QueryEnd:
    id: int = 0


@dataclass(frozen=True)
class Reserved:
    kind: int = 0


# FIELD HELPERS
def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def to_signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


class Packer:
    def __init__(self, kind):
        self.word = 0
        self.named = 0
        self.put(0, 3, kind)

    def put(self, low, width, value, signed=False):
        if signed:
            if not -(1 << (width - 1)) <= value < 1 << (width - 1):
                raise ValueError(f"{value} does not fit {width} signed bits")
            value &= (1 << width) - 1
        elif not 0 <= value < 1 << width:
            raise ValueError(f"{value} does not fit {width} bits")
        self.word |= value << low
        self.named |= ((1 << width) - 1) << low

    def result(self, junk):
        # Junk goes only into bits that the layout leaves unnamed.
        spare = ((1 << PACKET_BITS) - 1) & ~self.named
        return self.word | (junk & spare)


# ENCODERS
FACE_FIELDS = (("func", 3), ("ref", 8), ("read_mask", 8), ("write_mask", 8),
               ("fail_op", 3), ("depth_fail_op", 3), ("pass_op", 3))


def encode_quad(quad, junk=0):
    packer = Packer(QUAD)
    packer.put(3, 3, quad.qx)
    packer.put(6, 3, quad.qy)
    packer.put(9, 1, quad.back)
    packer.put(10, 16, quad.raster)
    packer.put(26, 16, quad.sample_mask)
    for p in range(4):
        packer.put(42 + 8 * p, 8, quad.alpha[p])
        packer.put(74 + 24 * p, 24, quad.depth[p])
        packer.put(224 + 32 * p, 32, quad.color[p])
    packer.put(170, 27, quad.dzdx, signed=True)
    packer.put(197, 27, quad.dzdy, signed=True)
    return packer.result(junk)


def encode_state(state, junk=0):
    packer = Packer(STATE)
    packer.put(3, 1, state.depth_test)
    packer.put(4, 3, state.depth_func)
    packer.put(7, 1, state.depth_write)
    packer.put(8, 1, state.stencil)
    for base, face in ((9, state.front), (45, state.back)):
        low = base
        for name, width in FACE_FIELDS:
            packer.put(low, width, getattr(face, name))
            low += width
    for s, (ox, oy) in enumerate(state.positions):
        packer.put(81 + 8 * s, 4, ox, signed=True)
        packer.put(85 + 8 * s, 4, oy, signed=True)
    packer.put(113, 1, state.alpha_to_coverage)
    packer.put(114, 1, state.dither)
    packer.put(115, 1, state.color_write)
    return packer.result(junk)


def encode_clear(clear, junk=0):
    packer = Packer(CLEAR)
    packer.put(3, 24, clear.depth)
    packer.put(27, 8, clear.stencil)
    packer.put(35, 32, clear.color)
    return packer.result(junk)


def encode(packet, junk=0):
    if isinstance(packet, Quad):
        return encode_quad(packet, junk)
    if isinstance(packet, RenderState):
        return encode_state(packet, junk)
    if isinstance(packet, Clear):
        return encode_clear(packet, junk)
    if isinstance(packet, Resolve):
        return Packer(RESOLVE).result(junk)
    if isinstance(packet, (QueryBegin, QueryEnd)):
        packer = Packer(QUERY_BEGIN if isinstance(packet, QueryBegin) else QUERY_END)
        packer.put(3, 4, packet.id)
        return packer.result(junk)
    if isinstance(packet, Reserved):
        if packet.kind not in (0, 7):
            raise ValueError(f"kind {packet.kind} is not reserved")
        return Packer(packet.kind).result(junk)
    raise TypeError(f"cannot encode {packet!r}")


# DECODER
def decode_face(word, base):
    values = {}
    low = base
    for name, width in FACE_FIELDS:
        values[name] = bits(word, low, width)
        low += width
    return StencilFace(**values)


def decode(word):
    kind = bits(word, 0, 3)

    if kind == QUAD:
        return Quad(
            qx=bits(word, 3, 3),
            qy=bits(word, 6, 3),
            back=bits(word, 9, 1),
            raster=bits(word, 10, 16),
            sample_mask=bits(word, 26, 16),
            alpha=tuple(bits(word, 42 + 8 * p, 8) for p in range(4)),
            depth=tuple(bits(word, 74 + 24 * p, 24) for p in range(4)),
            dzdx=to_signed(bits(word, 170, 27), 27),
            dzdy=to_signed(bits(word, 197, 27), 27),
            color=tuple(bits(word, 224 + 32 * p, 32) for p in range(4)))

    if kind == STATE:
        positions = tuple(
            (to_signed(bits(word, 81 + 8 * s, 4), 4), to_signed(bits(word, 85 + 8 * s, 4), 4))
            for s in range(4))
        return RenderState(
            depth_test=bits(word, 3, 1),
            depth_func=bits(word, 4, 3),
            depth_write=bits(word, 7, 1),
            stencil=bits(word, 8, 1),
            front=decode_face(word, 9),
            back=decode_face(word, 45),
            positions=positions,
            alpha_to_coverage=bits(word, 113, 1),
            dither=bits(word, 114, 1),
            color_write=bits(word, 115, 1))

    if kind == CLEAR:
        return Clear(depth=bits(word, 3, 24), stencil=bits(word, 27, 8), color=bits(word, 35, 32))
    if kind == RESOLVE:
        return Resolve()
    if kind == QUERY_BEGIN:
        return QueryBegin(id=bits(word, 3, 4))
    if kind == QUERY_END:
        return QueryEnd(id=bits(word, 3, 4))
    return Reserved(kind=kind)

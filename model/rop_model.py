import sys

from packets import (Clear, Quad, QueryBegin, QueryEnd, RenderState, Resolve, decode,
                     KEEP, ZERO, REPLACE, INCR_SAT, DECR_SAT, INVERT, INCR_WRAP)

DEPTH_MAX = (1 << 24) - 1
TILE_SIZE = 16

# PIXEL TAGS
CLEARED, SINGLE, EXPANDED = 0, 1, 2

# Dither threshold of pixel p = 2*dy + dx.
DITHER_THRESHOLDS = (32, 160, 224, 96)


# COVERAGE
def alpha_samples(alpha, threshold):
    return (4 * alpha + threshold) >> 8


def alpha_mask(state, alphas):
    if not state.alpha_to_coverage:
        return 0xFFFF
    mask = 0
    for p in range(4):
        threshold = DITHER_THRESHOLDS[p] if state.dither else 128
        mask |= ((1 << alpha_samples(alphas[p], threshold)) - 1) << (4 * p)
    return mask


# DEPTH
def sample_depth(z, dzdx, dzdy, ox, oy):
    # The sum is in 1/64 depth steps, and the shift floors it toward minus infinity.
    z_s = z + ((dzdx * ox + dzdy * oy) >> 6)
    return min(max(z_s, 0), DEPTH_MAX)


def compare(func, left, right):
    return (False, left < right, left == right, left <= right,
            left > right, left != right, left >= right, True)[func]


# STENCIL
def stencil_op(op, old, ref):
    if op == KEEP:
        return old
    if op == ZERO:
        return 0
    if op == REPLACE:
        return ref
    if op == INCR_SAT:
        return min(old + 1, 255)
    if op == DECR_SAT:
        return max(old - 1, 0)
    if op == INVERT:
        return ~old & 0xFF
    if op == INCR_WRAP:
        return (old + 1) & 0xFF
    return (old - 1) & 0xFF


def stencil_update(op, old, ref, write_mask):
    return (old & ~write_mask & 0xFF) | (stencil_op(op, old, ref) & write_mask)


# RESOLVE
def resolve_pixel(colors):
    result = 0
    for shift in (0, 8, 16, 24):
        total = sum((color >> shift) & 0xFF for color in colors)
        result |= ((total + 2) >> 2) << shift
    return result


def popcount(value):
    return bin(value).count("1")


class RopModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.state = RenderState()
        self.clear_values = Clear()
        self.counter = 0
        self.events = []
        self.fill_tile()

    def fill_tile(self):
        clear = self.clear_values
        self.depth = [[clear.depth] * 4 for _ in range(TILE_SIZE * TILE_SIZE)]
        self.stencil = [[clear.stencil] * 4 for _ in range(TILE_SIZE * TILE_SIZE)]
        self.color = [[clear.color] * 4 for _ in range(TILE_SIZE * TILE_SIZE)]
        # Tags never reach the ports. They are kept so that check_tags can hold the colors
        # and depths to what each tag promises.
        self.tags = [CLEARED] * (TILE_SIZE * TILE_SIZE)

    # OUTPUT STREAMS
    @property
    def masks(self):
        return [value for kind, value in self.events if kind == "M"]

    @property
    def pairs(self):
        return [value for kind, value in self.events if kind == "X"]

    @property
    def queries(self):
        return [value for kind, value in self.events if kind == "Q"]

    # PACKETS
    def accept(self, word):
        packet = decode(word)
        if isinstance(packet, Quad):
            self.quad(packet)
        elif isinstance(packet, RenderState):
            self.state = packet
        elif isinstance(packet, Clear):
            self.clear_values = packet
            self.fill_tile()
        elif isinstance(packet, Resolve):
            self.resolve()
        elif isinstance(packet, QueryBegin):
            self.counter = 0
        elif isinstance(packet, QueryEnd):
            self.events.append(("Q", (packet.id, self.counter)))
        return packet

    def run(self, words):
        for word in words:
            self.accept(word)
        return self.events

    def quad(self, quad):
        state = self.state
        face = state.back if quad.back else state.front
        covered = quad.raster & quad.sample_mask & alpha_mask(state, quad.alpha)
        final = 0

        for p in range(4):
            x = 2 * quad.qx + (p & 1)
            y = 2 * quad.qy + (p >> 1)
            pixel = y * TILE_SIZE + x
            depths, stencils = self.depth[pixel], self.stencil[pixel]
            color_mask = 0
            written = False

            # per sample tests and updates
            for s in range(4):
                if not covered >> (4 * p + s) & 1:
                    continue
                ox, oy = state.positions[s]
                z_s = sample_depth(quad.depth[p], quad.dzdx, quad.dzdy, ox, oy)
                old_depth, old_stencil = depths[s], stencils[s]

                stencil_pass = (not state.stencil or
                                compare(face.func, face.ref & face.read_mask,
                                        old_stencil & face.read_mask))
                depth_pass = not state.depth_test or compare(state.depth_func, z_s, old_depth)

                if state.stencil:
                    if not stencil_pass:
                        op = face.fail_op
                    elif not depth_pass:
                        op = face.depth_fail_op
                    else:
                        op = face.pass_op
                    stencils[s] = stencil_update(op, old_stencil, face.ref, face.write_mask)

                if stencil_pass and depth_pass:
                    final |= 1 << (4 * p + s)
                    if state.depth_test and state.depth_write:
                        depths[s] = z_s
                    if state.color_write:
                        color_mask |= 1 << s

                written |= depths[s] != old_depth or stencils[s] != old_stencil

            # color and tag
            for s in range(4):
                if color_mask >> s & 1:
                    self.color[pixel][s] = quad.color[p]
            if color_mask == 0xF:
                self.tags[pixel] = SINGLE
            elif color_mask:
                self.tags[pixel] = EXPANDED
            elif written and self.tags[pixel] == CLEARED:
                self.tags[pixel] = SINGLE

        self.counter = (self.counter + popcount(final)) & 0xFFFFFFFF
        self.events.append(("M", final << 16 | covered))

    def resolve(self):
        for address in range(128):
            row, x = address >> 4, address & 15
            even = resolve_pixel(self.color[2 * row * TILE_SIZE + x])
            odd = resolve_pixel(self.color[(2 * row + 1) * TILE_SIZE + x])
            last = int(address == 127)
            self.events.append(("X", last << 71 | address << 64 | odd << 32 | even))

    def check_tags(self):
        clear = self.clear_values
        for pixel, tag in enumerate(self.tags):
            if tag == CLEARED:
                assert self.depth[pixel] == [clear.depth] * 4, pixel
                assert self.stencil[pixel] == [clear.stencil] * 4, pixel
                assert self.color[pixel] == [clear.color] * 4, pixel
            elif tag == SINGLE:
                assert len(set(self.color[pixel])) == 1, pixel
            else:
                assert tag == EXPANDED, pixel


# CASE FILES
def read_case(path):
    words = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "P":
                words.append(int(fields[2], 16))
    return words


def format_events(events):
    lines = []
    for kind, value in events:
        if kind == "M":
            lines.append(f"M {value:08x}")
        elif kind == "X":
            lines.append(f"X {value:018x}")
        else:
            lines.append(f"Q {value[0]:x} {value[1]:08x}")
    return "".join(line + "\n" for line in lines)


def main(arguments):
    if len(arguments) != 1:
        sys.exit("usage: rop_model.py CASE.in > CASE.out")
    model = RopModel()
    sys.stdout.write(format_events(model.run(read_case(arguments[0]))))


if __name__ == "__main__":
    main(sys.argv[1:])

"""Reference model of the tile-list decoder's output stream."""

MASK32 = 0xFFFFFFFF
CHUNK_BYTES = 64
PAYLOAD_BYTES = 56
STATE_REGISTERS = 2048

# ERROR register bits
ERR_RECORD = 0
ERR_NESTED_CALL = 1
ERR_RETURN = 2
ERR_TARGET = 3
ERR_CHAIN_END = 4
ERR_READ_ERROR = 5
ERR_PARITY = 6
ERR_UNMATCHED = 7
ERR_OFFSET = 8

# record kinds and branch operations
KIND_DELTA = 0
KIND_BITMASK = 1
KIND_STATE = 2
KIND_BRANCH = 3
OP_CALL = 0
OP_RETURN = 1
OP_END = 2
OP_PAD = 3

WIDTH_BYTES = {0: 1, 1: 2, 2: 4}


def unzigzag(value):
    return ((value >> 1) ^ -(value & 1)) & MASK32


def zigzag(delta, width):
    """Field value that decodes to delta (a signed integer) in width bytes."""
    delta = ((delta + (1 << 31)) & MASK32) - (1 << 31)
    field = (delta << 1) if delta >= 0 else ((-delta) << 1) - 1
    if field >= 1 << (8 * width):
        raise ValueError("delta %d does not fit %d bytes" % (delta, width))
    return field


def record_length(header):
    """Length of the record from its header, or None for a reserved width."""
    kind = header >> 6
    if kind == KIND_DELTA:
        code = (header >> 4) & 3
        if code == 3:
            return None
        return 1 + ((header & 3) + 1) * WIDTH_BYTES[code]
    if kind == KIND_BITMASK:
        code = (header >> 4) & 3
        if code == 3:
            return None
        return 1 + WIDTH_BYTES[code] + 4
    if kind == KIND_STATE:
        return 2 + 4 * ((header & 3) + 1)
    return 6 if ((header >> 4) & 3) == OP_CALL else 1


class Memory:
    """Chunks by address, and the 16-byte beats that answer with SLVERR."""

    def __init__(self):
        self.chunks = {}
        self.error_beats = set()

    def chunk(self, address):
        return self.chunks[address & ~63]

    def tail(self, address):
        word = int.from_bytes(self.chunk(address)[PAYLOAD_BYTES:], "little")
        return word & (((1 << 34) - 1) << 6), bool(word & 1)

    def beat_failed(self, address):
        return (address & ~15) in self.error_beats


class ChainEnd(Exception):
    pass


class ReadError(Exception):
    pass


class Cursor:
    """Position in a chain of chunks, payload bytes only."""

    def __init__(self, memory, address):
        self.memory = memory
        self.chunk = address & ~63
        self.offset = address & 63

    def copy(self):
        other = Cursor(self.memory, self.chunk)
        other.offset = self.offset
        return other

    def address(self):
        return self.chunk | self.offset

    def normalize(self):
        # step over the tail into the next chunk
        if self.offset >= PAYLOAD_BYTES:
            if self.memory.beat_failed(self.chunk | 48):
                raise ReadError()
            following, last = self.memory.tail(self.chunk)
            if last:
                raise ChainEnd()
            self.chunk = following
            self.offset = 0

    def take(self, count):
        """Bytes from here on, and the address of each."""
        data = []
        places = []
        for _ in range(count):
            self.normalize()
            place = self.chunk | self.offset
            if self.memory.beat_failed(place):
                raise ReadError()
            data.append(self.memory.chunk(self.chunk)[self.offset])
            places.append(place)
            self.offset += 1
        return bytes(data), places


class IndexBeat:
    kind = "idx"

    def __init__(self, lanes, tile, last=False, error=False):
        self.lanes = list(lanes)
        self.tile = tile
        self.last = last
        self.error = error

    def data(self):
        value = 0
        for lane, index in enumerate(self.lanes):
            value |= (index & MASK32) << (32 * lane)
        return value

    def __repr__(self):
        return "idx(tile=%d lanes=%s last=%d error=%d)" % (
            self.tile, [hex(x) for x in self.lanes], self.last, self.error)


class StateBeat:
    kind = "state"

    def __init__(self, address, mask, words):
        self.address = address
        self.mask = mask
        self.words = list(words) + [0] * (4 - len(words))

    def data(self):
        value = 0
        for lane, word in enumerate(self.words):
            value |= (word & MASK32) << (32 * lane)
        return value

    def __repr__(self):
        return "state(addr=%d mask=%x words=%s)" % (
            self.address, self.mask, [hex(x) for x in self.words])


class RecordNote:
    """Where a decoded record lay, for the bench's latency figures."""

    def __init__(self, tile, start, places, header, first_item, target, segment):
        self.tile = tile
        self.start = start
        self.places = places
        self.header = header
        self.first_item = first_item
        self.target = target
        self.segment = segment

    def last_beat(self):
        return self.places[-1] & ~15


class TileListDecoder:
    """Decodes tiles in command order, with the state shadow and counters."""

    def __init__(self):
        self.items = []
        self.notes = []
        self.clear_shadow()
        self.error_bits = 0
        self.reset_counters()

    def reset_counters(self):
        self.tiles = 0
        self.error_tiles = 0
        self.indices = 0
        self.state_beats = 0
        self.parity_errors = 0
        self.unmatched_beats = 0

    def reset(self):
        """rst_n: the clk domain, shadow and counters and ERROR."""
        self.clear_shadow()
        self.error_bits = 0
        self.reset_counters()

    def clear_shadow(self):
        # valid registers by value, values of words whose valid bit is
        # clear, and words whose parity is wrong
        self.shadow = {}
        self.hidden = {}
        self.bad_parity = set()

    def corrupt(self, register, bit):
        """Flip one bit of a stored word {parity, valid, value}."""
        if bit < 32:
            if register in self.shadow:
                self.shadow[register] ^= 1 << bit
            else:
                self.hidden[register] = self.hidden.get(register, 0) ^ (1 << bit)
        elif bit == 32:
            if register in self.shadow:
                self.hidden[register] = self.shadow.pop(register)
            else:
                self.shadow[register] = self.hidden.pop(register, 0)
        self.bad_parity ^= {register}

    def unmatched(self, count=1):
        self.unmatched_beats += count
        self.error_bits |= 1 << ERR_UNMATCHED

    def counters(self):
        return {
            "TILES": self.tiles & MASK32,
            "ERROR_TILES": self.error_tiles & MASK32,
            "INDICES": self.indices & MASK32,
            "STATE_BEATS": self.state_beats & MASK32,
            "PARITY_ERRORS": self.parity_errors & MASK32,
            "UNMATCHED_BEATS": self.unmatched_beats & MASK32,
        }

    def emit(self, item):
        self.items.append(item)
        if item.kind == "idx":
            self.indices += len(item.lanes)
        else:
            self.state_beats += 1

    def run_tile(self, memory, address, tile):
        """Decode one tile. Returns the ERROR bit that ended it, or None."""
        error = self.decode(memory, address, tile)
        self.emit(IndexBeat([], tile, last=True, error=error is not None))
        self.tiles += 1
        if error is not None:
            self.error_tiles += 1
            self.error_bits |= 1 << error
        return error

    def decode(self, memory, address, tile):
        if (address & 63) >= PAYLOAD_BYTES:
            return ERR_OFFSET
        cursor = Cursor(memory, address)
        previous = 0
        segment = False
        resume = None
        target = False
        while True:
            start = cursor.copy()
            try:
                header, places = cursor.take(1)
            except ChainEnd:
                return ERR_CHAIN_END
            except ReadError:
                return ERR_READ_ERROR
            header = header[0]
            kind = header >> 6
            operation = (header >> 4) & 3
            length = record_length(header)
            if length is None:
                return ERR_RECORD
            if kind == KIND_BRANCH and operation == OP_CALL and segment:
                return ERR_NESTED_CALL
            if kind == KIND_BRANCH and operation == OP_RETURN and not segment:
                return ERR_RETURN
            if target and start.offset + length > PAYLOAD_BYTES:
                return ERR_TARGET
            try:
                body, more = cursor.take(length - 1)
            except ChainEnd:
                return ERR_CHAIN_END
            except ReadError:
                return ERR_READ_ERROR
            places += more
            record = bytes([header]) + body
            note = RecordNote(tile, start.address(), places, header,
                              len(self.items), target, segment)
            self.notes.append(note)
            target = False

            if kind == KIND_DELTA:
                width = WIDTH_BYTES[(header >> 4) & 3]
                lanes = []
                for lane in range((header & 3) + 1):
                    field = int.from_bytes(record[1 + lane * width:1 + (lane + 1) * width], "little")
                    previous = (previous + unzigzag(field)) & MASK32
                    lanes.append(previous)
                self.emit(IndexBeat(lanes, tile))
            elif kind == KIND_BITMASK:
                width = WIDTH_BYTES[(header >> 4) & 3]
                field = int.from_bytes(record[1:1 + width], "little")
                mask = int.from_bytes(record[1 + width:5 + width], "little")
                previous = (previous + unzigzag(field)) & MASK32
                lanes = [(previous + bit) & MASK32 for bit in range(32) if mask >> bit & 1]
                for group in range(0, len(lanes), 4):
                    self.emit(IndexBeat(lanes[group:group + 4], tile))
            elif kind == KIND_STATE:
                base = ((header >> 2) & 7) << 8 | record[1]
                count = (header & 3) + 1
                words = [int.from_bytes(record[2 + 4 * i:6 + 4 * i], "little") for i in range(count)]
                mask = 0
                for i, word in enumerate(words):
                    register = (base + i) % STATE_REGISTERS
                    parity_wrong = register in self.bad_parity
                    if parity_wrong:
                        self.parity_errors += 1
                        self.error_bits |= 1 << ERR_PARITY
                    if parity_wrong or self.shadow.get(register) != word:
                        self.shadow[register] = word
                        self.hidden.pop(register, None)
                        self.bad_parity.discard(register)
                        mask |= 1 << i
                if mask:
                    self.emit(StateBeat(base, mask, words))
            elif operation == OP_CALL:
                destination = int.from_bytes(record[1:6], "little")
                if (destination & 63) >= PAYLOAD_BYTES:
                    return ERR_OFFSET
                resume = cursor
                cursor = Cursor(memory, destination)
                segment = True
                target = True
            elif operation == OP_RETURN:
                cursor = resume
                segment = False
            elif operation == OP_END:
                return None


def item_word(item):
    """The bench's 168-bit form of an expected transfer."""
    if item.kind == "idx":
        word = 1 << 164
        word |= (item.error & 1) << 163
        word |= (item.last & 1) << 162
        word |= (item.tile & 0xFFFF) << 146
        word |= len(item.lanes) << 143
    else:
        word = 2 << 164
        word |= (item.mask & 15) << 139
        word |= (item.address & 0x7FF) << 128
    return word | item.data()

# ==============================================================================
#  system.py : case files, registers, West loader and CTU sequencing
# ==============================================================================

import os

from model import ctu

# ------------------------------------------------------------------------------
#  Luma map word
# ------------------------------------------------------------------------------

CTU_START = 1 << 19
PIC_START = 1 << 20


def map_word(q, b=0, dirs=0, below=0, mode=0, ctu_start=0, pic_start=0):
    return ((q - 1) & 3) | (b & 7) << 2 | (dirs & 63) << 5 | (below & 1) << 11 \
        | (mode & 127) << 12 | (ctu_start & 1) << 19 | (pic_start & 1) << 20


# ------------------------------------------------------------------------------
#  Decision words
# ------------------------------------------------------------------------------

def leaf_word(leaf):
    return (leaf["x0"] // 4) << 29 | (leaf["y0"] // 4) << 25 \
        | (leaf["w"].bit_length() - 3) << 23 | (leaf["h"].bit_length() - 3) << 21 \
        | leaf["mode"] << 19 | leaf["dm"] << 12 | leaf["inherited"] << 11


def total_word(sequence, total):
    return 1 << 33 | (sequence & 0x1FF) << 24 | (total & 0xFFFFFF)


def expect_line(word, last, phase):
    return word | (1 << 34 if last else 0) | (phase & 15) << 36


def describe_decision(word):
    if (word >> 33) & 1:
        return "total seq=%d cost=%d" % ((word >> 24) & 0x1FF, word & 0xFFFFFF)
    return "leaf %d,%d %dx%d mode=%d dm=%d inherited=%d" % (
        ((word >> 29) & 15) * 4, ((word >> 25) & 15) * 4, 4 << ((word >> 23) & 3),
        4 << ((word >> 21) & 3), (word >> 19) & 3, (word >> 12) & 127, (word >> 11) & 1)


# ------------------------------------------------------------------------------
#  Source CTUs
# ------------------------------------------------------------------------------

SOURCE_LINES = 768


def planes_to_lines(planes):
    lines = []
    for plane in planes:
        for block in range(256):
            by, bx = 4 * (block // 16), 4 * (block % 16)
            value = 0
            for i in range(16):
                value |= (plane[64 * (by + i // 4) + bx + i % 4] & 1023) << (10 * i)
            lines.append(value)
    return lines


def lines_to_planes(lines):
    planes = []
    for index in range(3):
        plane = [0] * 4096
        for block in range(256):
            value = lines[256 * index + block]
            by, bx = 4 * (block // 16), 4 * (block % 16)
            for i in range(16):
                plane[64 * (by + i // 4) + bx + i % 4] = (value >> (10 * i)) & 1023
        planes.append(plane)
    return planes


# ------------------------------------------------------------------------------
#  Script commands
# ------------------------------------------------------------------------------

OPCODES = {
    "END": 0x00, "FILL": 0x01, "MAP": 0x02, "WRITE": 0x03, "READ": 0x04,
    "WAIT_DEC": 0x05, "WAIT": 0x06, "CORE_RESET": 0x07, "RING_RESET": 0x08,
    "ENUMERATE": 0x09, "STALLS": 0x0A, "READ_CORE": 0x0B, "THROUGH": 0x0C,
    "WRITE_RESET": 0x0D, "ENUMERATE_READ": 0x0E, "ACCESS_RESET": 0x0F,
}
OPCODE_NAMES = {code: name for name, code in OPCODES.items()}


class Command:
    def __init__(self, name, **args):
        self.name = name
        self.args = args

    def __getitem__(self, key):
        return self.args[key]

    def encode(self):
        a = self.args
        value = OPCODES[self.name] << 56
        if self.name == "FILL":
            value |= (a["sequence"] & 0xFFFF) << 32 | (a["source"] & 0xFFFFFFFF)
        elif self.name == "MAP":
            value |= (a["count"] & 0xFFFF) << 32 | (a["first"] & 0xFFFFFFFF)
        elif self.name in ("WRITE", "THROUGH"):
            value |= (a["register"] & 0xFF) << 16 | (a["data"] & 0xFFFF)
        elif self.name == "WRITE_RESET":
            value |= (a["count"] & 0xFFFF) << 32 | (a["register"] & 0xFF) << 16 \
                | (a["data"] & 0xFFFF)
        elif self.name == "READ":
            value |= (a["register"] & 0xFF) << 32 | (a["mask"] & 0xFFFF) << 16 \
                | (a["expected"] & 0xFFFF)
        elif self.name == "ENUMERATE_READ":
            value |= (a["address"] & 0xFF) << 48 | (a["dest"] & 0xFF) << 40 \
                | (a["register"] & 0xFF) << 32 | (a["gap"] & 0xFF) << 24 \
                | (a["expected"] & 0xFFFF)
        elif self.name == "ACCESS_RESET":
            value |= (a["offset"] & 0xFF) << 48 | (a["count"] & 0xFFFF) << 32 \
                | (a["op"] & 0xFF) << 24 | (a["register"] & 0xFF) << 16 | (a["data"] & 0xFFFF)
        elif self.name in ("WAIT_DEC", "WAIT", "CORE_RESET", "RING_RESET"):
            value |= a["count"] & 0xFFFFFFFF
        elif self.name == "STALLS":
            value |= (a["east"] & 0xFF) << 8 | (a["west"] & 0xFF)
        elif self.name == "READ_CORE":
            value |= (a["register"] & 0xFF) << 32
        return value

    @staticmethod
    def decode(value):
        name = OPCODE_NAMES.get(value >> 56)
        if name is None:
            raise ValueError("unknown opcode in script line %016x" % value)
        if name == "FILL":
            return Command(name, sequence=(value >> 32) & 0xFFFF, source=value & 0xFFFFFFFF)
        if name == "MAP":
            return Command(name, count=(value >> 32) & 0xFFFF, first=value & 0xFFFFFFFF)
        if name in ("WRITE", "THROUGH"):
            return Command(name, register=(value >> 16) & 0xFF, data=value & 0xFFFF)
        if name == "WRITE_RESET":
            return Command(name, count=(value >> 32) & 0xFFFF, register=(value >> 16) & 0xFF,
                           data=value & 0xFFFF)
        if name == "READ":
            return Command(name, register=(value >> 32) & 0xFF, mask=(value >> 16) & 0xFFFF,
                           expected=value & 0xFFFF)
        if name == "ENUMERATE_READ":
            return Command(name, address=(value >> 48) & 0xFF, dest=(value >> 40) & 0xFF,
                           register=(value >> 32) & 0xFF, gap=(value >> 24) & 0xFF,
                           expected=value & 0xFFFF)
        if name == "ACCESS_RESET":
            offset = (value >> 48) & 0xFF
            return Command(name, offset=offset - 256 if offset & 0x80 else offset,
                           count=(value >> 32) & 0xFFFF, op=(value >> 24) & 0xFF,
                           register=(value >> 16) & 0xFF, data=value & 0xFFFF)
        if name in ("WAIT_DEC", "WAIT", "CORE_RESET", "RING_RESET"):
            return Command(name, count=value & 0xFFFFFFFF)
        if name == "STALLS":
            return Command(name, east=(value >> 8) & 0xFF, west=value & 0xFF)
        if name == "READ_CORE":
            return Command(name, register=(value >> 32) & 0xFF)
        return Command(name)

    def __str__(self):
        return self.name + "".join(" %s=%d" % item for item in self.args.items())


# ------------------------------------------------------------------------------
#  Registers
# ------------------------------------------------------------------------------

LAMBDA, BOUND, PIC_WIDTH, PIC_HEIGHT = 0x00, 0x0D, 0x0E, 0x0F
APPLY_INDEX, STATUS, APPLIED_SEQ, SEQUENCE = 0x10, 0x11, 0x12, 0x13

#             index  name             mask    reset
REGISTERS = [(0x00, "LAMBDA",         0xFFFF, 16),
             (0x01, "PRICE_PLANAR",   0x00FF, 2),
             (0x02, "PRICE_DC",       0x00FF, 3),
             (0x03, "PRICE_DM",       0x00FF, 1),
             (0x04, "PRICE_LM",       0x00FF, 3),
             (0x05, "FLAG_INH_NONE",  0x00FF, 1),
             (0x06, "FLAG_INH_QUAD",  0x00FF, 2),
             (0x07, "FLAG_INH_HOR",   0x00FF, 2),
             (0x08, "FLAG_INH_VER",   0x00FF, 2),
             (0x09, "FLAG_NEW_NONE",  0x00FF, 2),
             (0x0A, "FLAG_NEW_QUAD",  0x00FF, 4),
             (0x0B, "FLAG_NEW_HOR",   0x00FF, 4),
             (0x0C, "FLAG_NEW_VER",   0x00FF, 4),
             (0x0D, "BOUND",          0x000F, 6),
             (0x0E, "PIC_WIDTH",      0x03FF, 480),
             (0x0F, "PIC_HEIGHT",     0x03FF, 270),
             (0x10, "APPLY_INDEX",    0xFFFF, 0),
             (0x11, "STATUS",         0x000F, 0),
             (0x12, "APPLIED_SEQ",    0xFFFF, 0),
             (0x13, "SEQUENCE",       0xFFFF, 0)]
REGISTER_INDEX = {name: index for index, name, _, _ in REGISTERS}

MAP_ERROR, FRAME_ERROR, BOUND_CLAMPED, APPLIED = 1, 2, 4, 8


def settings_from(values):
    return ctu.Settings(lam=values[0], prices=values[1:5], flag_inherited=values[5:9],
                        flag_new=values[9:13], bound=values[13], pic_width=values[14],
                        pic_height=values[15])


class RegisterFile:
    def __init__(self):
        self.shadow = [reset for index, _, _, reset in REGISTERS[:16]]
        self.working = list(self.shadow)
        self.apply_index = 0
        self.armed = None
        self.status = 0
        self.applied_seq = 0
        self.sequence = 0

    def write(self, index, data):
        if index < 16:
            value = data & REGISTERS[index][2]
            if index == BOUND and value < 4:
                value = 4
                self.status |= BOUND_CLAMPED
            elif index == BOUND and value > 8:
                value = 8
                self.status |= BOUND_CLAMPED
            self.shadow[index] = value
        elif index == APPLY_INDEX:
            self.apply_index = data & 0xFFFF
            self.armed = (self.apply_index, list(self.shadow))
        elif index == STATUS:
            self.status &= ~data & 15

    def read(self, index):
        if index < 16:
            return self.shadow[index]
        return {APPLY_INDEX: self.apply_index, STATUS: self.status,
                APPLIED_SEQ: self.applied_seq, SEQUENCE: self.sequence}.get(index, 0)

    def start(self, sequence):
        """Called as CTU `sequence` starts. Returns the working set it uses."""
        if self.armed is not None and self.armed[0] == sequence:
            self.working = list(self.armed[1])
            self.armed = None
            self.status |= APPLIED
            self.applied_seq = sequence
        self.sequence = (sequence + 1) & 0xFFFF
        return settings_from(self.working)


# ------------------------------------------------------------------------------
#  West loader
# ------------------------------------------------------------------------------

class Loader:
    """Word counting and framing of the West port."""

    def __init__(self):
        self.state = "picture"
        self.words = []
        self.first_index = None
        self.frame_error = False

    def push(self, word, index):
        """Returns the 256 words and the index of the first one when a CTU completes."""
        ctu_start = bool(word & CTU_START)
        pic_start = bool(word & PIC_START)
        if self.state == "picture":
            if ctu_start and pic_start:
                return self.begin(word, index)
            return None
        if pic_start and not ctu_start:
            self.frame_error = True
            self.state = "drop"
            self.words = []
            return None
        if self.state == "drop" or self.state == "idle":
            if ctu_start:
                return self.begin(word, index)
            if self.state == "idle":
                self.frame_error = True
                self.state = "drop"
            return None
        if ctu_start:
            self.frame_error = True
            return self.begin(word, index)
        self.words.append(word)
        if len(self.words) == 256:
            self.state = "idle"
            return self.words, self.first_index
        return None

    def begin(self, word, index):
        self.state = "load"
        self.words = [word]
        self.first_index = index
        return None


# ------------------------------------------------------------------------------
#  Case model
# ------------------------------------------------------------------------------

class CaseError(Exception):
    pass


class Accepted:
    def __init__(self, sequence, words, first_index, source):
        self.sequence = sequence
        self.words = words
        self.first_index = first_index
        self.source = source
        self.pic_start = bool(words[0] & PIC_START)


class Finished(Exception):
    pass


class Result:
    """One evaluated CTU, as the tracer reports it."""

    def __init__(self, phase, sequence, source, cx, cy, settings, model, words):
        self.phase = phase
        self.sequence = sequence
        self.source = source
        self.cx = cx
        self.cy = cy
        self.settings = settings
        self.model = model
        self.words = words


class CaseModel:
    """Carries out a case script and yields the expected East words.

    CTUs are evaluated lazily, at WAIT_DEC, at reads of STATUS, APPLIED_SEQ or
    SEQUENCE, at CORE_RESET and at END. Register writes therefore reach a CTU
    only through an armed apply, which is how the testbench sees them when the
    script keeps to its timing rules (checked in lint below).
    """

    DYNAMIC = (STATUS, APPLIED_SEQ, SEQUENCE)

    def __init__(self, map_words, sources, trace_index=None):
        self.map_words = map_words
        self.sources = sources
        self.trace_index = trace_index
        self.expect = []
        self.results = []
        self.reads = []
        self.lint = []
        self.margins = []
        self.phase = 0
        self.reset()

    def reset(self):
        self.registers = RegisterFile()
        self.loader = Loader()
        self.accepted = []
        self.evaluated = 0
        self.known_done = 0
        self.slots = [None, None]
        self.pictures = {}
        self.position = None
        self.writes_since_wait = 0
        self.words_since_accept = 0

    # --------------------------------------------------------------------------
    #  CTU evaluation
    # --------------------------------------------------------------------------

    def planes(self, source):
        if not 0 <= source < len(self.sources) // SOURCE_LINES:
            raise CaseError("source CTU %d is not in source.hex" % source)
        lines = self.sources[SOURCE_LINES * source:SOURCE_LINES * (source + 1)]
        return lines_to_planes(lines)

    def evaluate_until(self, count):
        while self.evaluated < min(count, len(self.accepted)):
            self.evaluate(self.accepted[self.evaluated])
            self.evaluated += 1

    def evaluate(self, entry):
        settings = self.registers.start(entry.sequence)
        columns = (settings.width + 63) // 64
        if entry.pic_start:
            cx, cy = 0, 0
            self.pictures = {}
        else:
            cx, cy = self.position
            cx += 1
            if cx >= columns:
                cx, cy = 0, cy + 1
        self.position = (cx, cy)

        planes = self.planes(entry.source)
        pictures = self.pictures

        def neighbour(x, y):
            if (x, y) not in pictures:
                raise CaseError("CTU %d at (%d, %d) needs CTU (%d, %d), which was not coded"
                                % (entry.sequence, cx, cy, x, y))
            return pictures[(x, y)]

        model = ctu.Ctu(entry.words, planes, cx, cy, settings, neighbour).run()
        pictures[(cx, cy)] = planes
        if model.map_error:
            self.registers.status |= MAP_ERROR

        words = [leaf_word(leaf) for leaf in model.leaves]
        words.append(total_word(entry.sequence, model.total))
        for index, word in enumerate(words):
            self.expect.append(expect_line(word, index == len(words) - 1, self.phase))
        traced = len(self.results) == self.trace_index
        if not traced:
            model.trace = []
            model.unit_item = None
        self.results.append(Result(self.phase, entry.sequence, entry.source, cx, cy,
                                   settings, model, words))
        if traced:
            raise Finished()

    # --------------------------------------------------------------------------
    #  Script commands
    # --------------------------------------------------------------------------

    def run(self, script):
        try:
            for number, command in enumerate(script):
                self.number = number
                handler = getattr(self, "do_" + command.name.lower())
                handler(command)
                if command.name == "END":
                    break
            else:
                self.warn("script has no END")
        except Finished:
            return self
        self.check_margins()
        return self

    def warn(self, text):
        self.lint.append("script line %d: %s" % (getattr(self, "number", 0), text))

    def do_fill(self, command):
        self.slots[command["sequence"] % 2] = (command["sequence"], command["source"])

    def do_map(self, command):
        first, count = command["first"], command["count"]
        if first + count > len(self.map_words):
            raise CaseError("MAP reaches past the end of map.hex")
        for index in range(first, first + count):
            word = self.map_words[index]
            self.words_since_accept += 1
            done = self.loader.push(word, index)
            if self.loader.state == "load" and self.loader.first_index == index:
                sequence = len(self.accepted)
                slot = self.slots[sequence % 2]
                if slot is None or slot[0] != sequence:
                    self.warn("CTU %d starts without its FILL" % sequence)
            if done is not None:
                words, first_index = done
                sequence = len(self.accepted)
                slot = self.slots[sequence % 2]
                source = slot[1] if slot is not None else 0
                self.accepted.append(Accepted(sequence, list(words), first_index, source))
                self.words_since_accept = 0
        if self.loader.frame_error:
            self.registers.status |= FRAME_ERROR
            self.loader.frame_error = False

    def do_write(self, command):
        index, data = command["register"], command["data"]
        if index < 16 or index == APPLY_INDEX:
            if self.registers.armed is not None:
                self.warn("register write while the apply at %d may not have happened"
                          % self.registers.armed[0])
            self.writes_since_wait += 1
        if index == APPLY_INDEX:
            target = data & 0xFFFF
            started = len(self.accepted) > target or (
                len(self.accepted) == target and self.loader.state == "load")
            if target < self.known_done:
                self.warn("APPLY_INDEX %d names a CTU that has already started" % target)
            elif started:
                self.margins.append((self.number, self.phase, target, self.known_done,
                                     self.writes_since_wait))
        self.registers.write(index, data)

    def do_read(self, command):
        index = command["register"]
        if index in self.DYNAMIC:
            if self.known_done < len(self.accepted) or self.words_since_accept:
                self.warn("read of register 0x%02X while CTUs may be in flight" % index)
            self.evaluate_until(len(self.accepted))
        value = self.registers.read(index)
        self.reads.append((self.number, value))
        mask = command["mask"]
        if (value ^ command["expected"]) & mask:
            self.warn("READ 0x%02X expects %04X under mask %04X, model has %04X"
                      % (index, command["expected"], mask, value))

    def do_wait_dec(self, command):
        count = command["count"]
        if count > len(self.accepted):
            self.warn("WAIT_DEC %d but only %d CTUs are mapped" % (count, len(self.accepted)))
        self.evaluate_until(count)
        self.known_done = max(self.known_done, count)
        self.writes_since_wait = 0

    def do_core_reset(self, command):
        self.evaluate_until(len(self.accepted))
        self.phase += 1
        self.reset()

    def do_write_reset(self, command):
        """The write lands before the core reset, which then clears it."""
        self.do_write(command)
        self.do_core_reset(command)

    def do_enumerate_read(self, command):
        """Only a read addressed to the new address is answered."""
        if command["dest"] == command["address"]:
            self.do_read(Command("READ", register=command["register"], mask=0xFFFF,
                                 expected=command["expected"]))

    def do_access_reset(self, command):
        """The access is refused and writes nothing, then the reset ends the phase."""
        self.do_core_reset(command)

    def do_end(self, command):
        self.evaluate_until(len(self.accepted))
        if self.registers.armed is not None:
            self.warn("apply at %d never happens" % self.registers.armed[0])

    def do_nothing(self, command):
        pass

    do_wait = do_ring_reset = do_enumerate = do_stalls = do_read_core = do_through = do_nothing

    # --------------------------------------------------------------------------
    #  Timing margins of applies
    # --------------------------------------------------------------------------

    def check_margins(self):
        """An apply named while its CTU is already queued needs enough CTU time ahead."""
        cycles = {(r.phase, r.sequence): r.model.cycles + 256 for r in self.results}
        for number, phase, target, done, writes in self.margins:
            margin = sum(cycles.get((phase, s), 0) for s in range(done + 1, target))
            needed = 500 * writes + 1000
            if margin < needed:
                self.lint.append("script line %d: apply at %d has %d cycles of margin, needs %d"
                                 % (number, target, margin, needed))


# ------------------------------------------------------------------------------
#  Case files
# ------------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle
                if line.split("//")[0].strip()]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def load_case(folder):
    files = {}
    for name in ("map.hex", "source.hex", "script.hex"):
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            raise CaseError("%s is missing" % path)
        files[name] = read_hex(path)
    script = [Command.decode(value) for value in files["script.hex"]]
    return files["map.hex"], files["source.hex"], script


def run_case(folder, trace_index=None):
    map_words, sources, script = load_case(folder)
    return CaseModel(map_words, sources, trace_index).run(script)

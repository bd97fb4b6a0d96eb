# ==============================================================================
#  generate.py : test case generator for the testbench runs
# ==============================================================================

import argparse
import math
import os
import random
import sys

from model import ctu, system
from model.ctu import NONE, QUAD, HOR, VER, BELOW
from model.predict import ANGLES
from model.system import Command, REGISTER_INDEX as REG

# Ring OP codes of write and read frames
OP_WRITE, OP_READ = 1, 2

# The model reads the luma choice only of nodes in the luma tree, so a legal
# map never sets MAP_ERROR. Set this to False to mask MAP_ERROR in reads that
# expect it clear, should the choice of every node be read instead.
CHECK_MAP_ERROR_CLEAR = True


# ------------------------------------------------------------------------------
#  Luma trees
# ------------------------------------------------------------------------------

def legal_splits(node):
    x0, y0, w, h, q, b = node
    splits = []
    if b == 0 and w == h and w >= 8:
        splits.append(QUAD)
    if h >= 8:
        splits.append(HOR)
    if w >= 8:
        splits.append(VER)
    return splits


def grow(node, dirs, split_of, mode_of, leaves):
    split = split_of(node)
    if split in (NONE, BELOW):
        leaves.append((node, dirs, split == BELOW, mode_of(node)))
        return
    if split not in legal_splits(node):
        raise ValueError("illegal luma split %s at %s" % (split, node))
    for child in ctu.children(node, split):
        child_dirs = dirs | (1 << node[5]) if split == VER else dirs
        grow(child, child_dirs, split_of, mode_of, leaves)


def luma_tree(split_of, mode_of):
    leaves = []
    for child in ctu.children((0, 0, 64, 64, 0, 0), QUAD):
        grow(child, 0, split_of, mode_of, leaves)
    return leaves


def tree_words(leaves):
    words = [None] * 256
    for node, dirs, below, mode in leaves:
        x0, y0, w, h, q, b = node
        word = system.map_word(q, b, dirs, int(below), mode)
        for uy in range(y0 // 4, (y0 + h) // 4):
            for ux in range(x0 // 4, (x0 + w) // 4):
                words[16 * uy + ux] = word
    assert None not in words
    return words


def random_splits(rng, leaf_by_size, below=0.2, binary=0.5):
    """leaf_by_size maps w*h to the chance that a node stays a luma leaf."""

    def split_of(node):
        x0, y0, w, h, q, b = node
        options = legal_splits(node)
        if not options or rng.random() < leaf_by_size.get(w * h, 0.5):
            if (w == 4 or h == 4) and rng.random() < below:
                return BELOW
            return NONE
        if QUAD in options and rng.random() >= binary:
            return QUAD
        binaries = [split for split in options if split != QUAD]
        return rng.choice(binaries) if binaries else QUAD

    return split_of


def fixed_splits(table, default=NONE):
    """table maps (x0, y0, w, h) to a split."""
    return lambda node: table.get(node[:4], default)


# ------------------------------------------------------------------------------
#  Sources
# ------------------------------------------------------------------------------

KINDS = ("noise", "flat", "gradient", "texture", "linear")


def clip(value):
    return 0 if value < 0 else (1023 if value > 1023 else int(value))


class Content:
    """Per-tile source content of one CTU and the luma modes that go with it."""

    def __init__(self, rng, weights=None, tile=16, texture_mode=None):
        self.rng = rng
        self.tile = tile
        weights = weights or {"noise": 2, "flat": 1, "gradient": 2, "texture": 2, "linear": 2}
        kinds = [kind for kind in KINDS for _ in range(weights.get(kind, 0))]
        count = 64 // tile
        self.kinds = [[rng.choice(kinds) for _ in range(count)] for _ in range(count)]
        self.texture_mode = texture_mode or rng.choice(
            [rng.randrange(2, 67), 2, 18, 34, 50, 66, rng.randrange(60, 67)])
        self.period = rng.uniform(5.0, 14.0)
        self.amplitude = rng.uniform(120, 380)
        self.gradient = [(rng.randrange(100, 900), rng.uniform(-9, 9), rng.uniform(-9, 9))
                         for _ in range(3)]
        self.flat = [rng.randrange(1024) for _ in range(3)]
        self.slopes = [(rng.uniform(-1.4, 1.4), rng.uniform(-200, 700)) for _ in range(2)]
        self.noise = [(rng.randrange(0, 500), rng.randrange(520, 1024)) for _ in range(3)]

    def kind_at(self, x, y):
        return self.kinds[y // self.tile][x // self.tile]

    def mode_of(self, node):
        x0, y0, w, h = node[:4]
        if self.kind_at(x0 + w // 2, y0 + h // 2) == "texture":
            if self.rng.random() < 0.85:
                return self.texture_mode
        return self.rng.randrange(0, 67)

    def texture(self, x, y, phase):
        angle = ANGLES[self.texture_mode]
        if self.texture_mode >= 34:
            t = 32 * x + angle * y
        else:
            t = 32 * y + angle * x
        return 512 + self.amplitude * math.sin(2 * math.pi * t / (32 * self.period) + phase)

    def planes(self):
        rng = self.rng
        planes = [[0] * 4096 for _ in range(3)]
        for y in range(64):
            for x in range(64):
                kind = self.kind_at(x, y)
                index = 64 * y + x
                if kind == "linear":
                    luma = clip(512 + 300 * math.sin(x * 0.9 + y * 0.4) + rng.randrange(-150, 150))
                    planes[2][index] = luma
                    for plane in (0, 1):
                        slope, offset = self.slopes[plane]
                        planes[plane][index] = clip(slope * luma + offset + rng.randrange(-2, 3))
                    continue
                for plane in range(3):
                    if kind == "noise":
                        low, high = self.noise[plane]
                        value = rng.randrange(low, high)
                    elif kind == "flat":
                        value = self.flat[plane]
                    elif kind == "gradient":
                        base, gx, gy = self.gradient[plane]
                        value = base + gx * x + gy * y + rng.randrange(-1, 2)
                    else:
                        value = self.texture(x, y, 1.3 * plane) + rng.randrange(-2, 3)
                    planes[plane][index] = clip(value)
        return planes


def flat_planes(values=(512, 300, 700)):
    return [[value] * 4096 for value in values]


# ------------------------------------------------------------------------------
#  Case builder
# ------------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.map_words = []
        self.sources = []
        self.script = []
        self.mapped = 0
        self.shadow = system.RegisterFile().shadow
        self.command("ENUMERATE")

    def command(self, name, **args):
        self.script.append(Command(name, **args))

    def source(self, planes):
        self.sources.extend(system.planes_to_lines(planes))
        return len(self.sources) // system.SOURCE_LINES - 1

    def send(self, words):
        first = len(self.map_words)
        self.map_words.extend(words)
        self.command("MAP", count=len(words), first=first)

    def ctu(self, words, planes, pic_start=False, fill=True):
        """Fills the slot and sends one CTU. Returns its sequence number.

        planes may also be the index of a source CTU already in source.hex.
        """
        words = list(words)
        words[0] |= system.CTU_START | (system.PIC_START if pic_start else 0)
        sequence = self.mapped
        if fill:
            source = planes if isinstance(planes, int) else self.source(planes)
            self.command("FILL", sequence=sequence, source=source)
        self.send(words)
        self.mapped += 1
        return sequence

    def write(self, register, data):
        self.command("WRITE", register=register, data=data)
        if register < 16:
            self.shadow[register] = None

    def read(self, register, mask=0xFFFF):
        self.command("READ", register=register, mask=mask, expected=0)

    def wait_dec(self, count=None):
        self.command("WAIT_DEC", count=self.mapped if count is None else count)

    def wait(self, cycles):
        self.command("WAIT", count=cycles)

    def configure(self, values, target=None):
        """Writes a register set and applies it at the next CTU mapped.

        All CTUs mapped so far are waited for first, so that the writes land
        between the previous CTU and the target.
        """
        if self.mapped:
            self.wait_dec()
        for name, value in values.items():
            if self.shadow[REG[name]] != value or name == "BOUND":
                self.write(REG[name], value)
                self.shadow[REG[name]] = value
        self.write(REG["APPLY_INDEX"], self.mapped if target is None else target)

    def check_status(self):
        self.wait_dec()
        self.read(REG["STATUS"], 0xF)
        self.write(REG["STATUS"], 0xF)

    def reset_phase(self):
        self.mapped = 0
        self.shadow = system.RegisterFile().shadow

    def end(self):
        self.command("END")

    # --------------------------------------------------------------------------
    #  Expected reads and files
    # --------------------------------------------------------------------------

    def model(self):
        return system.CaseModel(self.map_words, self.sources).run(self.script)

    def finish(self, folder):
        first = self.model()
        for number, value in first.reads:
            command = self.script[number]
            if command.name == "ENUMERATE_READ":
                self.script[number] = Command(command.name, **dict(command.args, expected=value))
                continue
            mask = command["mask"]
            if (command["register"] == REG["STATUS"] and not value & system.MAP_ERROR
                    and not CHECK_MAP_ERROR_CLEAR):
                mask &= ~system.MAP_ERROR
            self.script[number] = Command("READ", register=command["register"], mask=mask,
                                          expected=value & mask)
        result = self.model()
        if result.lint:
            raise system.CaseError("%s: %s" % (self.name, "; ".join(result.lint)))

        os.makedirs(folder, exist_ok=True)
        system.write_hex(os.path.join(folder, "map.hex"), self.map_words, 8)
        system.write_hex(os.path.join(folder, "source.hex"), self.sources, 40)
        system.write_hex(os.path.join(folder, "expect.hex"), result.expect, 10)
        system.write_hex(os.path.join(folder, "script.hex"),
                         [command.encode() for command in self.script], 16)

        check = system.run_case(folder)
        if check.expect != result.expect or check.lint:
            raise system.CaseError("%s: rereading the files gives other words" % self.name)
        return result


def picture_registers(width, height):
    """Chroma picture size to PIC_WIDTH and PIC_HEIGHT (luma samples / 8)."""
    return {"PIC_WIDTH": width // 4, "PIC_HEIGHT": height // 4}


def cheap_tree(rng, content, big_leaf=0.55):
    """Mostly 32x32 and 16x16 luma leaves, with some deep corners."""
    return luma_tree(random_splits(rng, {1024: big_leaf, 512: 0.6, 256: 0.6, 128: 0.4,
                                         64: 0.4, 32: 0.5, 16: 1.0}), content.mode_of)


def full_tree(rng, content):
    return luma_tree(random_splits(rng, {1024: 0.1, 512: 0.3, 256: 0.35, 128: 0.35,
                                         64: 0.4, 32: 0.5, 16: 1.0}), content.mode_of)


def random_registers(rng):
    return {"LAMBDA": rng.choice([1, 4, 9, 16, 30, 64]),
            "PRICE_PLANAR": rng.randrange(0, 6), "PRICE_DC": rng.randrange(0, 6),
            "PRICE_DM": rng.randrange(0, 6), "PRICE_LM": rng.randrange(0, 6),
            "FLAG_INH_NONE": rng.randrange(0, 4), "FLAG_INH_QUAD": rng.randrange(0, 5),
            "FLAG_INH_HOR": rng.randrange(0, 5), "FLAG_INH_VER": rng.randrange(0, 5),
            "FLAG_NEW_NONE": rng.randrange(0, 6), "FLAG_NEW_QUAD": rng.randrange(1, 8),
            "FLAG_NEW_HOR": rng.randrange(1, 8), "FLAG_NEW_VER": rng.randrange(1, 8)}


# ------------------------------------------------------------------------------
#  workload
# ------------------------------------------------------------------------------

def case_workload(case):
    rng = case.rng
    values = {"BOUND": 4}
    values.update(picture_registers(192, 128))
    case.configure(values)
    for index in range(5):
        content = Content(rng)
        deep = random_splits(rng, {256: 0.3, 128: 0.4, 64: 0.4, 32: 0.5, 16: 1.0})

        def split_of(node, deep=deep):
            return QUAD if node[2] == 32 else deep(node)

        case.ctu(tree_words(luma_tree(split_of, content.mode_of)), content.planes(),
                 pic_start=index == 0)
    case.end()


# ------------------------------------------------------------------------------
#  random
# ------------------------------------------------------------------------------

def case_random(case):
    rng = case.rng
    for index in range(8):
        values = {"BOUND": rng.randrange(4, 9)}
        if index == 0:
            values.update(picture_registers(256, 128))
        if index % 3 == 1:
            values.update(random_registers(rng))
        case.configure(values)
        content = Content(rng)
        tree = cheap_tree(rng, content, big_leaf=0.45) if values["BOUND"] < 6 \
            else full_tree(rng, content)
        case.ctu(tree_words(tree), content.planes(), pic_start=index == 0)
    case.check_status()
    case.end()


# ------------------------------------------------------------------------------
#  bounds
# ------------------------------------------------------------------------------

def bounds_tree(corner_mode):
    """Quadrant 0 is a chain of binary splits down to 4x4."""
    table = {(0, 0, 32, 32): VER, (0, 0, 16, 32): HOR, (0, 0, 16, 16): VER,
             (0, 0, 8, 16): HOR, (0, 0, 8, 8): VER, (0, 0, 4, 8): HOR,
             (32, 0, 32, 32): HOR, (32, 0, 32, 16): VER, (48, 0, 16, 16): VER}
    return luma_tree(fixed_splits(table), corner_mode)


def case_bounds(case):
    rng = case.rng
    for value in range(16):
        values = {"BOUND": value}
        if value == 0:
            values.update(picture_registers(256, 32))
        case.configure(values)
        case.read(REG["BOUND"])
        if value in (0, 3, 4, 8, 9, 15):
            case.read(REG["STATUS"], 0xF)
            case.write(REG["STATUS"], 0xF)
        content = Content(rng)
        case.ctu(tree_words(bounds_tree(content.mode_of)), content.planes(),
                 pic_start=value % 4 == 0)
    case.check_status()
    case.end()


# ------------------------------------------------------------------------------
#  edges
# ------------------------------------------------------------------------------

def edge_tree(rng, content, right, bottom, follow):
    """A luma tree over a CTU cut at (right, bottom). With follow set, the luma
    tree splits at the picture edge as an encoder must."""
    base = random_splits(rng, {1024: 0.3, 512: 0.4, 256: 0.5, 128: 0.5, 64: 0.5,
                               32: 0.6, 16: 1.0})

    def split_of(node):
        x0, y0, w, h = node[:4]
        if follow and (x0 + w > right or y0 + h > bottom) and x0 < right and y0 < bottom:
            cross_right, cross_bottom = x0 + w > right, y0 + h > bottom
            if cross_right and cross_bottom:
                return QUAD if node[5] == 0 else HOR
            return HOR if cross_bottom else VER
        return base(node)

    return luma_tree(split_of, content.mode_of)


def case_edges(case):
    rng = case.rng
    pictures = [(100, 120, 4, 6), (84, 76, 6, 5)]
    first = True
    for width, height, bound, extra in pictures:
        values = {"BOUND": bound}
        values.update(picture_registers(width, height))
        case.configure(values)
        columns, rows = (width + 63) // 64, (height + 63) // 64
        for index in range(columns * rows + (1 if extra == 5 else 0)):
            cx, cy = index % columns, index // columns
            content = Content(rng)
            tree = edge_tree(rng, content, width - 64 * cx, height - 64 * cy,
                             follow=(index + extra) % 2 == 0)
            case.ctu(tree_words(tree), content.planes(), pic_start=index == 0)
        if first:
            case.check_status()
            first = False

    # 4096 luma samples wide, a second CTU row of 8 lines
    values = {"BOUND": 8}
    values.update(picture_registers(2048, 72))
    case.configure(values)
    # four source CTUs take turns to keep source.hex small
    pool = []
    for index in range(64):
        content = Content(rng, weights={"noise": 1, "gradient": 2, "texture": 1, "linear": 1},
                          tile=32)
        if len(pool) < 4:
            pool.append(case.source(content.planes()))
        if index < 32:
            table = {}
            if index % 8 == 3:
                table = {(32, 32, 32, 32): QUAD}
        elif index % 2:
            table = {(0, 0, 32, 32): HOR, (0, 0, 32, 16): HOR,
                     (32, 0, 32, 32): HOR, (32, 0, 32, 16): HOR}
        else:
            table = {(32, 0, 32, 32): HOR, (32, 0, 32, 16): HOR}
        tree = luma_tree(fixed_splits(table), content.mode_of)
        case.ctu(tree_words(tree), pool[index % 4], pic_start=index == 0)
    case.check_status()

    # a size of 0 is used as 1, so the picture is a single 4x4 node
    case.configure(picture_registers(0, 0))
    case.read(REG["PIC_WIDTH"])
    case.read(REG["PIC_HEIGHT"])
    content = Content(rng)
    case.ctu(tree_words(cheap_tree(rng, content)), content.planes(), pic_start=True)
    case.check_status()
    case.end()


# ------------------------------------------------------------------------------
#  stalls
# ------------------------------------------------------------------------------

def case_stalls(case):
    rng = case.rng
    case.command("STALLS", east=40, west=30)
    values = {"BOUND": 5}
    values.update(picture_registers(192, 128))
    case.configure(values)
    for index in range(6):
        if index == 3:
            case.configure({"BOUND": 7, "LAMBDA": 9})
        content = Content(rng)
        case.ctu(tree_words(cheap_tree(rng, content)), content.planes(), pic_start=index == 0)
    case.command("STALLS", east=75, west=0)
    for index in range(6, 8):
        content = Content(rng)
        case.ctu(tree_words(cheap_tree(rng, content, big_leaf=0.7)), content.planes())
    case.check_status()
    case.end()


# ------------------------------------------------------------------------------
#  ring
# ------------------------------------------------------------------------------

def case_ring(case):
    rng = case.rng
    values = {"BOUND": 6, "LAMBDA": 12}
    values.update(picture_registers(256, 192))
    case.configure(values)

    def cheap_ctu(index):
        content = Content(rng)
        case.ctu(tree_words(cheap_tree(rng, content, big_leaf=0.75)), content.planes(),
                 pic_start=index == 0)

    for index in range(4):
        cheap_ctu(index)

    # register edges while CTUs run
    case.wait_dec(1)
    case.wait(rng.randrange(100, 1500))
    case.write(REG["PRICE_DC"], 0x1FF)
    case.read(REG["PRICE_DC"])
    case.write(REG["APPLIED_SEQ"], 0x1234)
    case.write(REG["SEQUENCE"], 0x4321)
    case.write(0x14, 0xFFFF)
    case.read(0x14)
    case.read(0x1F)
    case.read(REG["APPLY_INDEX"])
    for name, value in random_registers(rng).items():
        case.write(REG[name], value)
    case.write(REG["BOUND"], 5)
    case.write(REG["APPLY_INDEX"], 4)
    for index in range(4, 8):
        cheap_ctu(index)
    case.wait_dec()
    case.read(REG["STATUS"], 0xF)
    case.read(REG["APPLIED_SEQ"])
    case.read(REG["SEQUENCE"])
    case.write(REG["STATUS"], 0xF)
    case.read(REG["STATUS"], 0xF)

    # an apply named for a CTU that is already queued
    for index in range(8, 12):
        cheap_ctu(index)
    case.wait_dec(8)
    case.wait(rng.randrange(50, 400))
    case.write(REG["LAMBDA"], 40)
    case.write(REG["BOUND"], 4)
    case.write(REG["APPLY_INDEX"], 11)
    case.wait_dec()
    case.read(REG["APPLIED_SEQ"])
    case.read(REG["STATUS"], 0xF)
    case.read(REG["LAMBDA"])
    case.end()


# ------------------------------------------------------------------------------
#  core_reset
# ------------------------------------------------------------------------------

def case_core_reset(case):
    rng = case.rng
    values = {"BOUND": 5, "LAMBDA": 25}
    values.update(picture_registers(192, 128))
    case.configure(values)
    for index in range(6):
        content = Content(rng)
        case.ctu(tree_words(cheap_tree(rng, content)), content.planes(), pic_start=index == 0)
    case.wait_dec(2)
    case.wait(900)
    case.command("READ_CORE", register=REG["LAMBDA"])
    case.command("CORE_RESET", count=40)
    case.reset_phase()

    # the next phase starts at a picture start with the reset registers
    content = Content(rng)
    case.ctu(tree_words(cheap_tree(rng, content)), content.planes(), pic_start=True)
    case.read(REG["LAMBDA"])
    case.read(REG["APPLY_INDEX"])
    content = Content(rng)
    case.ctu(tree_words(cheap_tree(rng, content)), content.planes())
    case.check_status()
    case.configure({"BOUND": 8, "LAMBDA": 3})
    for index in range(2):
        content = Content(rng)
        case.ctu(tree_words(cheap_tree(rng, content)), content.planes())
    case.check_status()

    # a reset while idle, then the tail of an old CTU before the picture start
    case.command("CORE_RESET", count=25)
    case.reset_phase()
    content = Content(rng)
    case.command("FILL", sequence=0, source=case.source(content.planes()))
    stray = tree_words(cheap_tree(rng, Content(rng)))[:12]
    stray[0] |= system.CTU_START
    stray[5] |= system.PIC_START
    case.send(stray)
    case.ctu(tree_words(cheap_tree(rng, content, big_leaf=0.8)), None, pic_start=True,
             fill=False)
    case.check_status()

    # a reset that lands while the handshake of a completed write is still open
    case.command("WRITE_RESET", register=REG["LAMBDA"], data=0x3C5A, count=4)
    case.reset_phase()
    case.read(REG["LAMBDA"])
    case.read(REG["STATUS"], 0xF)

    # accesses whose OP byte arrives 5 or 15 ns after the core reset falls,
    # then resets that fall after OP: writes before CHECK, a read before REG
    # and a write after CHECK but before the clk side performs it
    timings = [(op, offset, count) for op in (OP_WRITE, OP_READ) for offset in (-5, -15)
               for count in (100, 300)]
    timings += [(OP_WRITE, 25, 100), (OP_WRITE, 45, 300), (OP_READ, 5, 300), (OP_WRITE, 52, 100)]
    for op, offset, count in timings:
        case.command("ACCESS_RESET", op=op, register=REG["LAMBDA"], data=0x3C5A,
                     offset=offset, count=count)
        case.reset_phase()
        case.read(REG["LAMBDA"])
    case.read(REG["STATUS"], 0xF)
    case.end()


# ------------------------------------------------------------------------------
#  ring_reset
# ------------------------------------------------------------------------------

def case_ring_reset(case):
    rng = case.rng
    values = {"BOUND": 6, "LAMBDA": 20}
    values.update(picture_registers(192, 64))
    case.configure(values)
    for index in range(3):
        content = Content(rng)
        case.ctu(tree_words(cheap_tree(rng, content)), content.planes(), pic_start=index == 0)
    case.wait_dec(1)
    case.command("RING_RESET", count=4)
    case.command("ENUMERATE")
    case.command("THROUGH", register=REG["LAMBDA"], data=0x5A3C)
    case.read(REG["LAMBDA"])
    case.read(REG["BOUND"])
    case.check_status()
    case.read(REG["SEQUENCE"])
    case.configure({"BOUND": 4, "LAMBDA": 7})
    for index in range(2):
        content = Content(rng)
        case.ctu(tree_words(cheap_tree(rng, content, big_leaf=0.8)), content.planes(),
                 pic_start=index == 0)
    case.command("RING_RESET", count=9)
    case.command("ENUMERATE")
    case.read(REG["LAMBDA"])
    case.check_status()

    # a read right behind an enumerate frame, to the new address and the old
    for gap in (0, 1):
        for dest in (0x3C, 0x00):
            case.command("ENUMERATE_READ", address=0x3C, dest=dest, register=REG["LAMBDA"],
                         gap=gap, expected=0)
    case.read(REG["LAMBDA"])

    # core resets that end just after OP
    # Only the node's refusal at OP stops these accesses, because the clk side
    # has left reset before the read is requested at REG or the write at CHECK.
    for op, count in ((OP_WRITE, 40), (OP_WRITE, 50), (OP_READ, 40)):
        case.command("ACCESS_RESET", op=op, register=REG["LAMBDA"], data=0x3C5A,
                     offset=-35, count=count)
        case.reset_phase()
        case.read(REG["LAMBDA"])
    case.end()


# ------------------------------------------------------------------------------
#  saturation
# ------------------------------------------------------------------------------

def case_saturation(case):
    rng = case.rng
    full = {name: 255 for name in ("PRICE_PLANAR", "PRICE_DC", "PRICE_DM", "PRICE_LM",
                                   "FLAG_INH_NONE", "FLAG_INH_QUAD", "FLAG_INH_HOR",
                                   "FLAG_INH_VER", "FLAG_NEW_NONE", "FLAG_NEW_QUAD",
                                   "FLAG_NEW_HOR", "FLAG_NEW_VER")}
    full["LAMBDA"] = 0xFFFF
    sets = [dict(full, BOUND=6),
            dict(full, BOUND=5, PRICE_DM=0, PRICE_LM=0, FLAG_NEW_NONE=0, FLAG_NEW_HOR=0),
            dict(full, BOUND=7, PRICE_PLANAR=0, PRICE_DC=1, FLAG_INH_NONE=0, FLAG_NEW_NONE=0,
                 FLAG_INH_QUAD=0, FLAG_NEW_VER=1),
            dict(full, BOUND=4, LAMBDA=200, PRICE_PLANAR=0, PRICE_DC=0, PRICE_DM=0,
                 PRICE_LM=0, FLAG_INH_NONE=0, FLAG_NEW_NONE=0)]
    for index, values in enumerate(sets):
        if index == 0:
            values = dict(values, **picture_registers(128, 128))
        case.configure(values)
        content = Content(rng, weights={"noise": 4, "texture": 1, "gradient": 1, "linear": 1})
        if index == 3:
            content.noise = [(0, 60), (960, 1024), (0, 1024)]
        tree = cheap_tree(rng, content, big_leaf=0.5)
        case.ctu(tree_words(tree), content.planes(), pic_start=index == 0)
    case.check_status()
    case.end()


# ------------------------------------------------------------------------------
#  directed
# ------------------------------------------------------------------------------

def dr1_tree(content, order):
    """Quadrants 0 and 3 split VER then HOR, quadrants 1 and 2 HOR then VER, or
    the other way round with order 1. Below 16x16, a few extra splits."""
    table = {}
    for index, (qx, qy) in enumerate(((0, 0), (32, 0), (0, 32), (32, 32))):
        first = VER if (index in (0, 3)) != bool(order) else HOR
        table[(qx, qy, 32, 32)] = first
        if first == VER:
            table[(qx, qy, 16, 32)] = HOR
            table[(qx + 16, qy, 16, 32)] = HOR
        else:
            table[(qx, qy, 32, 16)] = VER
            table[(qx, qy + 16, 32, 16)] = VER
    table[(16, 16, 16, 16)] = VER
    table[(32, 0, 16, 16)] = HOR
    return luma_tree(fixed_splits(table), content.mode_of)


def dr2_tree(rng):
    """Rectangular shapes with DM modes near 66 and planar or DC luma."""
    modes = [0, 1, 66, 65, 64, 63, 62, 2, 3, 34]
    table = {(0, 0, 32, 32): HOR, (0, 0, 32, 16): VER, (0, 16, 32, 16): HOR,
             (0, 16, 32, 8): VER, (0, 24, 32, 8): VER,
             (32, 0, 32, 32): VER, (32, 0, 16, 32): VER, (48, 0, 16, 32): HOR,
             (48, 16, 16, 16): HOR,
             (0, 32, 32, 32): QUAD, (0, 32, 16, 16): HOR, (16, 32, 16, 16): VER,
             (0, 48, 16, 16): VER, (0, 48, 8, 16): HOR,
             (32, 32, 32, 32): VER, (32, 32, 16, 32): HOR}
    return luma_tree(fixed_splits(table), lambda node: rng.choice(modes))


def dr3_tree(content):
    """Binary splits down from 32x32, so copied binary splits lie above the bound."""
    table = {(0, 0, 32, 32): HOR, (0, 0, 32, 16): HOR, (0, 0, 32, 8): VER,
             (0, 0, 16, 8): VER, (0, 0, 8, 8): HOR, (16, 0, 16, 8): HOR,
             (0, 16, 32, 16): VER, (0, 16, 16, 16): VER, (16, 16, 16, 16): HOR,
             (32, 0, 32, 32): VER, (32, 0, 16, 32): VER, (32, 0, 8, 32): HOR,
             (48, 0, 16, 32): HOR, (48, 0, 16, 16): HOR, (48, 0, 16, 8): VER,
             (0, 32, 32, 32): HOR, (0, 32, 32, 16): VER,
             (32, 32, 32, 32): VER, (48, 32, 16, 32): HOR}
    return luma_tree(fixed_splits(table), content.mode_of)


def dr4_tree(content):
    """16x4 and 4x16 luma nodes, some split further, some split below units."""
    table = {(0, 0, 32, 32): QUAD, (0, 0, 16, 16): HOR, (0, 0, 16, 8): HOR,
             (0, 8, 16, 8): HOR, (0, 4, 16, 4): VER, (0, 4, 8, 4): VER,
             (16, 0, 16, 16): VER, (16, 0, 8, 16): VER, (24, 0, 8, 16): VER,
             (28, 0, 4, 16): HOR,
             (32, 0, 32, 32): QUAD, (32, 0, 16, 16): VER, (32, 0, 8, 16): VER,
             (40, 0, 8, 16): VER, (48, 16, 16, 16): HOR, (48, 16, 16, 8): HOR}
    below = {(0, 0, 16, 4), (16, 0, 4, 16), (40, 0, 4, 16), (48, 20, 16, 4)}

    def split_of(node):
        if node[:4] in below:
            return BELOW
        return table.get(node[:4], NONE)

    return luma_tree(split_of, content.mode_of)


def override(words, unit, **fields):
    current = ctu.word_fields(words[unit])
    current.update(fields)
    words[unit] = system.map_word(current["q"], current["b"], current["dir"], current["below"],
                                  current["mode"])


def case_directed(case):
    rng = case.rng
    values = {"BOUND": 4}
    values.update(picture_registers(128, 1080))
    case.configure(values)

    def send(words, planes=None, pic_start=False):
        if planes is None:
            planes = Content(rng).planes()
        case.ctu(words, planes, pic_start=pic_start)

    # DR-1: both luma orders at B = 4 and 5
    first = True
    for bound in (4, 5):
        if not first:
            case.configure({"BOUND": bound})
        for order in (0, 1):
            content = Content(rng)
            send(tree_words(dr1_tree(content, order)), content.planes(), pic_start=first)
            first = False

    # DR-2: DM modes near 66 and planar luma
    for bound in (6, 8):
        case.configure({"BOUND": bound})
        content = Content(rng, weights={"texture": 3, "gradient": 1, "noise": 1},
                          texture_mode=66 if bound == 6 else 63)
        send(tree_words(dr2_tree(rng)), content.planes())

    # DR-3: binary splits above the bound
    for bound in (6, 7):
        case.configure({"BOUND": bound})
        content = Content(rng)
        send(tree_words(dr3_tree(content)), content.planes())

    # DR-4: 16x4 and 4x16 luma at B = 7 and 8
    content = Content(rng)
    words = tree_words(dr4_tree(content))
    planes = content.planes()
    for bound in (7, 8):
        case.configure({"BOUND": bound})
        send(words, planes)

    # every 16x16 split HOR twice, then VER twice, so that the luma choice of
    # each 16x4 or 4x16 node is read from its own unit
    deep_rng = random.Random(1012)
    for split in (HOR, VER):
        content = Content(deep_rng)
        table = {}
        for qy in range(0, 64, 32):
            for qx in range(0, 64, 32):
                table[(qx, qy, 32, 32)] = QUAD
        for y in range(0, 64, 16):
            for x in range(0, 64, 16):
                table[(x, y, 16, 16)] = split
                if split == HOR:
                    table[(x, y, 16, 8)] = table[(x, y + 8, 16, 8)] = HOR
                else:
                    table[(x, y, 8, 16)] = table[(x + 8, y, 8, 16)] = VER
        send(tree_words(luma_tree(fixed_splits(table), content.mode_of)), content.planes())
    case.check_status()

    # ties: flat source, equal prices, free flags
    case.configure({"BOUND": 6, "PRICE_PLANAR": 1, "PRICE_DC": 1, "PRICE_DM": 1, "PRICE_LM": 1,
                    "FLAG_INH_NONE": 0, "FLAG_INH_QUAD": 0, "FLAG_INH_HOR": 0, "FLAG_INH_VER": 0,
                    "FLAG_NEW_NONE": 0, "FLAG_NEW_QUAD": 0, "FLAG_NEW_HOR": 0, "FLAG_NEW_VER": 0})
    content = Content(rng)
    send(tree_words(cheap_tree(rng, content, big_leaf=0.3)), flat_planes())

    # malformed words, one rule per CTU, each at a node of the luma tree
    case.configure({"BOUND": 6, "PRICE_PLANAR": 2, "PRICE_DC": 3, "PRICE_DM": 1, "PRICE_LM": 3,
                    "FLAG_INH_NONE": 1, "FLAG_INH_QUAD": 2, "FLAG_INH_HOR": 2, "FLAG_INH_VER": 2,
                    "FLAG_NEW_NONE": 2, "FLAG_NEW_QUAD": 4, "FLAG_NEW_HOR": 4, "FLAG_NEW_VER": 4})
    leaf = {(0, 0, 32, 32): NONE, (32, 0, 32, 32): VER, (0, 32, 32, 32): QUAD,
            (32, 32, 32, 32): NONE}
    for rule in ("depth", "quad_after_binary", "shallow", "binary_short", "mode"):
        content = Content(rng)
        words = tree_words(luma_tree(fixed_splits(leaf), content.mode_of))
        if rule == "depth":
            override(words, 0, q=4, b=1)
        elif rule == "quad_after_binary":
            override(words, 12, q=2, b=0)
        elif rule == "shallow":
            override(words, 16 * 8 + 4, q=1, b=0)
        elif rule == "binary_short":
            override(words, 12, q=1, b=0)
        else:
            override(words, 16 * 12 + 12, mode=100)
        if rule == "depth":
            case.check_status()
        send(words, content.planes())
        case.check_status()

    # a misplaced ctu_start, a stray pic_start and a word without ctu_start
    content = Content(rng)
    broken = tree_words(cheap_tree(rng, content))
    broken[0] |= system.CTU_START
    case.command("FILL", sequence=case.mapped, source=case.source(content.planes()))
    case.send(broken[:100])
    content = Content(rng)
    send(tree_words(cheap_tree(rng, content, big_leaf=0.8)), content.planes())
    broken[50] |= system.PIC_START
    case.check_status()
    case.command("FILL", sequence=case.mapped, source=case.source(content.planes()))
    case.send(broken)
    content = Content(rng)
    send(tree_words(cheap_tree(rng, content, big_leaf=0.8)), content.planes())
    case.check_status()
    case.send(broken[1:4])
    content = Content(rng)
    send(tree_words(cheap_tree(rng, content, big_leaf=0.8)), content.planes())
    case.check_status()

    # A pic_start flag without ctu_start outside the search for a picture is
    # a framing error on its own, with no other error in the same check: a
    # lone such word between two CTUs, such a word at word 50 of a CTU that
    # is followed by 206 more words, enough to complete the CTU if the word
    # were dropped without ending it, and such a word while the words of a
    # broken CTU are dropped, after STATUS has been cleared. The clear is
    # written once the CTU ahead of the error word has sent its total word,
    # thousands of cycles after the loader has taken the error word.
    stray = tree_words(cheap_tree(rng, Content(rng)))
    case.send([stray[7] | system.PIC_START])
    content = Content(rng)
    send(tree_words(cheap_tree(rng, content, big_leaf=0.8)), content.planes())
    case.check_status()

    content = Content(rng)
    case.command("FILL", sequence=case.mapped, source=case.source(content.planes()))
    long = tree_words(cheap_tree(rng, content)) + [stray[9]]
    long[0] |= system.CTU_START
    long[50] |= system.PIC_START
    case.send(long)
    content = Content(rng)
    send(tree_words(cheap_tree(rng, content, big_leaf=0.8)), content.planes())
    case.check_status()

    content = Content(rng)
    send(tree_words(cheap_tree(rng, content, big_leaf=0.8)), content.planes())
    case.send([stray[11]])
    case.wait_dec()
    case.write(REG["STATUS"], 0xF)
    case.send([stray[13] | system.PIC_START])
    content = Content(rng)
    send(tree_words(cheap_tree(rng, content, big_leaf=0.8)), content.planes())
    case.check_status()
    case.end()


# ------------------------------------------------------------------------------
#  pictures
# ------------------------------------------------------------------------------

def case_pictures(case):
    rng = case.rng
    values = {"BOUND": 6}
    values.update(picture_registers(192, 32))
    case.configure(values)

    def cheap_ctu(pic_start, late=0):
        content = Content(rng)
        words = tree_words(cheap_tree(rng, content, big_leaf=0.7))
        if late:
            case.wait(late)
        case.ctu(words, content.planes(), pic_start=pic_start)

    for picture in range(3):
        for index in range(3):
            late = 2000 if (picture, index) in ((1, 0), (2, 1)) else 0
            cheap_ctu(index == 0, late)
    cheap_ctu(False)
    case.check_status()

    values = {"BOUND": 7}
    values.update(picture_registers(64, 64))
    case.configure(values)
    cheap_ctu(True)
    case.configure(picture_registers(320, 32))
    for index in range(5):
        cheap_ctu(index == 0, 1500 if index == 3 else 0)
    case.check_status()

    # one CTU row, then CTUs below it until the row count saturates at 127
    case.configure(picture_registers(64, 32))
    content = Content(rng)
    words = tree_words(cheap_tree(rng, content, big_leaf=0.7))
    source = case.source(content.planes())
    for index in range(130):
        case.ctu(words, source, pic_start=index == 0)
    case.check_status()
    case.end()


# ------------------------------------------------------------------------------
#  edge_roots: narrow pictures
# ------------------------------------------------------------------------------

def narrow_tree(mode_of):
    """Quadrants split VER, the left 16x32 half of quadrants 0 and 2 a leaf,
    every other column down to 4x32."""
    table = {}
    for y in (0, 32):
        for x in (0, 32):
            table[(x, y, 32, 32)] = VER
        for x in (16, 32, 48):
            table[(x, y, 16, 32)] = VER
        for x in range(16, 64, 8):
            table[(x, y, 8, 32)] = VER
    return luma_tree(fixed_splits(table), mode_of)


def narrow_pictures(case):
    """One-CTU pictures of 24x4 chroma samples. The edge splits give a 16x4
    search root at (0, 0) and then 4x4 search roots at (16, 0) and (20, 0)."""
    rng = case.rng
    values = {"BOUND": 6}
    values.update(picture_registers(24, 4))
    case.configure(values)
    for index in range(8):
        words = tree_words(narrow_tree(lambda node: rng.randrange(0, 67)))
        planes = [[rng.randrange(1024) for _ in range(4096)] for _ in range(3)]
        case.ctu(words, planes, pic_start=True)
    case.check_status()


# ------------------------------------------------------------------------------
#  edge_roots: pictures of 3x3 CTUs
# ------------------------------------------------------------------------------

def edge_roots_tree(rng, right, bottom, mode_of):
    """A random luma tree for a CTU cut at (right, bottom). Binary splits are
    mostly HOR in a CTU cut at the right and VER in one cut at the bottom, so
    that the edge splits break the strip of one unit into 4x4 roots that
    follow larger roots."""
    along = HOR if right < 64 else VER
    stay = {1024: 0.1, 512: 0.2, 256: 0.3, 128: 0.4, 64: 0.5, 32: 0.6, 16: 1.0}

    def split_of(node):
        options = legal_splits(node)
        if not options or rng.random() < stay[node[2] * node[3]]:
            return NONE
        if along in options and rng.random() < 0.7:
            return along
        return rng.choice(options)

    return luma_tree(split_of, mode_of)


def case_edge_roots(case):
    narrow_pictures(case)
    rng = case.rng
    pool = [case.source([[rng.randrange(1024) for _ in range(4096)] for _ in range(3)])
            for _ in range(12)]

    # columns, rows, units in the right and bottom CTUs, BOUND
    pictures = [(3, 3, 5, 13, 6), (3, 3, 13, 5, 5), (3, 3, 1, 9, 6), (3, 3, 9, 1, 5),
                (3, 3, 13, 1, 6), (3, 3, 1, 13, 5), (3, 3, 9, 5, 6), (3, 3, 5, 9, 5)]
    for columns, rows, right, bottom, bound in pictures:
        values = {"BOUND": bound}
        values.update(picture_registers(64 * (columns - 1) + 4 * right,
                                        64 * (rows - 1) + 4 * bottom))
        case.configure(values)
        for index in range(columns * rows):
            width = 4 * right if index % columns == columns - 1 else 64
            height = 4 * bottom if index // columns == rows - 1 else 64
            mode_of = lambda node: rng.randrange(0, 67)
            if width == 64 and height == 64:
                tree = luma_tree(random_splits(rng, {1024: 0.8, 512: 0.6, 256: 0.6}), mode_of)
            else:
                tree = edge_roots_tree(rng, width, height, mode_of)
            case.ctu(tree_words(tree), rng.choice(pool), pic_start=index == 0)
    case.check_status()
    case.end()


# ------------------------------------------------------------------------------
#  Case list and statistics
# ------------------------------------------------------------------------------

CASES = [
    ("workload", case_workload, 101),
    ("random", case_random, 202),
    ("bounds", case_bounds, 303),
    ("edges", case_edges, 404),
    ("stalls", case_stalls, 505),
    ("ring", case_ring, 606),
    ("core_reset", case_core_reset, 707),
    ("ring_reset", case_ring_reset, 808),
    ("saturation", case_saturation, 909),
    ("directed", case_directed, 1010),
    ("pictures", case_pictures, 1111),
    ("edge_roots", case_edge_roots, 1313),
]


# Rough simulated time: a ring frame is taken as 250 clk cycles and every CTU
# as its evaluation plus a full map load, as if none overlapped.
FRAME_CYCLES = 250
CTU_OVERHEAD = 276


def statistics(case, result):
    modes = [0, 0, 0, 0]
    nodes = cycles = 0
    for entry in result.results:
        nodes += entry.model.evaluations
        cycles += entry.model.cycles
        for leaf in entry.model.leaves:
            modes[leaf["mode"]] += 1
    simulated = cycles + CTU_OVERHEAD * len(result.results)
    for command in case.script:
        if command.name in ("WRITE", "READ", "ENUMERATE", "READ_CORE"):
            simulated += FRAME_CYCLES
        elif command.name == "THROUGH":
            simulated += 2 * FRAME_CYCLES
        elif command.name == "ENUMERATE_READ":
            simulated += 3 * FRAME_CYCLES
        elif command.name in ("WRITE_RESET", "ACCESS_RESET"):
            simulated += FRAME_CYCLES + command["count"]
        elif command.name in ("WAIT", "CORE_RESET"):
            simulated += command["count"]
    return len(result.results), nodes, cycles, len(result.expect), simulated, modes


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the Gerenuk-CPE test cases.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*", help="case names")
    args = parser.parse_args(argv)

    print("%-11s %5s %6s %8s %6s %9s   %s" % ("case", "CTUs", "nodes", "cycles", "words",
                                              "simulated", "leaf modes planar/DC/DM/LM"))
    sums = [0, 0, 0, 0, 0]
    for name, builder, seed in CASES:
        if args.only and name not in args.only:
            continue
        case = Case(name, seed)
        builder(case)
        result = case.finish(os.path.join(args.out, name))
        *counts, modes = statistics(case, result)
        for index, value in enumerate(counts):
            sums[index] += value
        print("%-11s %5d %6d %8d %6d %9d   %s" % (name, *counts, "/".join(map(str, modes))))
        sys.stdout.flush()
    print("%-11s %5d %6d %8d %6d %9d" % ("all", *sums))


if __name__ == "__main__":
    main()

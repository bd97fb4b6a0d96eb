# ==============================================================================
#  selftest.py : hand-computed checks of the reference model
# ==============================================================================

import sys

from model import ctu, predict, system
from model.ctu import NONE, QUAD, HOR, VER, BELOW

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(actual, wanted, what):
    if actual != wanted:
        raise AssertionError("%s: model %r, hand %r" % (what, actual, wanted))


def flat_ctu(value, words, settings, cx=0, cy=0, neighbour=None):
    planes = [[value] * 4096 for _ in range(3)]
    return ctu.Ctu(words, planes, cx, cy, settings, neighbour)


def leaf_words(q, b=0, dirs=0, mode=50):
    return [system.map_word(q, b, dirs, 0, mode)] * 256


# ------------------------------------------------------------------------------
#  Prediction and SATD
# ------------------------------------------------------------------------------

@check
def flat_source_dc_satd_zero():
    top, left = [500] * 16, [500] * 16
    prediction = predict.predict_dc(top, left, 8, 8)
    expect(predict.satd([500] * 64, prediction, 8, 8), 0, "SATD of DC on a flat block")


@check
def single_residual_satd():
    # H r H with one residual d puts +-d into all 16 coefficients: (16|d| + 1) >> 1
    for position in (0, 5, 15):
        for d in (1, -7, 1023):
            residual = [0] * 16
            residual[position] = d
            expect(predict.satd_block(residual), 8 * abs(d), "SATD of one residual %d" % d)


@check
def hadamard_of_a_row_pattern():
    # r = [1 1 -1 -1] in every row: T has 16 at a single coefficient, SATD 8
    residual = [1, 1, -1, -1] * 4
    expect(predict.satd_block(residual), 8, "SATD of a Hadamard basis pattern")


@check
def substitution_rules():
    top, left, corner = predict.substitute([None] * 8, [None] * 8)
    expect((top, left, corner), ([512] * 8, [512] * 8, 512), "nothing available")
    top, left, corner = predict.substitute([None, None, 7, 9], [None, None, None, None])
    expect((top, left, corner), ([7, 7, 7, 9], [7] * 4, 7), "first available fills the start")
    top, left, corner = predict.substitute([None] * 4, [1, 2, None, None])
    expect((top, left, corner), ([1] * 4, [1, 2, 2, 2], 1), "left scan runs upward")


@check
def planar_of_constant_references():
    expect(predict.predict_planar([300] * 16, [300] * 16, 8, 8), [300] * 64, "flat planar")


@check
def planar_hand_sample():
    # w = h = 4, top = 0..7, left = 10 x 8: sample (0, 0)
    top, left = list(range(8)), [10] * 8
    v = 3 * top[0] + 1 * left[4]
    u = 3 * left[0] + 1 * top[4]
    expect(predict.predict_planar(top, left, 4, 4)[0], (v * 4 + u * 4 + 16) >> 5, "planar (0,0)")


@check
def dc_shapes():
    top, left = [4] * 8 + [0] * 8, [8] * 8 + [0] * 8
    expect(predict.dc_value(top, left, 8, 8), 6, "DC square")
    expect(predict.dc_value(top, left, 8, 4), 4, "DC wide uses top only")
    expect(predict.dc_value(top, left, 4, 8), 8, "DC tall uses left only")


@check
def angular_pure_directions():
    top = [100 + i for i in range(16)]
    left = [200 + j for j in range(16)]
    vertical = predict.predict_angular(top, left, 50, 8, 8, 50)
    expect(vertical[8 * 3 + 5], top[5], "mode 50 copies top")
    horizontal = predict.predict_angular(top, left, 50, 8, 8, 18)
    expect(horizontal[8 * 3 + 5], left[3], "mode 18 copies left")
    diagonal = predict.predict_angular(top, left, 50, 8, 8, 66)
    expect(diagonal[8 * 2 + 1], top[1 + 2 + 1], "mode 66 reads top[x + y + 1]")
    diagonal = predict.predict_angular(top, left, 50, 8, 8, 2)
    expect(diagonal[8 * 2 + 1], left[1 + 2 + 1], "mode 2 reads left[x + y + 1]")
    mode34 = predict.predict_angular(top, left, 50, 8, 8, 34)
    expect(mode34[0], 50, "mode 34 (0,0) reads the corner")
    expect(mode34[8 * 2], left[1], "mode 34 (0,2) reads left[1]")
    expect(mode34[2], top[1], "mode 34 (2,0) reads top[1]")


@check
def angular_clamps_beyond_2w():
    # 4x16 at mode 66: sample (3, 15) reaches ref[3 + 16 + 1] = ref[20] > 2W = 8
    top = [10 * i for i in range(8)]
    left = [0] * 32
    prediction = predict.predict_angular(top, left, 0, 4, 16, 66)
    expect(prediction[4 * 15 + 3], top[7], "ref beyond 2W holds ref[2W]")


@check
def lm_known_line():
    # C = 2 Y + 10 on four pairs: a = 8, k = 2, b = 10 by hand
    pairs = [(300, 610), (100, 210), (400, 810), (200, 410)]
    expect(predict.lm_parameters(pairs), (8, 2, 10), "LM fit of C = 2Y + 10")
    expect(predict.predict_lm([123], 8, 2, 10), [256], "LM prediction")


@check
def lm_equal_luma_ranks_by_position():
    # all Y equal: diff 0, b is the rounded mean C of list positions 0 and 1
    pairs = [(50, 100), (50, 201), (50, 900), (50, 901)]
    expect(predict.lm_parameters(pairs), (0, 0, 151), "LM with equal luma")
    expect(predict.lm_parameters(None), (0, 0, 512), "LM without neighbours")


@check
def lm_steep_slope_limit():
    # dC large against a small luma step: k would fall below 1
    pairs = [(100, 0), (100, 0), (101, 1000), (101, 1000)]
    a, k, b = predict.lm_parameters(pairs)
    expect((a, k), (15, 1), "LM slope limit")
    expect(b, 0 - ((15 * 100) >> 1), "LM offset at the limit")


# ------------------------------------------------------------------------------
#  Luma choice and map words
# ------------------------------------------------------------------------------

@check
def luma_choice_rules():
    node_q1 = (0, 0, 32, 32, 1, 0)
    node_bin = (0, 0, 16, 32, 1, 1)
    cases = [
        (system.map_word(4, 1), node_q1, (NONE, True), "rule 1"),
        (system.map_word(2, 0), node_bin, (NONE, True), "rule 2"),
        (system.map_word(2, 0), node_q1, (QUAD, False), "rule 3"),
        (system.map_word(1, 0), (0, 0, 16, 16, 2, 0), (NONE, True), "rule 4"),
        (system.map_word(1, 0), node_bin, (NONE, True), "rule 5"),
        (system.map_word(1, 2, dirs=0b10), node_bin, (VER, False), "rule 6 reads dir[b_n]"),
        (system.map_word(1, 2, dirs=0b01), node_bin, (HOR, False), "rule 6 HOR"),
        (system.map_word(1, 1, below=1), node_bin, (BELOW, False), "rule 7"),
        (system.map_word(1, 1), node_bin, (NONE, False), "rule 8"),
    ]
    for word, node, wanted, what in cases:
        expect(ctu.luma_choice(word, node), wanted, what)
    expect(ctu.dm_mode(system.map_word(1, mode=0)), (66, False), "planar luma gives 66")
    expect(ctu.dm_mode(system.map_word(1, mode=1)), (66, False), "DC luma gives 66")
    expect(ctu.dm_mode(system.map_word(1, mode=100)), (66, True), "mode 100 is malformed")


@check
def decision_words():
    leaf = {"x0": 60, "y0": 4, "w": 4, "h": 32, "mode": 3, "dm": 66, "inherited": 1}
    word = 15 << 29 | 1 << 25 | 0 << 23 | 3 << 21 | 3 << 19 | 66 << 12 | 1 << 11
    expect(system.leaf_word(leaf), word, "leaf word")
    expect(system.total_word(0x203, 0xFFFFFF), 1 << 33 | 0x03 << 24 | 0xFFFFFF, "total word")
    expect(system.expect_line(1 << 33, True, 2), 2 << 36 | 1 << 34 | 1 << 33, "expect line")


# ------------------------------------------------------------------------------
#  Availability (functional specification, section 5.2)
# ------------------------------------------------------------------------------

def availability_ctu(cx=1, cy=1, width=1920, height=1080):
    settings = ctu.Settings(pic_width=width // 4, pic_height=height // 4)
    model = flat_ctu(512, leaf_words(2), settings, cx, cy)
    root = (16, 16, 16, 16, 2, 0)
    model.unit_item = [None] * 256
    model.new_item((0, 0, 16, 16, 2, 0))
    item = model.new_item(root)
    model.new_item((32, 16, 16, 16, 2, 0))
    return model, root, item


@check
def root_is_not_its_own_reference():
    model, root, item = availability_ctu()
    expect(model.available(20, 20, item, []), False, "unit inside the unsplit root")
    expect(model.available(15, 20, item, []), False, "unit of a later item")
    expect(model.available(15, 15, item, []), True, "unit of an earlier item")
    expect(model.available(32, 20, item, []), False, "later item to the right")


@check
def hor_bottom_sees_top():
    model, root, item = availability_ctu()
    bottom = [(root, HOR, 1)]
    top = [(root, HOR, 0)]
    expect(model.available(20, 23, item, bottom), True, "bottom half sees the top half")
    expect(model.available(20, 24, item, top), False, "top half does not see the bottom half")


@check
def quad_top_right_sees_top_left_only():
    model, root, item = availability_ctu()
    top_right = [(root, QUAD, 1)]
    expect(model.available(23, 20, item, top_right), True, "top-right sees top-left")
    expect(model.available(23, 24, item, top_right), False, "top-right misses bottom-left")
    bottom_left = [(root, QUAD, 2)]
    expect(model.available(24, 23, item, bottom_left), True, "bottom-left sees top-right")
    nested = [(root, QUAD, 3), ((24, 24, 8, 8, 3, 0), VER, 1)]
    expect(model.available(27, 30, item, nested), True, "nested VER right sees left")
    expect(model.available(23, 30, item, nested), True, "nested sees the bottom-left child")


@check
def references_outside_the_ctu():
    model, root, item = availability_ctu(cx=1, cy=1)
    expect(model.available(127, -1, item, []), True, "above-right up to x = 127")
    expect(model.available(-1, 63, item, []), True, "left column")
    expect(model.available(-1, 64, item, []), False, "below the CTU")
    expect(model.available(64, 0, item, []), False, "right of the CTU")
    model, root, item = availability_ctu(cx=0, cy=0)
    expect(model.available(10, -1, item, []), False, "no row above at cy = 0")
    expect(model.available(-1, 10, item, []), False, "no column left at cx = 0")
    model, root, item = availability_ctu(cx=1, cy=1, width=100)
    expect(model.available(35, -1, item, []), True, "inside the picture")
    expect(model.available(36, -1, item, []), False, "beyond the right picture edge")


# ------------------------------------------------------------------------------
#  CTU walk, costs and ties
# ------------------------------------------------------------------------------

@check
def flat_ctu_total():
    # four inherited 32x32 leaves, all SATD 0: DM wins on price 1, flag INH[NONE] 1
    model = flat_ctu(512, leaf_words(1, mode=50), ctu.Settings(bound=8)).run()
    expect(len(model.leaves), 4, "leaf count")
    expect([leaf["mode"] for leaf in model.leaves], [2] * 4, "DM on its price")
    expect(model.total, 4 * (16 * 1 + 16 * 1), "CTU total")
    expect(model.cycles, 2048, "one pass over the CTU")


@check
def ties_go_to_planar_and_unsplit():
    # every mode and every candidate costs 0
    settings = ctu.Settings(bound=4, prices=(0, 0, 0, 0), flag_inherited=(0, 0, 0, 0),
                            flag_new=(0, 0, 0, 0))
    model = flat_ctu(512, leaf_words(2), settings).run()
    expect(len(model.leaves), 16, "every 16x16 root kept unsplit")
    expect({leaf["mode"] for leaf in model.leaves}, {0}, "planar on a tie")
    expect(model.total, 0, "CTU total")
    expect(model.cycles, 16 * 896, "sixteen 16x16 roots searched in full")


@check
def later_candidate_wins_only_when_cheaper():
    # HOR inherited price 0 against NONE new price 2: flat source, so HOR wins
    settings = ctu.Settings(bound=4, prices=(1, 1, 1, 1), flag_inherited=(0, 0, 0, 0),
                            flag_new=(2, 9, 9, 9))
    words = leaf_words(2, 1, dirs=0)
    model = flat_ctu(512, words, settings).run()
    shapes = {(leaf["w"], leaf["h"]) for leaf in model.leaves}
    expect(shapes, {(16, 8)}, "HOR halves chosen")


@check
def saturation_of_costs():
    settings = ctu.Settings(bound=8, lam=0xFFFF, prices=(255,) * 4,
                            flag_inherited=(255,) * 4, flag_new=(255,) * 4)
    model = flat_ctu(512, leaf_words(1), settings).run()
    expect(model.total, ctu.COST_MAX, "total saturates")
    expect({leaf["mode"] for leaf in model.leaves}, {0}, "saturated costs tie to planar")


@check
def edge_implicit_splits():
    # 100 x 120 picture, CTU (1, 1) keeps 36 x 56 samples
    settings = ctu.Settings(bound=8, pic_width=25, pic_height=30)
    model = flat_ctu(512, leaf_words(1), settings, 1, 1, lambda x, y: [[512] * 4096] * 3).run()
    area = sum(leaf["w"] * leaf["h"] for leaf in model.leaves)
    expect(area, 36 * 56, "leaves tile the inside")
    expect(min(leaf["w"] for leaf in model.leaves), 4, "right edge cut to 4 wide")
    expect(all(leaf["inherited"] for leaf in model.leaves), True, "d < B leaves inherited")


# ------------------------------------------------------------------------------
#  Registers and loader
# ------------------------------------------------------------------------------

@check
def register_clamps_and_status():
    registers = system.RegisterFile()
    registers.write(system.BOUND, 2)
    expect(registers.read(system.BOUND), 4, "BOUND 2 stores 4")
    registers.write(system.BOUND, 12)
    expect(registers.read(system.BOUND), 8, "BOUND 12 stores 8")
    expect(registers.read(system.STATUS), system.BOUND_CLAMPED, "BOUND_CLAMPED")
    registers.write(system.STATUS, system.BOUND_CLAMPED)
    expect(registers.read(system.STATUS), 0, "write 1 to clear")
    registers.write(0x01, 0x1FF)
    expect(registers.read(0x01), 0xFF, "unused bits ignored")
    registers.write(system.APPLY_INDEX, 3)
    expect(registers.start(2).bound, 6, "no apply before index 3")
    expect(registers.start(3).bound, 8, "apply at index 3")
    expect(registers.read(system.APPLIED_SEQ), 3, "APPLIED_SEQ")
    expect(registers.read(system.SEQUENCE), 4, "SEQUENCE")


@check
def loader_framing():
    loader = system.Loader()
    plain = system.map_word(1)
    start = plain | system.CTU_START
    picture = start | system.PIC_START
    expect(loader.push(start, 0), None, "no picture start after reset")
    expect(loader.frame_error, False, "dropped after reset without FRAME_ERROR")
    loader.push(picture, 1)
    for index in range(2, 40):
        loader.push(plain, index)
    loader.push(start, 40)
    expect(loader.frame_error, True, "misplaced ctu_start")
    done = None
    for index in range(41, 296):
        done = loader.push(plain, index) or done
    expect(done is not None and done[1] == 40, True, "CTU restarts at the misplaced word")
    loader.frame_error = False
    loader.push(plain, 296)
    expect(loader.frame_error, True, "word 0 without ctu_start")


# ------------------------------------------------------------------------------
#  Script commands
# ------------------------------------------------------------------------------

@check
def script_command_fields():
    access = system.Command("ACCESS_RESET", offset=-15, count=300, op=2, register=0x0D,
                            data=0x3C5A)
    expect(access.encode(), 0x0FF1012C020D3C5A, "ACCESS_RESET encoding")
    expect(system.Command.decode(access.encode()).args, access.args, "ACCESS_RESET fields")
    enumerate_read = system.Command("ENUMERATE_READ", address=0x3C, dest=0x00, register=0x00,
                                    gap=1, expected=7)
    expect(enumerate_read.encode(), 0x0E3C000001000007, "ENUMERATE_READ encoding")
    expect(system.Command.decode(enumerate_read.encode()).args, enumerate_read.args,
           "ENUMERATE_READ fields")


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
            passed += 1
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (function.__name__, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

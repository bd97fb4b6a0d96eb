# ==============================================================================
#  predict.py : chroma prediction, LM fit and Hadamard SATD
# ==============================================================================

PLANAR, DC, DM, LM = 0, 1, 2, 3
MODE_NAMES = ("planar", "DC", "DM", "LM")

# ------------------------------------------------------------------------------
#  Angle tables
# ------------------------------------------------------------------------------

ANGLES = {}
for _mode, _angle in zip(range(2, 67), (
        32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1, 0,
        -1, -2, -3, -4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26, -29, -32,
        -29, -26, -23, -20, -18, -16, -14, -12, -10, -8, -6, -4, -3, -2, -1, 0,
        1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32)):
    ANGLES[_mode] = _angle

INVERSE_ANGLES = {
    -1: -16384, -2: -8192, -3: -5461, -4: -4096,
    -6: -2731,  -8: -2048, -10: -1638, -12: -1365,
    -14: -1170, -16: -1024, -18: -910, -20: -819,
    -23: -712,  -26: -630, -29: -565,  -32: -512,
}

LM_DIV = (0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0)


def log2(value):
    return value.bit_length() - 1


# ------------------------------------------------------------------------------
#  Reference substitution
# ------------------------------------------------------------------------------

def substitute(top, left):
    """Fill None entries of top (2w) and left (2h); the corner is always None."""
    scan = list(reversed(left)) + [None] + list(top)
    first = next((value for value in scan if value is not None), None)
    if first is None:
        scan = [512] * len(scan)
    else:
        last = first
        for index, value in enumerate(scan):
            if value is None:
                scan[index] = last
            else:
                last = value
    count = len(left)
    left_out = list(reversed(scan[:count]))
    corner = scan[count]
    top_out = scan[count + 1:]
    return top_out, left_out, corner


# ------------------------------------------------------------------------------
#  Planar, DC and angular
# ------------------------------------------------------------------------------

def predict_planar(top, left, w, h):
    shift = log2(w) + log2(h) + 1
    top_right = top[w]
    bottom_left = left[h]
    out = []
    for y in range(h):
        for x in range(w):
            v = (h - 1 - y) * top[x] + (y + 1) * bottom_left
            u = (w - 1 - x) * left[y] + (x + 1) * top_right
            out.append((v * w + u * h + w * h) >> shift)
    return out


def dc_value(top, left, w, h):
    if w == h:
        return (sum(top[:w]) + sum(left[:h]) + w) >> (log2(w) + 1)
    if w > h:
        return (sum(top[:w]) + w // 2) >> log2(w)
    return (sum(left[:h]) + h // 2) >> log2(h)


def predict_dc(top, left, w, h):
    return [dc_value(top, left, w, h)] * (w * h)


def predict_angular(top, left, corner, w, h, mode):
    angle = ANGLES[mode]
    if mode >= 34:
        main, side, width, height = top, left, w, h
    else:
        main, side, width, height = left, top, h, w

    # reference line, index k stored at k + offset
    offset = height + 2
    line = [0] * (offset + 2 * width + width + height + 4)
    line[offset] = corner
    for k in range(1, 2 * width + 1):
        line[offset + k] = main[k - 1]
    for k in range(2 * width + 1, len(line) - offset):
        line[offset + k] = main[2 * width - 1]
    if angle < 0:
        inverse = INVERSE_ANGLES[angle]
        for k in range(-offset, 0):
            index = ((k * inverse + 256) >> 9) - 1
            if 0 <= index < len(side):
                line[offset + k] = side[index]
            elif index == -1:
                line[offset + k] = corner

    grid = [[0] * width for _ in range(height)]
    for py in range(height):
        t = (py + 1) * angle
        i = t >> 5
        f = t & 31
        row = grid[py]
        for px in range(width):
            a = line[offset + px + i + 1]
            b = line[offset + px + i + 2]
            row[px] = ((32 - f) * a + f * b + 16) >> 5

    if mode >= 34:
        return [value for row in grid for value in row]
    return [grid[x][y] for y in range(h) for x in range(w)]


# ------------------------------------------------------------------------------
#  Cross-component linear model
# ------------------------------------------------------------------------------

def lm_parameters(pairs):
    """pairs: four (Y, C) in list order, or None when no neighbour is usable."""
    if not pairs:
        return 0, 0, 512
    ranked = sorted(range(4), key=lambda index: (pairs[index][0], index))
    low = [pairs[index] for index in ranked[:2]]
    high = [pairs[index] for index in ranked[2:]]
    min_y = (low[0][0] + low[1][0] + 1) >> 1
    min_c = (low[0][1] + low[1][1] + 1) >> 1
    max_y = (high[0][0] + high[1][0] + 1) >> 1
    max_c = (high[0][1] + high[1][1] + 1) >> 1
    diff = max_y - min_y
    if diff == 0:
        return 0, 0, min_c
    delta_c = max_c - min_c
    x = log2(diff)
    norm = ((diff << 4) >> x) & 15
    x += 1 if norm else 0
    y = log2(abs(delta_c)) + 1 if delta_c else 0
    v = LM_DIV[norm] | 8
    a = (delta_c * v + ((1 << y) >> 1)) >> y
    k = 3 + x - y
    if k < 1:
        k = 1
        a = 15 if a > 0 else (-15 if a < 0 else 0)
    b = min_c - ((a * min_y) >> k)
    return a, k, b


def predict_lm(luma, a, k, b):
    out = []
    for value in luma:
        p = ((a * value) >> k) + b
        out.append(0 if p < 0 else (1023 if p > 1023 else p))
    return out


# ------------------------------------------------------------------------------
#  SATD
# ------------------------------------------------------------------------------

def satd_block(r):
    """r: 16 residuals of one 4x4 block in raster order."""
    m = [0] * 16
    for row in range(4):
        a0, a1, a2, a3 = r[4 * row:4 * row + 4]
        s01, d01, s23, d23 = a0 + a1, a0 - a1, a2 + a3, a2 - a3
        m[4 * row] = s01 + s23
        m[4 * row + 1] = s01 - s23
        m[4 * row + 2] = d01 - d23
        m[4 * row + 3] = d01 + d23
    total = 0
    for col in range(4):
        a0, a1, a2, a3 = m[col], m[4 + col], m[8 + col], m[12 + col]
        s01, d01, s23, d23 = a0 + a1, a0 - a1, a2 + a3, a2 - a3
        total += abs(s01 + s23) + abs(s01 - s23) + abs(d01 - d23) + abs(d01 + d23)
    return (total + 1) >> 1


def satd(source, prediction, w, h):
    total = 0
    for by in range(0, h, 4):
        for bx in range(0, w, 4):
            block = []
            for y in range(by, by + 4):
                base = y * w
                for x in range(bx, bx + 4):
                    block.append(source[base + x] - prediction[base + x])
            total += satd_block(block)
    return total

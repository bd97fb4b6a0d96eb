# ==============================================================================
#  ctu.py : CTU walk, search, references and costs
# ==============================================================================

from model import predict

COST_MAX = (1 << 24) - 1

NONE, QUAD, HOR, VER, BELOW = 0, 1, 2, 3, 4
SPLIT_NAMES = ("NONE", "QUAD", "HOR", "VER", "BELOW")

CB, CR = 0, 1
COMPONENT_NAMES = ("Cb", "Cr")


def sat(value):
    return COST_MAX if value > COST_MAX else value


# ------------------------------------------------------------------------------
#  Working register set
# ------------------------------------------------------------------------------

class Settings:
    """The values of one working register set that the evaluation uses."""

    def __init__(self, lam=16, prices=(2, 3, 1, 3), flag_inherited=(1, 2, 2, 2),
                 flag_new=(2, 4, 4, 4), bound=6, pic_width=480, pic_height=270):
        self.lam = lam
        self.prices = tuple(prices)
        self.flag_inherited = tuple(flag_inherited)
        self.flag_new = tuple(flag_new)
        self.bound = bound
        self.pic_width = pic_width
        self.pic_height = pic_height

    @property
    def width(self):
        return 4 * max(1, self.pic_width)

    @property
    def height(self):
        return 4 * max(1, self.pic_height)

    def describe(self):
        return ("B=%d lambda=%d price=%s flag_inh=%s flag_new=%s picture=%dx%d"
                % (self.bound, self.lam, "/".join(map(str, self.prices)),
                   "/".join(map(str, self.flag_inherited)),
                   "/".join(map(str, self.flag_new)), self.width, self.height))


# ------------------------------------------------------------------------------
#  Nodes
# ------------------------------------------------------------------------------

def depth(node):
    return 2 * node[4] + node[5]


def children(node, split):
    x0, y0, w, h, q, b = node
    if split == QUAD:
        w2, h2 = w // 2, h // 2
        return [(x0, y0, w2, h2, q + 1, b), (x0 + w2, y0, w2, h2, q + 1, b),
                (x0, y0 + h2, w2, h2, q + 1, b), (x0 + w2, y0 + h2, w2, h2, q + 1, b)]
    if split == HOR:
        return [(x0, y0, w, h // 2, q, b + 1), (x0, y0 + h // 2, w, h // 2, q, b + 1)]
    if split == VER:
        return [(x0, y0, w // 2, h, q, b + 1), (x0 + w // 2, y0, w // 2, h, q, b + 1)]
    raise ValueError(split)


def contains(node, x, y):
    return node[0] <= x < node[0] + node[2] and node[1] <= y < node[1] + node[3]


def copyable(choice, node):
    if choice == QUAD:
        return True
    if choice == HOR:
        return node[3] >= 8
    if choice == VER:
        return node[2] >= 8
    return False


# ------------------------------------------------------------------------------
#  Luma map word
# ------------------------------------------------------------------------------

def word_fields(word):
    return {
        "q": (word & 3) + 1,
        "b": (word >> 2) & 7,
        "dir": (word >> 5) & 63,
        "below": (word >> 11) & 1,
        "mode": (word >> 12) & 127,
        "ctu_start": (word >> 19) & 1,
        "pic_start": (word >> 20) & 1,
    }


def luma_choice(word, node):
    """Returns (choice, malformed) for the word of the node's top-left unit."""
    q = (word & 3) + 1
    b = (word >> 2) & 7
    q_n, b_n = node[4], node[5]
    if 2 * q + b > 8:
        return NONE, True
    if q > q_n:
        return (NONE, True) if b_n > 0 else (QUAD, False)
    if q < q_n:
        return NONE, True
    if b < b_n:
        return NONE, True
    if b > b_n:
        return (VER if (word >> (5 + b_n)) & 1 else HOR), False
    if (word >> 11) & 1:
        return BELOW, False
    return NONE, False


def dm_mode(word):
    """Returns (DM angular mode, malformed)."""
    mode = (word >> 12) & 127
    if mode <= 1:
        return 66, False
    if mode <= 66:
        return mode, False
    return 66, True


# ------------------------------------------------------------------------------
#  Evaluation record
# ------------------------------------------------------------------------------

class Evaluation:
    """Everything computed for one evaluated node, kept for the tracer."""

    def __init__(self, node, role):
        self.node = node
        self.role = role
        self.top_mask = ""
        self.left_mask = ""
        self.references = []
        self.dm = 66
        self.lm = []
        self.satd = []
        self.mode_costs = []
        self.mode = 0
        self.flag = 0
        self.leaf_cost = 0


# ------------------------------------------------------------------------------
#  CTU evaluation
# ------------------------------------------------------------------------------

class Ctu:
    """One CTU at (cx, cy) with its map words, its planes and its neighbours.

    planes holds the 64x64 Cb, Cr and Y samples as flat lists (index 64 y + x).
    neighbour(cx, cy) returns the planes of an earlier CTU of the picture.
    """

    def __init__(self, words, planes, cx, cy, settings, neighbour=None):
        self.words = words
        self.planes = planes
        self.cx = cx
        self.cy = cy
        self.settings = settings
        self.neighbour = neighbour
        self.width = settings.width - 64 * cx
        self.height = settings.height - 64 * cy
        self.map_error = False
        self.leaves = []
        self.total = 0
        self.cycles = 0
        self.evaluations = 0
        self.trace = []
        self.unit_item = [None] * 256
        self.items = 0

    # --------------------------------------------------------------------------
    #  Map reads
    # --------------------------------------------------------------------------

    def word_at(self, x, y):
        return self.words[(y // 4) * 16 + x // 4]

    def read_choice(self, node):
        choice, malformed = luma_choice(self.word_at(node[0], node[1]), node)
        if malformed:
            self.map_error = True
        return choice

    def read_dm(self, node):
        x0, y0, w, h = node[:4]
        mode, malformed = dm_mode(self.word_at(x0 + w // 2, y0 + h // 2))
        if malformed:
            self.map_error = True
        return mode

    # --------------------------------------------------------------------------
    #  Samples
    # --------------------------------------------------------------------------

    def sample(self, plane, x, y):
        if 0 <= x < 64 and 0 <= y < 64:
            return self.planes[plane][64 * y + x]
        if y < 0:
            column = x if x < 64 else x - 64
            above = self.neighbour(self.cx + (1 if x >= 64 else 0), self.cy - 1)
            return above[plane][64 * 63 + column]
        left = self.neighbour(self.cx - 1, self.cy)
        return left[plane][64 * y + 63]

    # --------------------------------------------------------------------------
    #  Availability
    # --------------------------------------------------------------------------

    def available(self, x, y, item, path):
        if x >= self.width or y >= self.height:
            return False
        if y < 0:
            return self.cy > 0
        if x < 0:
            return self.cx > 0 and y < 64
        if x >= 64 or y >= 64:
            return False
        unit = (y // 4) * 16 + x // 4
        owner = self.unit_item[unit]
        if owner is None:
            return False
        if owner < item:
            return True
        if owner > item:
            return False
        for parent, split, index in path:
            for other, child in enumerate(children(parent, split)):
                if contains(child, x, y):
                    if other != index:
                        return other < index
                    break
        return False

    # --------------------------------------------------------------------------
    #  Evaluation of one node
    # --------------------------------------------------------------------------

    def lm_pairs(self, node, plane):
        x0, y0, w, h = node[:4]
        above = y0 > 0
        left = x0 > 0 or self.cx > 0
        if above and left:
            spots = [(x0 + w // 4, y0 - 1), (x0 + 3 * w // 4, y0 - 1),
                     (x0 - 1, y0 + h // 4), (x0 - 1, y0 + 3 * h // 4)]
        elif above:
            spots = [(x0 + w // 8 + k * w // 4, y0 - 1) for k in range(4)]
        elif left:
            spots = [(x0 - 1, y0 + h // 8 + k * h // 4) for k in range(4)]
        else:
            return None
        return [(self.sample(2, x, y), self.sample(plane, x, y)) for x, y in spots]

    def evaluate(self, node, role, item, path):
        x0, y0, w, h = node[:4]
        record = Evaluation(node, role)
        top_groups = [self.available(x0 + 4 * g, y0 - 1, item, path) for g in range(w // 2)]
        left_groups = [self.available(x0 - 1, y0 + 4 * g, item, path) for g in range(h // 2)]
        record.top_mask = "".join("1" if value else "0" for value in top_groups)
        record.left_mask = "".join("1" if value else "0" for value in left_groups)
        record.dm = self.read_dm(node)

        luma = [self.planes[2][64 * y + x] for y in range(y0, y0 + h) for x in range(x0, x0 + w)]
        satd_all = []
        for plane in (CB, CR):
            top = [self.sample(plane, x0 + i, y0 - 1) if top_groups[i // 4] else None
                   for i in range(2 * w)]
            left = [self.sample(plane, x0 - 1, y0 + j) if left_groups[j // 4] else None
                    for j in range(2 * h)]
            top, left, corner = predict.substitute(top, left)
            record.references.append((top, left, corner))

            a, k, b = predict.lm_parameters(self.lm_pairs(node, plane))
            record.lm.append((a, k, b))

            source = [self.planes[plane][64 * y + x]
                      for y in range(y0, y0 + h) for x in range(x0, x0 + w)]
            predictions = (
                predict.predict_planar(top, left, w, h),
                predict.predict_dc(top, left, w, h),
                predict.predict_angular(top, left, corner, w, h, record.dm),
                predict.predict_lm(luma, a, k, b),
            )
            satd_all.append([predict.satd(source, p, w, h) for p in predictions])
        record.satd = satd_all

        settings = self.settings
        record.mode_costs = [sat(satd_all[CB][m] + satd_all[CR][m] + settings.lam * settings.prices[m])
                             for m in range(4)]
        best = 0
        for m in range(1, 4):
            if record.mode_costs[m] < record.mode_costs[best]:
                best = m
        record.mode = best
        self.cycles += w * h // 2
        self.evaluations += 1
        self.trace.append(("eval", record))
        return record

    def flag(self, node, split, in_tree, choice):
        if node[2] == 4 and node[3] == 4:
            return 0
        settings = self.settings
        if in_tree and choice == split:
            return settings.lam * settings.flag_inherited[split]
        return settings.lam * settings.flag_new[split]

    def leaf(self, node, in_tree, choice, role, item, path):
        record = self.evaluate(node, role, item, path)
        record.flag = self.flag(node, NONE, in_tree, choice)
        record.leaf_cost = sat(record.mode_costs[record.mode] + record.flag)
        return record

    # --------------------------------------------------------------------------
    #  Search of a root
    # --------------------------------------------------------------------------

    def search(self, node, in_tree, choice, item, path, role):
        record = self.leaf(node, in_tree, choice, role, item, path)
        candidates = [("unsplit", record.leaf_cost, [(node, record, 0)])]

        for split, allowed in ((HOR, node[3] >= 8), (VER, node[2] >= 8)):
            if not allowed:
                continue
            child_tree = in_tree and choice == split
            cost = 0
            leaves = []
            for index, child in enumerate(children(node, split)):
                child_choice = self.read_choice(child) if child_tree else None
                child_path = path + [(node, split, index)]
                child_role = "%s %s.%d" % (role, SPLIT_NAMES[split], index)
                child_record = self.leaf(child, child_tree, child_choice, child_role, item, child_path)
                cost += child_record.leaf_cost
                leaves.append((child, child_record, 0))
            cost = sat(cost + self.flag(node, split, in_tree, choice))
            candidates.append((SPLIT_NAMES[split], cost, leaves))

        if node[2] == node[3] and node[2] >= 8 and node[5] == 0:
            child_tree = in_tree and choice == QUAD
            cost = 0
            leaves = []
            for index, child in enumerate(children(node, QUAD)):
                child_choice = self.read_choice(child) if child_tree else None
                child_path = path + [(node, QUAD, index)]
                child_role = "%s QUAD.%d" % (role, index)
                child_cost, child_leaves = self.search(child, child_tree, child_choice, item,
                                                       child_path, child_role)
                cost += child_cost
                leaves.extend(child_leaves)
            cost = sat(cost + self.flag(node, QUAD, in_tree, choice))
            candidates.append(("QUAD", cost, leaves))

        best = candidates[0]
        for candidate in candidates[1:]:
            if candidate[1] < best[1]:
                best = candidate
        self.trace.append(("search", node, role, [(c[0], c[1]) for c in candidates], best[0]))
        return best[1], best[2]

    # --------------------------------------------------------------------------
    #  Walk of the CTU
    # --------------------------------------------------------------------------

    def new_item(self, node):
        item = self.items
        self.items += 1
        x0, y0, w, h = node[:4]
        for uy in range(y0 // 4, (y0 + h) // 4):
            for ux in range(x0 // 4, (x0 + w) // 4):
                self.unit_item[16 * uy + ux] = item
        return item

    def add(self, cost):
        self.total = sat(self.total + cost)

    def visit(self, node, in_tree):
        x0, y0, w, h = node[:4]
        if x0 >= self.width or y0 >= self.height:
            self.trace.append(("skip", node))
            return
        settings = self.settings
        choice = self.read_choice(node) if in_tree else None
        below_bound = depth(node) < settings.bound
        crosses_right = x0 + w > self.width
        crosses_bottom = y0 + h > self.height

        if crosses_right or crosses_bottom:
            if below_bound and copyable(choice, node):
                split = choice
            elif crosses_right and crosses_bottom:
                split = QUAD if node[5] == 0 else HOR
            else:
                split = HOR if crosses_bottom else VER
            self.trace.append(("edge", node, in_tree, choice, split))
            for child in children(node, split):
                self.visit(child, in_tree and choice == split)
            return

        if below_bound and copyable(choice, node):
            cost = settings.lam * settings.flag_inherited[choice]
            self.trace.append(("copy", node, choice, cost))
            self.add(cost)
            for child in children(node, choice):
                self.visit(child, True)
            return

        item = self.new_item(node)
        if below_bound:
            record = self.leaf(node, in_tree, choice, "inherited", item, [])
            self.trace.append(("inherited", node, in_tree, choice, record.leaf_cost))
            self.add(record.leaf_cost)
            self.leaves.append(self.leaf_entry(node, record, 1))
            return

        cost, leaves = self.search(node, in_tree, choice, item, [], "root")
        self.trace.append(("root", node, in_tree, choice, cost))
        self.add(cost)
        for leaf_node, record, _ in leaves:
            self.leaves.append(self.leaf_entry(leaf_node, record, 0))

    def leaf_entry(self, node, record, inherited):
        return {"x0": node[0], "y0": node[1], "w": node[2], "h": node[3],
                "mode": record.mode, "dm": record.dm, "inherited": inherited}

    def run(self):
        if self.width > 0 and self.height > 0:
            for child in children((0, 0, 64, 64, 0, 0), QUAD):
                self.visit(child, True)
        return self

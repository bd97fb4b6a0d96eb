# ==============================================================================
#  trace.py : node-by-node trace of one CTU of a case
# ==============================================================================

import argparse
import sys

from model import ctu, system
from model.predict import MODE_NAMES

SPLITS = ctu.SPLIT_NAMES


def node_text(node):
    x0, y0, w, h, q, b = node
    return "%2d,%2d %2dx%-2d q%d b%d" % (x0, y0, w, h, q, b)


def choice_text(in_tree, choice):
    if not in_tree:
        return "tree=0"
    return "tree=1 luma=%s" % SPLITS[choice]


def mask_text(mask, half):
    return mask[:half] + "." + mask[half:]


def values(items):
    return " ".join(str(value) for value in items)


def print_evaluation(record, out):
    x0, y0, w, h = record.node[:4]
    out.write("eval   %s  %s\n" % (node_text(record.node), record.role))
    out.write("  avail  top %s  left %s\n" % (mask_text(record.top_mask, w // 4),
                                              mask_text(record.left_mask, h // 4)))
    for plane, (top, left, corner) in enumerate(record.references):
        name = ctu.COMPONENT_NAMES[plane]
        out.write("  %-2s top'    %s\n" % (name, values(top)))
        out.write("     left'   %s\n" % values(left))
        out.write("     corner' %d\n" % corner)
    lm = "  ".join("%s a=%d k=%d b=%d" % (ctu.COMPONENT_NAMES[plane], *record.lm[plane])
                   for plane in (0, 1))
    out.write("  dm %d  lm %s\n" % (record.dm, lm))
    out.write("  satd   %s\n" % "".join("%10s" % name for name in MODE_NAMES))
    for plane in (0, 1):
        out.write("    %-4s %s\n" % (ctu.COMPONENT_NAMES[plane],
                                     "".join("%10d" % value for value in record.satd[plane])))
    out.write("    cost %s\n" % "".join("%10d" % value for value in record.mode_costs))
    out.write("  mode %s  flag %d  leafcost %d\n" % (MODE_NAMES[record.mode], record.flag,
                                                   record.leaf_cost))


def print_trace(result, out):
    model = result.model
    settings = result.settings
    out.write("CTU seq %d phase %d slot %d at (%d, %d), source CTU %d\n"
              % (result.sequence, result.phase, result.sequence & 1, result.cx, result.cy,
                 result.source))
    out.write("settings %s\n" % settings.describe())
    out.write("inside %dx%d of the CTU\n" % (max(0, min(64, model.width)),
                                            max(0, min(64, model.height))))
    for entry in model.trace:
        kind = entry[0]
        if kind == "eval":
            print_evaluation(entry[1], out)
        elif kind == "skip":
            out.write("skip   %s  outside the picture\n" % node_text(entry[1]))
        elif kind == "edge":
            _, node, in_tree, choice, split = entry
            out.write("edge   %s  %s  split %s\n" % (node_text(node), choice_text(in_tree, choice),
                                                     SPLITS[split]))
        elif kind == "copy":
            _, node, choice, cost = entry
            out.write("copy   %s  luma=%s  flag %d\n" % (node_text(node), SPLITS[choice], cost))
        elif kind == "search":
            _, node, role, candidates, best = entry
            costs = "  ".join("%s %d" % candidate for candidate in candidates)
            out.write("search %s  %s  %s  -> %s\n" % (node_text(node), role, costs, best))
        elif kind == "inherited":
            _, node, in_tree, choice, cost = entry
            out.write("leaf   %s  %s  inherited, cost %d\n"
                      % (node_text(node), choice_text(in_tree, choice), cost))
        elif kind == "root":
            _, node, in_tree, choice, cost = entry
            out.write("root   %s  %s  best %d\n" % (node_text(node), choice_text(in_tree, choice),
                                                     cost))
    out.write("map_error %d  evaluated %d nodes, %d cycles\n"
              % (model.map_error, model.evaluations, model.cycles))
    for word in result.words:
        out.write("%09x  %s\n" % (word, system.describe_decision(word)))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Trace one CTU of a Gerenuk-CPE case.")
    parser.add_argument("case", help="case folder, e.g. tests/cases/random")
    parser.add_argument("--ctu", type=int, help="CTU index in output order over all phases")
    parser.add_argument("--list", action="store_true", help="list the CTUs of the case")
    args = parser.parse_args(argv)
    out = sys.stdout

    if args.list or args.ctu is None:
        model = system.run_case(args.case)
        out.write("  K  phase   seq  position  leaves     total  cycles  B\n")
        for index, result in enumerate(model.results):
            out.write("%3d  %5d  %4d  (%2d, %2d)  %6d  %8d  %6d  %d\n"
                      % (index, result.phase, result.sequence, result.cx, result.cy,
                         len(result.words) - 1, result.words[-1] & 0xFFFFFF,
                         result.model.cycles, result.settings.bound))
        for line in model.lint:
            out.write("lint: %s\n" % line)
        return 0

    model = system.run_case(args.case, trace_index=args.ctu)
    if args.ctu >= len(model.results):
        out.write("the case has %d CTUs\n" % len(model.results))
        return 1
    print_trace(model.results[args.ctu], out)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# compare_lef.py
# Size, pins and pin shapes of two block abstracts
# ============================================================================
import argparse
import pathlib
import re
import sys
import tempfile


class CannotRun(Exception):
    pass


def read_macro(path, name):
    if not path.is_file():
        raise CannotRun(f"{path} does not exist")
    text = path.read_text()
    match = re.search(rf"^MACRO {re.escape(name)}\n(.*?)^END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        raise CannotRun(f"{path} holds no macro {name}")
    body = match.group(1)

    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise CannotRun(f"{path}: macro {name} has no SIZE")

    # Each pin's direction, use and shapes by layer, in the order written
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        lines = [line.strip() for line in pin.group(2).splitlines() if line.strip()]
        shapes = []
        layer = None
        for line in lines:
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith(("RECT", "POLYGON")):
                if layer is None:
                    raise CannotRun(f"{path}: pin {pin.group(1)} has a shape before its layer")
                shapes.append((layer, " ".join(line.rstrip(" ;").split())))
        attributes = tuple(line for line in lines if line.startswith(("DIRECTION", "USE", "SHAPE")))
        pins[pin.group(1)] = (attributes, tuple(sorted(shapes)))
    if not pins:
        raise CannotRun(f"{path}: macro {name} has no pins")
    return size.groups(), pins


def compare(first, second, name):
    size_a, pins_a = read_macro(first, name)
    size_b, pins_b = read_macro(second, name)
    problems = []
    if size_a != size_b:
        problems.append(f"size {' x '.join(size_a)} against {' x '.join(size_b)}")
    for pin in sorted(set(pins_a) - set(pins_b)):
        problems.append(f"pin {pin} only in {first}")
    for pin in sorted(set(pins_b) - set(pins_a)):
        problems.append(f"pin {pin} only in {second}")
    for pin in sorted(set(pins_a) & set(pins_b)):
        if pins_a[pin][0] != pins_b[pin][0]:
            problems.append(f"pin {pin}: {' '.join(pins_a[pin][0])} against {' '.join(pins_b[pin][0])}")
        if pins_a[pin][1] != pins_b[pin][1]:
            problems.append(f"pin {pin}: shapes {pins_a[pin][1]} against {pins_b[pin][1]}")
    return size_a, pins_a, problems


# A derivative keeps each pin's name, direction, use, layer, width and edge,
# and the order of the pins along each edge, in an outline of its own
def edge_of(rect, size):
    x0, y0, x1, y1 = (float(value) for value in rect.split()[1:5])
    width, height = (float(value) for value in size)
    edges = [name for name, touches in (("west", x0 == 0), ("east", x1 == width),
                                        ("south", y0 == 0), ("north", y1 == height)) if touches]
    if len(edges) != 1:
        raise CannotRun(f"pin shape {rect} touches {len(edges)} edges of the outline")
    edge = edges[0]
    across = y1 - y0 if edge in ("west", "east") else x1 - x0
    depth = x1 - x0 if edge in ("west", "east") else y1 - y0
    along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
    return edge, round(across, 4), round(depth, 4), along


def is_supply(attributes):
    return any(line.startswith("USE") and line.split()[1] in ("POWER", "GROUND") for line in attributes)


# A supply pin is a set of straps across the core, whose number follows the
# outline, so only its layers and strap widths are compared
def strap_kinds(shapes):
    kinds = set()
    for layer, rect in shapes:
        x0, y0, x1, y1 = (float(value) for value in rect.split()[1:5])
        kinds.add((layer, round(min(x1 - x0, y1 - y0), 4)))
    return tuple(sorted(kinds))


def pin_plan(size, pins):
    plan = {}
    order = {}
    for pin, (attributes, shapes) in pins.items():
        if is_supply(attributes):
            plan[pin] = (attributes, strap_kinds(shapes))
            continue
        kinds = []
        for layer, rect in shapes:
            if not rect.startswith("RECT"):
                raise CannotRun(f"pin {pin} has a shape that is not a rectangle")
            edge, across, depth, along = edge_of(rect, size)
            kinds.append((edge, layer, across, depth))
            order.setdefault(edge, []).append((along, pin))
        plan[pin] = (attributes, tuple(sorted(kinds)))
    return plan, {edge: [pin for _, pin in sorted(pins_on)] for edge, pins_on in order.items()}


def compare_derivative(first, second, name):
    size_a, pins_a = read_macro(first, name)
    size_b, pins_b = read_macro(second, name)
    problems = []
    for pin in sorted(set(pins_a) ^ set(pins_b)):
        problems.append(f"pin {pin} only in {first if pin in pins_a else second}")
    plan_a, order_a = pin_plan(size_a, {pin: value for pin, value in pins_a.items() if pin in pins_b})
    plan_b, order_b = pin_plan(size_b, {pin: value for pin, value in pins_b.items() if pin in pins_a})
    for pin in sorted(plan_a):
        if plan_a[pin] != plan_b[pin]:
            problems.append(f"pin {pin}: {plan_a[pin]} against {plan_b[pin]}")
    for edge in sorted(set(order_a) | set(order_b)):
        sequence_a = order_a.get(edge, [])
        sequence_b = order_b.get(edge, [])
        if sequence_a != sequence_b:
            where = next((i for i, (a, b) in enumerate(zip(sequence_a, sequence_b)) if a != b),
                         min(len(sequence_a), len(sequence_b)))
            problems.append(f"{edge} edge: pin order differs from position {where}")
    counts = ", ".join(f"{edge} {len(order_a[edge])}" for edge in sorted(order_a))
    return size_a, size_b, pins_a, counts, problems


def selftest_derivative(first, name):
    # A copy with two neighbouring pins of one edge swapped must fail
    size, pins = read_macro(first, name)
    _, order = pin_plan(size, pins)
    edge = max(order, key=lambda key: len(order[key]))
    one, two = order[edge][0], order[edge][1]
    text = first.read_text()
    blocks = {}
    for pin in (one, two):
        match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
        blocks[pin] = match
    rects = {pin: re.findall(r"\bRECT\s[^;]*;", blocks[pin].group(0)) for pin in (one, two)}
    if len(rects[one]) != 1 or len(rects[two]) != 1:
        raise CannotRun(f"{first}: pins {one} and {two} need one shape each")
    swapped = {one: blocks[one].group(0).replace(rects[one][0], rects[two][0]),
               two: blocks[two].group(0).replace(rects[two][0], rects[one][0])}
    for pin in sorted((one, two), key=lambda key: blocks[key].start(), reverse=True):
        text = text[:blocks[pin].start()] + swapped[pin] + text[blocks[pin].end():]
    with tempfile.TemporaryDirectory() as folder:
        bad = pathlib.Path(folder) / "swapped.lef"
        bad.write_text(text)
        *_, problems = compare_derivative(first, bad, name)
    if problems:
        print(f"compare_lef: selftest caught the swapped pins {one} and {two}: {problems[0]}")
        print("compare_lef: selftest PASS")
        return 0
    print(f"compare_lef: selftest FAIL, swapped pins {one} and {two} were not seen")
    return 1


def selftest(first, name):
    # A copy with one pin's shape moved by one track must fail
    text = first.read_text()
    shape = re.search(r"(^  PIN \S+\n(?:.*\n)*?\s*RECT\s+)(\S+)", text, re.M)
    if not shape:
        raise CannotRun(f"{first}: no pin shape to move")
    moved = shape.group(1) + f"{float(shape.group(2)) + 0.072:.3f}"
    with tempfile.TemporaryDirectory() as folder:
        bad = pathlib.Path(folder) / "moved.lef"
        bad.write_text(text[:shape.start()] + moved + text[shape.end():])
        _, _, problems = compare(first, bad, name)
    if problems:
        print(f"compare_lef: selftest caught the moved pin: {problems[0]}")
        print("compare_lef: selftest PASS")
        return 0
    print("compare_lef: selftest FAIL, a moved pin shape was not seen")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", type=pathlib.Path)
    parser.add_argument("second", type=pathlib.Path, nargs="?")
    parser.add_argument("--macro", default="ersu_rx")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--derivative", action="store_true",
                        help="the second abstract may differ in size and pin positions")
    args = parser.parse_args()
    try:
        if args.selftest:
            return (selftest_derivative if args.derivative else selftest)(args.first, args.macro)
        if args.second is None:
            raise CannotRun("two abstracts are needed")
        if args.derivative:
            size_a, size_b, pins, counts, problems = compare_derivative(args.first, args.second, args.macro)
        else:
            size, pins, problems = compare(args.first, args.second, args.macro)
    except CannotRun as error:
        print(f"compare_lef: FAIL {error}")
        return 2
    for problem in problems:
        print(f"compare_lef: {problem}")
    if problems:
        print(f"compare_lef: FAIL {len(problems)} differences")
        return 1
    shapes = sum(len(pin[1]) for pin in pins.values())
    if args.derivative:
        print(f"compare_lef: PASS {args.macro} {' x '.join(size_a)} um and {' x '.join(size_b)} um, "
              f"{len(pins)} pins and {shapes} pin shapes with equal names, directions, layers, widths and edges, "
              f"in the same order on each edge ({counts})")
        return 0
    print(f"compare_lef: PASS {args.macro} {' x '.join(size)} um, {len(pins)} pins and {shapes} pin shapes are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# ============================================================================
# check_lef.py : abstract's M7 obstruction against the reserved strips
# ============================================================================

import sys

LAYER = "M7"


def numbers(text):
    return [float(word) for word in text.split() if word.lstrip("-").replace(".", "", 1).isdigit()]


def def_strips(def_path):
    """Die and reserved M7 strips (the DEF's layer blockages), in um."""
    with open(def_path) as def_file:
        text = def_file.read()
    statements = [statement.split() for statement in text.split(";")]
    units = next(float(words[3]) for words in statements if words[:1] == ["UNITS"])
    die_words = next(words for words in statements if words[:1] == ["DIEAREA"])
    die = [value / units for value in numbers(" ".join(die_words))]
    start = text.index("BLOCKAGES")
    section = text[start:text.index("END BLOCKAGES", start)]
    strips = []
    for statement in section.split(";"):
        words = statement.split()
        if "LAYER" in words and words[words.index("LAYER") + 1] == LAYER and "RECT" in words:
            values = numbers(" ".join(words[words.index("RECT"):]))
            strips.append((values[0] / units, values[2] / units))
    return die, sorted(strips)


def lef_obstructions(lef_path):
    """The M7 rectangles of the abstract's OBS section, in um."""
    boxes = []
    size = None
    in_obs = False
    layer = None
    with open(lef_path) as lef_file:
        for line in lef_file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "END":
                in_obs = False
            elif in_obs and words[0] == "LAYER":
                layer = words[1]
            elif in_obs and layer == LAYER and words[0] == "RECT":
                boxes.append(tuple(float(word) for word in words[1:5]))
    return size, boxes


def overlap(span, boxes):
    """Width of the span covered by boxes that run the full height."""
    covered = []
    for x0, _, x1, _ in boxes:
        low, high = max(span[0], x0), min(span[1], x1)
        if high > low:
            covered.append((low, high))
    total, reach = 0.0, span[0]
    for low, high in sorted(covered):
        low = max(low, reach)
        if high > low:
            total += high - low
            reach = high
    return total


def judge_m7(lef_path, def_path, report=print):
    """Reserved strips open, the block's own M7 obstructed; the failures."""
    die, strips = def_strips(def_path)
    size, boxes = lef_obstructions(lef_path)
    if size is None:
        return [f"{lef_path} has no SIZE"]
    if not strips:
        return [f"{def_path} has no {LAYER} blockages"]
    height = size[1]
    short = [box for box in boxes if box[3] - box[1] < height - 0.001]
    report(f"check_lef: block {size[0]:.3f} x {size[1]:.3f} um, {len(boxes)} {LAYER} obstructions, "
           f"{len(strips)} reserved strips in {def_path}")

    failures = []
    open_total = 0.0
    for index, strip in enumerate(strips):
        width = strip[1] - strip[0]
        blocked = overlap(strip, boxes)
        open_total += width - blocked
        report(f"  strip {index}: x {strip[0]:9.3f} .. {strip[1]:9.3f}, width {width:6.3f} um, "
               f"obstructed {blocked:6.3f}, open {width - blocked:6.3f}")
        if blocked > 0.001:
            failures.append(f"strip {index} obstructed over {blocked:.3f} um")

    own = []
    left = 0.0
    for low, high in strips:
        if low > left:
            own.append((left, low))
        left = max(left, high)
    if left < size[0]:
        own.append((left, size[0]))
    own_width = sum(high - low for low, high in own)
    own_blocked = sum(overlap(span, boxes) for span in own)
    report(f"  block's own {LAYER}: {own_width:.3f} um wide ({100 * own_width / size[0]:.1f}% of the block), "
           f"obstructed {own_blocked:.3f} um; open in the strips {open_total:.3f} um "
           f"({100 * open_total / size[0]:.1f}% of the width)")
    if own_blocked < own_width - 0.001:
        failures.append(f"the block's own {LAYER} is open over {own_width - own_blocked:.3f} um")
    # the specification leaves one third of the tracks to the top level
    if open_total < size[0] / 3 - 0.001:
        failures.append(f"{open_total:.3f} um of {LAYER} left open, less than a third of {size[0]:.3f} um")
    if short:
        failures.append(f"{len(short)} {LAYER} obstructions stop short of the block's height")
    return failures


def main(lef_path, def_path):
    failures = judge_m7(lef_path, def_path)
    if failures:
        for failure in failures:
            print(f"check_lef: FAIL, {failure}")
        sys.exit(1)
    print(f"check_lef: PASS, every reserved strip open on {LAYER}, the rest obstructed")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: check_lef.py BLOCK.lef BLOCK.def")
    main(sys.argv[1], sys.argv[2])

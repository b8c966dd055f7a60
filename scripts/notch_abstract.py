#!/usr/bin/env python3
import sys
from decimal import Decimal, InvalidOperation


class Refused(Exception):
    pass


def decimal(word):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise Refused(f"'{word}' is not a number") from None


def text(value):
    return f"{value.normalize():f}"


def numbers_of(words):
    return [decimal(word) for word in words if word != ";"]


def meets(box, notch):
    return box[0] < notch[2] and box[2] > notch[0] and box[1] < notch[3] and box[3] > notch[1]


def outside(box, notch):
    if not meets(box, notch):
        return [box]
    x0, y0, x1, y1 = box
    nx0, ny0, nx1, ny1 = notch
    pieces = []
    if y0 < ny0:
        pieces.append((x0, y0, x1, ny0))
    if y1 > ny1:
        pieces.append((x0, ny1, x1, y1))
    low, high = max(y0, ny0), min(y1, ny1)
    if x0 < nx0:
        pieces.append((x0, low, nx0, high))
    if x1 > nx1:
        pieces.append((nx1, low, x1, high))
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def bounds(values):
    xs, ys = values[0::2], values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def rect_of(words):
    mask = words[1:3] if len(words) > 2 and words[1] == "MASK" else []
    values = numbers_of(words[1 + len(mask):])
    if len(values) != 4:
        raise Refused(f"bad RECT '{' '.join(words)}'")
    return mask, (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]),
                  max(values[1], values[3]))


def shape_box(words):
    keyword = words[0]
    if keyword == "RECT":
        return rect_of(words)[1]
    if keyword in ("POLYGON", "PATH"):
        values = numbers_of([w for w in words[1:] if w not in ("MASK", "ITERATE")])
        return bounds(values)
    if keyword == "VIA":
        offset = 3 if words[1] == "MASK" else 1
        values = numbers_of(words[offset:offset + 2])
        return (values[0], values[1], values[0], values[1])
    return None


def main():
    if len(sys.argv) != 2:
        raise Refused("usage: notch_abstract.py LEF")
    path = sys.argv[1]
    with open(path) as stream:
        lines = stream.read().split("\n")

    macros = [index for index, line in enumerate(lines) if line.split()[:1] == ["MACRO"]]
    if len(macros) != 1:
        raise Refused(f"{path} holds {len(macros)} macros, expected one")
    start = macros[0]
    name = lines[start].split()[1]
    end = next((index for index in range(start, len(lines)) if lines[index].split() == ["END", name]), None)
    if end is None:
        raise Refused(f"macro {name} has no END")

    size = origin = None
    for line in lines[start:end]:
        words = line.replace(";", " ;").split()
        if words[:1] == ["SIZE"]:
            size = (decimal(words[1]), decimal(words[3]))
        elif words[:1] == ["ORIGIN"]:
            origin = (decimal(words[1]), decimal(words[2]))
    if size is None:
        raise Refused(f"macro {name} has no SIZE")
    left, bottom = (-origin[0], -origin[1]) if origin else (Decimal(0), Decimal(0))
    width, height = size
    notch = (left + width / 2, bottom + height / 2, left + width, bottom + height)
    if any(value != value.quantize(Decimal("0.001")) for value in notch):
        raise Refused(f"the notch corner {text(notch[0])} {text(notch[1])} is off the 1 nm grid")

    obs = [index for index in range(start, end) if lines[index].strip() == "OBS"]
    if len(obs) != 1:
        raise Refused(f"macro {name} has {len(obs)} OBS blocks, expected one")
    obs_start = obs[0]
    obs_end = next((index for index in range(obs_start + 1, end) if lines[index].strip() == "END"), None)
    if obs_end is None:
        raise Refused(f"the OBS block of {name} has no END")

    # PINS
    # A pin shape in the notch is an error of the layout, not of the abstract, so the view is refused.
    pin = None
    intruders = []
    for line in lines[start:obs_start]:
        words = line.replace(";", " ;").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        box = shape_box(words) if words else None
        if box is not None and meets(box, notch):
            intruders.append(f"{pin}: {' '.join(w for w in words if w != ';')}")
    if intruders:
        shown = "\n  ".join(intruders[:10])
        raise Refused(f"{len(intruders)} pin shapes of {name} lie in the notch:\n  {shown}")

    # OBSTRUCTIONS
    # write_abstract_lef blocks the bounding box on every layer that the block uses. Each obstruction is
    # cut back to the L, and an OVERLAP polygon states the L itself.
    layer_indent, shape_indent = "    ", "      "
    blocks = []
    for line in lines[obs_start + 1:obs_end]:
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer_indent = line[:len(line) - len(line.lstrip())]
            blocks.append((line, words[1], []))
            continue
        if not blocks:
            raise Refused(f"obstruction '{line.strip()}' before any LAYER")
        shape_indent = line[:len(line) - len(line.lstrip())]
        if blocks[-1][1] == "OVERLAP":
            continue
        if words[0] == "RECT":
            mask, box = rect_of(words)
            for piece in outside(box, notch):
                values = " ".join(mask + [text(value) for value in piece])
                blocks[-1][2].append(f"{shape_indent}RECT  {values} ;")
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            if meets(shape_box(words), notch):
                raise Refused(f"cannot cut '{line.strip()}' back to the L")
            blocks[-1][2].append(line)
        else:
            blocks[-1][2].append(line)

    output = []
    for layer_line, layer, shapes in blocks:
        if layer != "OVERLAP" and any(shape.split()[0] in ("RECT", "POLYGON", "PATH", "VIA") for shape in shapes):
            output += [layer_line] + shapes
    corner = [left, bottom, left + width, bottom, left + width, notch[1], notch[0], notch[1], notch[0],
              bottom + height, left, bottom + height]
    output.append(f"{layer_indent}LAYER OVERLAP ;")
    output.append(f"{shape_indent}POLYGON  {' '.join(text(value) for value in corner)} ;")

    lines[obs_start + 1:obs_end] = output
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    print(f"{path}: {name} obstructions cut to the L, notch {' '.join(text(value) for value in notch)} um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Refused, OSError) as error:
        print(f"notch_abstract: {error}", file=sys.stderr)
        sys.exit(1)

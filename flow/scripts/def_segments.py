#!/usr/bin/env python3
"""Splits every routed wire path of a DEF's NETS section into two-point segments, in place.

OpenDB draws a path point by point: each segment is extended at both of its ends, by half the
width or by the point's own extension. KLayout's DEF reader draws the whole path as one polyline
with extensions at its two ends only. Where the router ends a path with a short collinear step
and an extension of 0, for example ( 128820 3663 ) ( 128817 * 0 ) after a longer M2 run, the
segment before it reaches 6 nm further in the database than the polyline does in the GDS, and
the sign-off's GDS check finds the database's shape missing. As two-point paths, both tools
draw the same rectangles. Special nets are left as written.
"""
import argparse
import os
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def via_layers(lines):
    """Routing layers of each via that the DEF defines, and of the kit's VIAab vias."""
    layers = {}
    inside = False
    name = None
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            name = match.group(1)
            layers[name] = []
        if name:
            for layer in re.findall(r"RECT\s+(M\d+|Pad)\b", line):
                if layer not in layers[name]:
                    layers[name].append(layer)
    return layers


def other_layer(via, layer, defined):
    if via in defined and len(defined[via]) == 2:
        pair = defined[via]
    else:
        match = re.fullmatch(r"VIA(\d)(\d|Pad)", via)
        if not match:
            raise ValueError(f"via {via} has no known layers")
        pair = [f"M{match.group(1)}", "Pad" if match.group(2) == "Pad" else f"M{match.group(2)}"]
    if layer == pair[0]:
        return pair[1]
    if layer == pair[1]:
        return pair[0]
    raise ValueError(f"via {via} does not touch layer {layer}")


def split_statement(tokens, defined):
    """One routing statement (layer, options, points, vias) as a list of two-point statements."""
    layer = tokens[0]
    index = 1
    options = []
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        if tokens[index] == "TAPER":
            options.append("TAPER")
            index += 1
        else:
            options += tokens[index:index + 2]
            index += 2
    pieces = []
    previous = None
    x = y = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            point = (x, y, values[2] if len(values) > 2 else None)
            if previous is not None:
                pieces.append((layer, options, [previous, point], None))
            previous = point
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            pieces.append((layer, options, [previous], "RECT ( " + " ".join(tokens[index + 2:end]) + " )"))
            index = end + 1
        elif token == "VIRTUAL":
            raise ValueError("VIRTUAL routing points are not handled")
        else:
            via = token
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                via += " " + tokens[index]
                index += 1
            pieces.append((layer, options, [previous], via))
            layer = other_layer(via.split()[0], layer, defined)
            previous = (previous[0], previous[1], None)
    if not pieces and previous is not None:
        pieces.append((layer, options, [previous], None))
    lines = []
    for piece_layer, piece_options, points, tail in pieces:
        text = " ".join([piece_layer] + piece_options)
        for px, py, extension in points:
            text += f" ( {px} {py}{'' if extension is None else ' ' + extension} )"
        if tail:
            text += " " + tail
        lines.append(text)
    return lines


def convert(lines):
    defined = via_layers(lines)
    output = []
    inside = False
    statement = None
    changed = 0
    net_text = []

    def flush(buffer):
        """Rewrites the wiring of one net (its text from '-' to ';')."""
        nonlocal changed
        text = " ".join(part.strip() for part in buffer)
        match = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\s", text)
        if not match:
            return buffer
        head = text[:match.start()]
        body = text[match.start():]
        end = body.rfind(";")
        body, rest = body[:end], body[end:]
        keyword = match.group(1)
        body = body[len(match.group(0)):]
        # Further '+ PROPERTY' style clauses after the wiring stay as they are.
        tail = ""
        extra = re.search(r"\s\+\s", body)
        if extra:
            body, tail = body[:extra.start()], body[extra.start():]
        statements = re.split(r"\bNEW\b", body)
        rewritten = []
        for part in statements:
            tokens = TOKEN.findall(part)
            if tokens:
                rewritten += split_statement(tokens, defined)
        if len(rewritten) > len([s for s in statements if s.strip()]):
            changed += 1
        indent = buffer[0][:len(buffer[0]) - len(buffer[0].lstrip())]
        out = [indent + head.strip() + "\n", f"      + {keyword} {rewritten[0]}\n"]
        out += [f"      NEW {line}\n" for line in rewritten[1:]]
        out[-1] = out[-1].rstrip("\n") + (tail + " " if tail else " ") + rest.strip() + "\n"
        return out

    for line in lines:
        if line.startswith("NETS "):
            inside = True
            output.append(line)
            continue
        if line.startswith("END NETS"):
            inside = False
            output.append(line)
            continue
        if not inside:
            output.append(line)
            continue
        if line.lstrip().startswith("- "):
            net_text = [line]
        else:
            net_text.append(line)
        if line.rstrip().endswith(";"):
            output += flush(net_text)
            net_text = []
    if net_text:
        raise ValueError("the NETS section ends inside a net")
    return output, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", help="write here instead of in place")
    args = parser.parse_args()
    with open(args.def_file) as handle:
        lines = handle.readlines()
    try:
        output, changed = convert(lines)
    except (ValueError, IndexError) as error:
        print(f"def_segments: {args.def_file}: {error}", file=sys.stderr)
        return 1
    target = args.out or args.def_file
    with open(target + ".tmp", "w") as handle:
        handle.writelines(output)
    os.replace(target + ".tmp", target)
    print(f"def_segments: {changed} nets split into two-point segments in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

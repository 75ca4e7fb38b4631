#!/usr/bin/env python3
"""List the routed paths of a DEF that the detailed router reads back as non-orthogonal.

The router's reader (io::Parser::updateNetRouting) starts a new segment at a turn
only when the next point has no extension, so a path that turns into an extended
point, ( x1 y1 ) ( x1 y2 ) ( x2 y2 ext ), becomes one diagonal segment from
( x1 y1 ) to ( x2 y2 ), and the router stops with DRT-1010. Extraction writes such
paths when it reorders a routed block's wires.
"""
import re
import sys

TOKEN = re.compile(r"\(|\)|;|[^\s();]+")


def nets_section(lines):
    inside = False
    for line in lines:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            return
        if inside:
            yield line


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def misread(statement):
    tokens = TOKEN.findall(statement)
    name = tokens[1] if len(tokens) > 1 else "?"
    found = []
    index = 0
    layer = None
    begin = end = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = tokens[index + 1]
            begin = end = None
            index += 2
            continue
        if token == "RECT":
            index += 7
            continue
        if token == "(":
            close = tokens.index(")", index)
            fields = tokens[index + 1:close]
            index = close + 1
            if layer is None:
                continue
            x = last[0] if fields[0] == "*" else int(fields[0])
            y = last[1] if fields[1] == "*" else int(fields[1])
            extended = len(fields) > 2
            point = (x, y)
            last = point
            if begin is None:
                begin = point
            elif end is None:
                end = point
            elif not extended:
                if (begin[0] == end[0]) != (end[0] == x):
                    begin = end
                end = point
            else:
                if begin[0] != x and begin[1] != y:
                    found.append((layer, begin, end, point))
                end = point
            continue
        if token in (";", "+"):
            if token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = None
            index += 1
            continue
        if layer is not None and begin is not None and re.match(r"^[A-Za-z_]", token):
            # A via starts the next path at its point
            begin = last
            end = None
        index += 1
    return name, found


def main():
    with open(sys.argv[1]) as handle:
        lines = handle.readlines()
    nets = 0
    paths = 0
    for statement in statements(nets_section(lines)):
        if not statement.lstrip().startswith("-"):
            continue
        name, found = misread(statement)
        if found:
            nets += 1
            paths += len(found)
            for layer, begin, end, point in found:
                print(f"{name} {layer} {begin} {end} {point}")
    print(f"def_misread: {nets} nets, {paths} paths turn into an extended point", file=sys.stderr)


if __name__ == "__main__":
    main()

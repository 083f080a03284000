#!/usr/bin/env python3
"""Copy a DEF for streaming, with each explicitly extended routing point starting a segment of its own.

    tools/def_stream_paths.py IN.def OUT.def

The router's ECO patches end some paths in a short step with an extension of 0, as in
M2 ( 368793 22797 ) ( 368220 * ) ( 368217 * 0 ). OpenROAD gives the segment before it the default
extension at ( 368220 * ), while KLayout's DEF reader draws the path as one polyline and leaves
that end 6 nm short, so the GDS lacks metal that the database has. Such a point gets a NEW
statement from the point before it, which both readers draw the same way.
"""
import re
import sys

VIA = re.compile(r"^via(\d)_?(\d)", re.IGNORECASE)


def rewrite_net(tokens):
    out = []
    layer = None
    taper = False
    chain = 0
    last = None
    index = 0
    split = 0
    in_route = False
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            in_route = True
            out.append(token)
            layer = tokens[index + 1]
            out.append(layer)
            index += 2
            taper = index < len(tokens) and tokens[index] == "TAPER"
            if taper:
                out.append("TAPER")
                index += 1
            chain = 0
            continue
        if token == "+" and in_route and index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER"):
            in_route = False
        if in_route and token == "(":
            close = tokens.index(")", index)
            fields = tokens[index + 1:close]
            x = last[0] if fields[0] == "*" else int(fields[0])
            y = last[1] if fields[1] == "*" else int(fields[1])
            if len(fields) == 3 and chain >= 2:
                out += ["NEW", layer] + (["TAPER"] if taper else []) + ["(", str(last[0]), str(last[1]), ")"]
                chain = 1
                split += 1
            out += tokens[index:close + 1]
            last = (x, y)
            chain += 1
            index = close + 1
            continue
        if in_route and VIA.match(token):
            pair = VIA.match(token).groups()
            number = re.sub(r"\D", "", layer)
            layer = "M" + (pair[1] if number == pair[0] else pair[0])
            chain = 1
        out.append(token)
        index += 1
    return out, split


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        sys.exit(f"{sys.argv[1]}: no NETS section")
    body = text[start.end():end.start()]
    pieces = []
    splits = 0
    for statement in re.split(r"(?<=;)\n", body):
        if not statement.strip():
            pieces.append(statement)
            continue
        tokens = statement.split()
        rewritten, split = rewrite_net(tokens)
        splits += split
        pieces.append(" ".join(rewritten) if split else statement)
    open(sys.argv[2], "w").write(text[:start.end()] + "\n".join(pieces) + text[end.start():])
    print(f"{sys.argv[2]}: {splits} explicitly extended points given segments of their own")


if __name__ == "__main__":
    main()

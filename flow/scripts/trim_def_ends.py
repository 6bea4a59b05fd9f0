#!/usr/bin/env python3
"""Drop zero-extension wire ends that lie inside their own wire's end, from a routed DEF.

The router leaves a few end points of 3 nm after the last segment, written with an extension of 0.
KLayout's DEF reader applies that extension to the whole path end, so the GDS loses the 9 nm that
the database gives the previous segment. Dropping the point keeps the database's shape.

Usage: trim_def_ends.py IN.def OUT.def
"""

import re
import sys

POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(\s+-?\d+)?\s*\)")
TOKEN = re.compile(r"\(\s*(?:\*|-?\d+)\s+(?:\*|-?\d+)(?:\s+-?\d+)?\s*\)|\S+")


def trim(text, limit):
    """Return the NETS text without short zero-extension end points, and their count."""
    tokens = TOKEN.findall(text)
    kept = []
    previous = None
    previous_extension = None
    run = 0
    dropped = 0
    for index, token in enumerate(tokens):
        match = POINT.fullmatch(token)
        if not match:
            if token in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD", ";", "+"):
                previous = None
                run = 0
            elif previous is not None and not token.startswith("M"):
                # A via starts a new run of segments at the current point
                run = 1
            kept.append(token)
            continue
        x_text, y_text, extension = match.groups()
        x = previous[0] if x_text == "*" else int(x_text)
        y = previous[1] if y_text == "*" else int(y_text)
        following = tokens[index + 1] if index + 1 < len(tokens) else ";"
        is_end = following in ("NEW", ";", "+")

        # Drop the point only where a segment of the same run ends at the previous point with the
        # default extension, which then covers it
        if (extension is not None and int(extension) == 0 and is_end and run >= 2
                and previous_extension is None and abs(x - previous[0]) + abs(y - previous[1]) <= limit):
            dropped += 1
            continue
        previous = (x, y)
        previous_extension = extension
        run += 1
        kept.append(token)
    return " ".join(kept), dropped


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # Rewrite only the signal nets, which hold the router's wires
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    header = text[start:text.index(";", start) + 1]
    nets, dropped = trim(text[start + len(header):end], limit=9)

    with open(target, "w") as handle:
        handle.write(text[:start] + header + "\n" + nets.replace(" ; ", " ;\n") + "\n" + text[end:])
    print(f"trim_def_ends: dropped {dropped} zero-extension end points of 9 nm or less")


if __name__ == "__main__":
    main()

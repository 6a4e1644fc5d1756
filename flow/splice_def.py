"""Splice the wiring of the changed nets, routed in a scratch design, into the patched DEF.

Every other net keeps its wiring from the patched DEF, byte for byte. A changed net must be routed
in the scratch design, unless the change left it with one pin, and must have no wiring in the
patched one.
"""

import argparse
import re
import sys


def net_entries(text, path):
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit(f"{path}: no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        entries[match.group(1)] = (start.end() + match.start(), start.end() + match.end(), match.group(0))
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the patched DEF")
    parser.add_argument("--routed", required=True, help="the scratch design's DEF")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        sys.exit(f"{args.nets}: no nets")
    design = open(args.design).read()
    routed = open(args.routed).read()
    design_entries = net_entries(design, args.design)
    routed_entries = net_entries(routed, args.routed)

    replacements = []
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in design_entries else escaped
        if key not in design_entries or key not in routed_entries:
            sys.exit(f"net {name} is missing from {args.design if key not in design_entries else args.routed}")
        old = design_entries[key][2]
        new = routed_entries[key][2]
        if "ROUTED" in old:
            sys.exit(f"net {name} still has wiring in {args.design}")
        pins = lambda entry: sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]))
        if pins(old) != pins(new):
            sys.exit(f"net {name} has other pins in {args.routed}")
        # a net that the change left with its driver alone has nothing to route
        if "ROUTED" not in new and len(pins(new)) > 1:
            sys.exit(f"net {name} was not routed in {args.routed}")
        replacements.append((design_entries[key][0], design_entries[key][1], new))

    output = []
    position = 0
    for start, end, text in sorted(replacements):
        output.append(design[position:start])
        output.append(text)
        position = end
    output.append(design[position:])
    with open(args.out, "w") as out:
        out.write("".join(output))
    print(f"spliced {len(replacements)} nets into {args.out}")


if __name__ == "__main__":
    main()

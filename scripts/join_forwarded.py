#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# join_forwarded.py - forwarded clock arcs into a block's timing model
# ------------------------------------------------------------------------------
"""Usage: join_forwarded.py --pin cfg_clk_o MODEL.lib FORWARDED.lib"""

import argparse
import re
import sys


class Unread(Exception):
    pass


def group_end(text, start):
    """Index just past the brace that closes the group opening at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise Unread(f"unbalanced group at offset {start}")


def pin_span(text, pin):
    match = re.search(r'\n\s*pin\("%s"\)\s*\{' % re.escape(pin), text)
    if not match:
        raise Unread(f'no pin("{pin}")')
    return match.start() + 1, group_end(text, match.start())


def timing_groups(body):
    groups = []
    for match in re.finditer(r"\n(\s*)timing\(\)\s*\{", body):
        groups.append(body[match.start() + 1:group_end(body, match.start())])
    return groups


def library_name(text):
    match = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
    if not match:
        raise Unread("no library group")
    return match.group(1)


def join(model, forwarded, pin):
    if library_name(model) != library_name(forwarded):
        raise Unread(f"libraries differ: {library_name(model)} and {library_name(forwarded)}")

    start, end = pin_span(model, pin)
    if timing_groups(model[start:end]):
        raise Unread(f"{pin} already has arcs in the model")
    start_f, end_f = pin_span(forwarded, pin)
    arcs = timing_groups(forwarded[start_f:end_f])
    if not arcs or not all(re.search(r'timing_type\s*:\s*rising_edge', arc) for arc in arcs):
        raise Unread(f"{pin} has no rising_edge arcs in the forwarded model")

    # Templates the arcs use, renamed so they stand beside the model's own
    renamed = {}
    for name in sorted(set(re.findall(r"\((template_\d+)\)", "".join(arcs)))):
        match = re.search(r"\n\s*lu_table_template\(%s\)\s*\{" % name, forwarded)
        if not match:
            raise Unread(f"template {name} not found")
        renamed[name] = (f"forwarded_{name}", forwarded[match.start() + 1:group_end(forwarded, match.start())])
    arcs = [re.sub(r"\((template_\d+)\)", lambda m: f"({renamed[m.group(1)][0]})", arc) for arc in arcs]
    templates = [re.sub(r"\((template_\d+)\)", lambda m: f"({renamed[m.group(1)][0]})", body, count=1)
                 for _, body in renamed.values()]

    close = model.rindex("\n", start, model.rindex("}", start, end)) + 1
    joined = model[:close] + "\n".join(arcs) + "\n" + model[close:]
    cell = re.search(r"\n\s*cell\s*\(", joined)
    if not cell:
        raise Unread("no cell group")
    return joined[:cell.start() + 1] + "\n".join(templates) + "\n" + joined[cell.start() + 1:], len(arcs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("model")
    parser.add_argument("forwarded")
    args = parser.parse_args()
    try:
        with open(args.model) as handle:
            model = handle.read()
        with open(args.forwarded) as handle:
            forwarded = handle.read()
        joined, count = join(model, forwarded, args.pin)
    except (OSError, Unread) as error:
        print(f"join_forwarded: {args.model}: {error}", file=sys.stderr)
        return 1
    with open(args.model, "w") as handle:
        handle.write(joined)
    print(f"{args.model}: {count} arcs of {args.pin} joined")
    return 0


if __name__ == "__main__":
    sys.exit(main())

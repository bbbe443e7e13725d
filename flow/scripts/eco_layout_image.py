#!/usr/bin/env python3
"""Routed layout picture of lrx_top with the spares that a metal patch uses."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import top_layout_image as picture  # noqa: E402


def used_spares(patch):
    used = set()
    with open(patch) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if words and words[0] == "spare":
                used.add(words[1])
    if not used:
        sys.exit(f"layout picture: {patch} names no spare")
    return used


def main():
    # the patch comes first, then the arguments of top_layout_image.py
    patch = sys.argv.pop(1)
    used = used_spares(patch)
    print(f"layout picture: {len(used)} spares used by {patch}")

    # draw the used spares last, over the free ones
    picture.GROUPS.append(("used spares", 0x000000))
    picture.FRAMED = picture.FRAMED + ("used spares",)
    plain_group = picture.group_name

    def group_name(name, master):
        if name.replace("\\", "") in used:
            return "used spares"
        return plain_group(name, master)

    picture.group_name = group_name
    picture.main()


if __name__ == "__main__":
    main()

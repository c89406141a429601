#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

BAD = "dpdcap_channel_fast.lib"
SOURCE = "dpdcap_channel_slow.lib"


def pin_blocks(text):
    """{pin: (start, end)} of every pin group, braces included."""
    blocks = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    blocks[match.group(1)] = (match.start(), position + 1)
                    break
        else:
            raise ValueError(f"pin {match.group(1)} is not closed")
    return blocks


def main():
    parser = argparse.ArgumentParser(description="Copies a views folder by links, with the channel's fast Liberty "
                                                 "carrying the slow corner's output pins.")
    parser.add_argument("views")
    parser.add_argument("out")
    options = parser.parse_args()
    views = Path(options.views).resolve()
    out = Path(options.out)

    for level in ("dpdcap_channel", "dpdcap_top"):
        target = out / level
        if target.exists():
            shutil.rmtree(target)
        target.mkdir(parents=True)
        for source in sorted((views / level).iterdir()):
            if not (level == "dpdcap_channel" and source.name == BAD):
                (target / source.name).symlink_to(source)

    fast = (views / "dpdcap_channel" / BAD).read_text()
    slow = (views / "dpdcap_channel" / SOURCE).read_text()
    fast_blocks = pin_blocks(fast)
    slow_blocks = pin_blocks(slow)
    outputs = [pin for pin, (start, end) in slow_blocks.items()
               if re.search(r"direction\s*:\s*output\s*;", slow[start:end])]
    if not outputs:
        raise SystemExit("no output pin in the slow Liberty")
    missing = [pin for pin in outputs if pin not in fast_blocks]
    if missing:
        raise SystemExit(f"output pins missing from the fast Liberty: {missing[:5]}")

    # replace from the end so that the earlier offsets stay valid
    text = fast
    for pin in sorted(outputs, key=lambda pin: fast_blocks[pin][0], reverse=True):
        start, end = fast_blocks[pin]
        source_start, source_end = slow_blocks[pin]
        text = text[:start] + slow[source_start:source_end] + text[end:]
    if text == fast:
        raise SystemExit("the slow output pins are the same as the fast ones")
    header = (f"/* written by tests/cases/views_bad_liberty.py from {BAD}, with the {len(outputs)} output pins "
              f"of {SOURCE}, so that every clock-to-output arc is the slow corner's */\n")
    (out / "dpdcap_channel" / BAD).write_text(header + text)
    print(f"{out / 'dpdcap_channel' / BAD}: {len(outputs)} output pins taken from {SOURCE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import re
import sys


def drop_reset(text, register):
    blocks = list(re.finditer(r"always_ff\s*@\(\s*posedge\s+\w+\s+or\s+negedge\s+(\w+)\s*\)", text))
    for index, block in enumerate(blocks):
        end = blocks[index + 1].start() if index + 1 < len(blocks) else len(text)
        body = text[block.end():end]
        reset = block.group(1)
        branch = re.search(r"if\s*\(\s*!\s*%s\s*\)\s*begin(.*?)end\s+else" % reset, body, re.S)
        if not branch or not re.search(r"\b%s\s*<=" % re.escape(register), branch.group(1)):
            continue
        # the reset branch stays in place but can never be taken
        sensitivity = re.sub(r"\s+or\s+negedge\s+\w+", "", block.group(0))
        body = body[:branch.start()] + "if (1'b0) begin" + body[branch.start() + branch.group(0).index("begin") + 5:]
        return text[:block.start()] + sensitivity + body + text[end:]
    raise SystemExit("no register %s under a reset" % register)


def main():
    source, register, output = sys.argv[1:4]
    open(output, "w").write(drop_reset(open(source).read(), register))
    print("removed the reset of %s in %s" % (register, source))


if __name__ == "__main__":
    main()

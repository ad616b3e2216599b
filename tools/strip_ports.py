#!/usr/bin/env python3

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    for port in ports:
        names = [name.strip() for name in header[1].split(",")]
        if port not in names:
            sys.exit(f"{source}: no port {port}")
        kept = ", ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\\?{re.escape(port)}\s*;)", r"\1wire\2", text, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: no single output declaration of {port}")
        header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()

import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

# module header up to the end of its port list
start = text.index("module ")
header_end = text.index(");", start) + 2
header = text[:header_end]
body = text[header_end:]

for port in ports:
    name = re.escape(port)
    header, count = re.subn(r"\s*\b" + name + r"\b\s*,", "", header, count=1)
    if not count:
        header, count = re.subn(r",\s*\b" + name + r"\b(?=\s*\))", "", header, count=1)
    if not count:
        sys.exit(f"{source}: no port {port} in the header")

    # the port's net stays as a wire, so that its drivers keep their connection
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + name + r"\s*;)", r"\1wire\2", body, count=1, flags=re.M)
    if not count:
        sys.exit(f"{source}: no output declaration of {port}")

open(target, "w").write(header + body)

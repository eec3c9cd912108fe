import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# the port list of the first module, then its declaration
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"{source}: no module header")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"{source}: no port {port}")
names.remove(port)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                      r"wire\1" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"{source}: no output declaration of {port}")
open(target, "w").write(text)

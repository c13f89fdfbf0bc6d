# Writes a copy of a DEF with its first placed cell moved east by one site, for the released-DEF
# check to fail on:
#   make released-def-case
import re
import sys

SITE_DBU = 54                                   # asap7sc7p5t site width, 0.054 um at 1000 DBU

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("\nCOMPONENTS ")
placed = re.compile(r"\+ PLACED \( (\d+) (\d+) \)")
match = placed.search(text, start)
if match is None:
    sys.exit(f"move_component: no placed component in {source}")
x, y = int(match.group(1)), int(match.group(2))
moved = f"+ PLACED ( {x + SITE_DBU} {y} )"
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"moved the component at ({x}, {y}) to ({x + SITE_DBU}, {y})")

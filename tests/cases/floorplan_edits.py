# Writes a copy of a compact level's placed DEF with three faults for the floorplan check to fail on:
# the die 20 um wider (over 19,000 um2), two west pins swapped, and a row in the west routing gap.
#   make LEVEL=rdi_compact floorplan-case
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Die
match = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", text, re.M)
if match is None:
    sys.exit(f"floorplan_edits: no DIEAREA in {source}")
width, height = int(match.group(1)), int(match.group(2))
text = text[:match.start()] + f"DIEAREA ( 0 0 ) ( {width + 20000} {height} ) ;" + text[match.end():]

# Pins
placed = {}
for name in ("spec_tdata[0]", "spec_tdata[1]"):
    pin = re.compile(r"^    - " + re.escape(name) + r" \+ NET .*?\+ PLACED \( (-?\d+) (-?\d+) \)", re.M | re.S)
    match = pin.search(text)
    if match is None:
        sys.exit(f"floorplan_edits: no placed pin {name} in {source}")
    placed[name] = match
first, second = placed["spec_tdata[0]"], placed["spec_tdata[1]"]
edits = sorted([(first.start(2), first.end(2), second.group(2)), (second.start(2), second.end(2), first.group(2))],
               reverse=True)
for start, end, value in edits:
    text = text[:start] + value + text[end:]

# Row in the west gap, beside the south-west bank
match = re.search(r"^ROW ", text, re.M)
row = "ROW ROW_GAP asap7sc7p5t 2160 20250 FS DO 60 BY 1 STEP 54 0 ;\n"
text = text[:match.start()] + row + text[match.start():]

open(target, "w").write(text)
print(f"die {width + 20000} x {height}, spec_tdata[0] and [1] swapped, one row in the west gap")

import sys

NET = "net59"
OWN_WIRE = "NEW M2 ( 108729 9765 ) ( 108945 * )"
HALVES = ["NEW M2 ( 108729 9765 ) ( 108837 * )", "NEW M2 ( 108837 9765 ) ( 108945 * )"]
BRANCH_FOOT = "NEW M3 ( 108837 9756 ) ( * 9765 )"
PIN_VIA = ["NEW M1 ( 108819 11925 ) VIA12", "NEW M2 ( 108819 11925 ) ( 108837 * )"]


def fail(message):
    sys.exit(f"net59_split: {message}")


# NET59 OF THE FINAL DEF
source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
start = next((number for number, line in enumerate(lines) if line.startswith(f"    - {NET} ")), None)
if start is None:
    fail(f"no {NET} in {source}")
end = start
while not lines[end].rstrip().endswith(";"):
    end += 1
paths = lines[start:end + 1]
paths[-1] = paths[-1].rstrip()[:-1].rstrip()
keys = [line.strip() for line in paths]

# SPLICE AS IN RUN R22
# The branch ran along the net's own M2 wire both ways from its via, and the splice kept both its
# halves beside the whole wire. The VIA12 on the flag's SE came later and goes too.
if keys[-2:] != PIN_VIA:
    fail(f"{NET} does not end with the VIA12 on spare_3_2/SE")
if keys.count(HALVES[0]) != 1 or keys[keys.index(HALVES[0]) + 1] != HALVES[1] or keys.count(BRANCH_FOOT) != 1:
    fail(f"{NET} has no M2 wire split at x = 108837 under the branch")
position = keys.index(HALVES[0])
paths[position:position + 2] = ["      " + OWN_WIRE]
del paths[-2:]
foot = next(number for number, line in enumerate(paths) if line.strip() == BRANCH_FOOT)
paths.insert(foot + 1, "      " + HALVES[0])
paths.append("      " + HALVES[1] + " ;")
lines[start:end + 1] = paths
open(target, "w").write("\n".join(lines))
print(f"{NET}: {OWN_WIRE[4:]} restored beside the branch's halves, VIA12 on spare_3_2/SE removed")

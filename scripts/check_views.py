# Hand-off view check

import itertools
import os
import re

import pya

failures = []


def fail(message):
    print(f"FAIL: {message}")
    failures.append(message)


def present(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        return False
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")
        return False
    return True


# Find the first name that a pattern captures, reading line by line
def first_name(path, pattern):
    expression = re.compile(pattern)
    with open(path, errors="replace") as text:
        for line in text:
            found = expression.match(line)
            if found:
                return found.group(1)
    return None


def cell_body(path):
    with open(path, errors="replace") as text:
        body = text.read()
    start = body.find("cell (")
    return body[start:] if start >= 0 else ""


corner_list = corners.split()
text_views = {
    f"{design}.lef": r"\s*MACRO\s+(\S+)",
    f"{design}.v": rf"\s*module\s+({design})\b",
    f"{design}.pg.v": rf"\s*module\s+({design})\b",
    f"{design}.spef": r'\*DESIGN\s+"([^"]+)"',
    f"{design}.sdc": r"current_design\s+(\S+)",
}
for corner in corner_list:
    text_views[f"{design}_{corner}.lib"] = r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)'

# Check the GDS top cell
gds = os.path.join(views, f"{design}.gds")
print(f"Checking {gds}")
if present(gds):
    layout = pya.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(f"{gds} has top cells {tops}, not {design} alone")

# Check the name in each text view
for name, pattern in text_views.items():
    path = os.path.join(views, name)
    print(f"Checking {path}")
    if not present(path):
        continue
    found = first_name(path, pattern)
    if found != design:
        fail(f"{path} names {found or 'no cell'}, not {design}")

# Compare the corners' timing
for first, second in itertools.combinations(corner_list, 2):
    first_path = os.path.join(views, f"{design}_{first}.lib")
    second_path = os.path.join(views, f"{design}_{second}.lib")
    if not (os.path.isfile(first_path) and os.path.isfile(second_path)):
        continue
    if cell_body(first_path) == cell_body(second_path):
        fail(f"{second_path} has the same timing as {first_path}")

if failures:
    print(f"VIEWS CHECK FAIL: {len(failures)} faults")
else:
    print("VIEWS CHECK PASS")

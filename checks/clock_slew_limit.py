#!/usr/bin/env python3
# Clock-path slew limit in the constraints

import re
import sys
from pathlib import Path

# Join continued lines and drop comments
def commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), start=1):
        line = re.sub(r"(^|;)\s*#.*$", r"\1", line).strip()
        if line:
            yield number, line


# Find every slew limit on clock paths
# A limit with -clock_path needs a measurement at every clock tree pin on
# the final layout, which the project does not make yet, so such a limit
# fails here until that measurement exists. A limit whose arguments come
# from variables can't be read, and fails too.
limits = []
unread = []
for path in sys.argv[1:]:
    if not Path(path).is_file():
        sys.exit(f"clock_slew_limit: no constraint file {path}")
    for number, line in commands(path):
        if not re.search(r"\bset_max_transition\b", line):
            continue
        if "-clock_path" in line:
            limits.append(f"{path}:{number}")
        elif "$" in line or re.search(r"\[(?!get_|all_)", line):
            unread.append(f"{path}:{number}")
    print(f"clock_slew_limit: read {path}")

if limits or unread:
    found = ", ".join(limits + unread)
    print(f"own: FAIL clock_path_slew  a clock-path slew limit, or one that can't be read, at {found}, and no measurement of it exists")
    sys.exit(1)
print(f"own: PASS clock_path_slew  not needed, no set_max_transition -clock_path in {' '.join(sys.argv[1:])}")

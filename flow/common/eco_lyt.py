"""Copy of a layout's KLayout technology file for a DEF in another folder.

The flow writes LEF paths relative to the folder of its own DEF. Streamed
from elsewhere with those paths, the GDS would lose its vias with only a
warning, so the copy gives every LEF path in full.
"""

import os
import re
import sys

source, def_folder, target = sys.argv[1:4]
text = open(source).read()
paths = re.findall(r"<lef-files>([^<]+)</lef-files>", text)
if not paths:
    sys.exit(f"eco_lyt: no LEF paths in {source}")


def absolute(match):
    path = os.path.normpath(os.path.join(os.path.realpath(def_folder), match.group(1)))
    if not os.path.isfile(path):
        sys.exit(f"eco_lyt: {match.group(1)} is no file from {def_folder}")
    return f"<lef-files>{path}</lef-files>"


text = re.sub(r"<lef-files>([^<]+)</lef-files>", absolute, text)
open(target, "w").write(text)
print(f"eco_lyt: {len(paths)} LEF paths in full")

#!/usr/bin/env python3
"""A copy of a DEF with only the named nets, their cells and the SRAMs, for a picture."""

import re
import sys

source, names, target = sys.argv[1], set(sys.argv[2].split()), sys.argv[3]
text = open(source).read()
text = re.sub(r"(?ms)^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS\n", "", text)

start = re.search(r"(?m)^NETS \d+ ;\n", text)
end = re.search(r"(?m)^END NETS\n", text)
kept = [entry for entry in re.split(r"(?m)^(?=    - )", text[start.end():end.start()])
        if entry.strip() and entry.split()[1] in names]
if len(kept) != len(names):
    sys.exit("picture: %d of %d nets found in %s" % (len(kept), len(names), source))
cells = {inst for entry in kept for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0])}
text = text[:start.start()] + "NETS %d ;\n" % len(kept) + "".join(kept) + text[end.start():]

start = re.search(r"(?m)^COMPONENTS \d+ ;\n", text)
end = re.search(r"(?m)^END COMPONENTS\n", text)
components = [entry for entry in re.split(r"(?m)^(?=    - )", text[start.end():end.start()])
              if entry.strip() and (entry.split()[1] in cells or entry.split()[2].startswith("RM_"))]
open(target, "w").write(text[:start.start()] + "COMPONENTS %d ;\n" % len(components) + "".join(components)
                        + text[end.start():])

import os
import re
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
shutil.rmtree(target, ignore_errors=True)
views = sorted(name for name in os.listdir(source) if not name.endswith(".new"))


def folder(name, left_out=()):
    path = os.path.join(target, name)
    os.makedirs(path)
    for view in views:
        if view not in left_out:
            os.symlink(os.path.realpath(os.path.join(source, view)), os.path.join(path, view))
    return path


# Lengthen the setup of map_valid by 8 ns in the slow Liberty
path = folder("liberty")
os.remove(os.path.join(path, "cta_slow.lib"))
text = open(os.path.join(source, "cta_slow.lib")).read()
start = text.index('pin("map_valid")')
end = text.index("\n    pin(", start)
block = text[start:end]
setup = block.index("timing_type : setup_rising")
raised = block[:setup] + re.sub(r'values\("([-0-9.]+)"\)', lambda m: f'values("{float(m.group(1)) + 8.0:.5f}")',
                                block[setup:block.index("}\n      }", setup) + 9])
raised += block[block.index("}\n      }", setup) + 9:]
if raised == block:
    sys.exit("no setup arc of map_valid in cta_slow.lib")
open(os.path.join(path, "cta_slow.lib"), "w").write(text[:start] + raised + text[end:])
print("FAULT liberty: map_valid setup 8 ns longer in cta_slow.lib")

# Swap the pins paddr[0] and paddr[1] in the LEF
path = folder("lef")
os.remove(os.path.join(path, "cta.lef"))
text = open(os.path.join(source, "cta.lef")).read()
rects = {}
for name in ("paddr[0]", "paddr[1]"):
    found = re.search(r"  PIN " + re.escape(name) + r"\n.*?\s(RECT\s[^;]*;)", text, re.S)
    if not found:
        sys.exit(f"no pin {name} in cta.lef")
    rects[name] = found
first, second = rects["paddr[0]"], rects["paddr[1]"]
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
        + text[second.end(1):])
open(os.path.join(path, "cta.lef"), "w").write(text)
print(f"FAULT lef: paddr[0] and paddr[1] swapped ({first.group(1)} and {second.group(1)})")

# Leave out the fast Liberty and the GDS
folder("missing", left_out=("cta_fast.lib", "cta.gds"))
print("FAULT missing: no cta_fast.lib and no cta.gds")

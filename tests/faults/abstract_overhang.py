# deliberate test fault
# ----------------------------------------------------------------------------
# abstract_overhang.py : close an abstract's metal layers beyond its edges
# ----------------------------------------------------------------------------

import re
import sys

OVERHANG_UM = 0.023


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    if size is None:
        sys.exit(f"abstract_overhang.py: no SIZE in {source}")
    width, height = size.group(1), size.group(2)
    outline = re.compile(rf"(LAYER M\d ;\s*RECT\s+)0 0 {re.escape(width)} {re.escape(height)} ;")
    top = float(height) + OVERHANG_UM
    text, count = outline.subn(rf"\g<1>0 -{OVERHANG_UM} {width} {top:g} ;", text)
    if count == 0:
        sys.exit(f"abstract_overhang.py: no metal layer of {source} is closed over the outline")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"abstract_overhang.py: {count} metal layers closed {OVERHANG_UM} um beyond the south and north edges")


if __name__ == "__main__":
    main()

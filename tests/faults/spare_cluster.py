#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_cluster.py : fault, one spare cluster taken out of a DEF
# ----------------------------------------------------------------------------

import re
import sys


def main():
    source, cluster, target = sys.argv[1], sys.argv[2], sys.argv[3]
    pattern = re.compile(rf"^\s*- spare_{cluster}_\S+ ")
    removed = 0
    with open(source) as handle, open(target, "w") as out:
        in_components = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            if in_components and pattern.match(line):
                removed += 1
                # A component may run over several lines up to its semicolon.
                while not line.rstrip().endswith(";"):
                    line = next(handle)
                continue
            out.write(line)
    if removed == 0:
        print(f"spare_cluster: no spare of cluster {cluster} in {source}")
        sys.exit(1)
    print(f"spare_cluster: {removed} cells of cluster {cluster} taken out")


if __name__ == "__main__":
    main()

# deliberate test fault
# ----------------------------------------------------------------------------
# model_slew_index.py : shrink the input slew indexes of a model copy
# ----------------------------------------------------------------------------

import re
import sys

SLEW_AXES = ("constrained_pin_transition", "input_net_transition")


def main():
    source, target, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(source) as handle:
        lines = handle.readlines()

    # Every template axis of an input slew is scaled, so the tables end
    # short of the slews that they were characterized for.
    variables = {}
    scaled = 0
    for number, line in enumerate(lines):
        if "lu_table_template" in line:
            variables = {}
        match = re.match(r"\s*variable_(\d) : (\w+);", line)
        if match:
            variables[match.group(1)] = match.group(2)
        match = re.match(r'(\s*index_(\d)\(")([^"]*)("\);.*)', line, re.S)
        if match and variables.get(match.group(2)) in SLEW_AXES:
            values = ",".join(f"{float(value) * scale:g}" for value in match.group(3).split(","))
            lines[number] = f"{match.group(1)}{values}{match.group(4)}"
            scaled += 1
    if scaled == 0:
        sys.exit(f"model_slew_index.py: no input slew axis in {source}")
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"model_slew_index.py: {scaled} slew axes scaled by {scale:g} in {target}")


if __name__ == "__main__":
    main()

# deliberate test fault
# ----------------------------------------------------------------------------
# model_delay.py : slow one output arc in a timing model copy
# ----------------------------------------------------------------------------

import re
import sys

EXTRA_PS = 30.0
TABLE = re.compile(r"(cell_(?:rise|fall)\(\w+\) \{\s*values)(\(.*?\))(?=;)", re.S)


def main():
    source, target, pin = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"model_delay.py: no pin {pin} in {source}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end

    # Every clock-to-output delay table of the pin gets the extra delay.
    def slower_number(match):
        return f"{float(match.group(0)) + EXTRA_PS:.2f}"

    def slower(match):
        return match.group(1) + re.sub(r"-?\d+(?:\.\d+)?", slower_number, match.group(2))

    group = TABLE.sub(slower, text[start:end])
    if group == text[start:end]:
        sys.exit(f"model_delay.py: pin {pin} has no delay table")
    with open(target, "w") as handle:
        handle.write(text[:start] + group + text[end:])
    print(f"model_delay.py: {pin} is {EXTRA_PS:.0f} ps slower in {target}")


if __name__ == "__main__":
    main()

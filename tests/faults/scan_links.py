# deliberate test fault
# ----------------------------------------------------------------------------
# scan_links.py : swap or cut scan links in a netlist copy
# ----------------------------------------------------------------------------

import re
import sys

SCAN_INPUT = re.compile(r"(\n\s*SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((?:[^;]*?))\.SI\(([^()]*)\)", re.S)
TURN_REGISTER = re.compile(r"(\\scan_turn\[\d+\]\S*)\s*\([^;]*?\.D\(([^()]*)\)[^;]*?\.QN\(([^()]*)\)[^;]*;", re.S)


def main():
    mode, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    matches = list(SCAN_INPUT.finditer(text))
    if len(matches) < 3:
        sys.exit(f"scan_links.py: fewer than three scan flops in {source}")

    # The scan inputs of the first and third scan flop in file order trade
    # nets, or the first one is tied low, or the loads of the first turn
    # register's output are moved to its input, so the chain skips it.
    if mode == "turn":
        turn = TURN_REGISTER.search(text)
        if not turn:
            sys.exit(f"scan_links.py: no turn register in {source}")
        data, output = turn.group(2), turn.group(3)
        body = text[:turn.start()] + "\0" + text[turn.end():]
        token = re.compile(rf"(?<![\w$\\]){re.escape(output)}(?![\w$])")
        body = "".join(line if re.match(r"\s*wire\b", line) else token.sub(data, line)
                       for line in body.splitlines(keepends=True))
        text = body.replace("\0", turn.group(0))
        print(f"scan_links.py: loads of {turn.group(1)} QN ({output}) moved to its D ({data})")
        with open(target, "w") as handle:
            handle.write(text)
        return
    first, third = matches[0], matches[2]
    if mode == "swap":
        replacements = [(first, third.group(3)), (third, first.group(3))]
    elif mode == "cut":
        replacements = [(first, "1'b0")]
    else:
        sys.exit("scan_links.py: mode is swap, cut or turn")
    for match, net in sorted(replacements, key=lambda item: item[0].start(3), reverse=True):
        text = text[:match.start(3)] + net + text[match.end(3):]
        print(f"scan_links.py: {match.group(2)} SI now on {net}")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

"""Break one scan chain in a copy of a netlist, for the shift simulation's self-test.

The scan data input of the flop at a given place on a chain is tied low, so
nothing that enters the chain before it reaches the chain's output.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="'chain order instance' lines from the stitch stage")
    parser.add_argument("chain", type=int)
    parser.add_argument("order", type=int)
    parser.add_argument("out")
    args = parser.parse_args()

    instance = None
    with open(args.chains) as chains:
        for line in chains:
            fields = line.split()
            if line.startswith("#") or len(fields) != 3:
                continue
            if int(fields[0]) == args.chain and int(fields[1]) == args.order:
                instance = fields[2]
    if instance is None:
        sys.exit(f"break_chain: no flop {args.order} on chain {args.chain}")

    text = open(args.netlist).read()
    # the netlist escapes names that hold dots, brackets or dollars
    head = re.compile(r"^ *\w+ +\\?" + re.escape(instance) + r" +\(", re.MULTILINE)
    found = head.search(text)
    if found is None:
        sys.exit(f"break_chain: {instance} not found in {args.netlist}")
    end = text.index(");", found.end())
    cell = text[found.start():end]
    broken, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", cell)
    if count != 1:
        sys.exit(f"break_chain: {instance} has {count} scan data pins")
    with open(args.out, "w") as out:
        out.write(text[:found.start()] + broken + text[end:])
    print(f"break_chain: scan data of {instance} (chain {args.chain}, flop {args.order}) tied low")


if __name__ == "__main__":
    main()

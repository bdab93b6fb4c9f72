#!/usr/bin/env python3
"""Copy of an OpenRCX rules file with every capacitance scaled.

Sign-off times the slow corner with the kit's nominal rules' capacitance
times 1.12. The copy lets the layout's own extraction see the same wires.
Resistance tables (RESOVER) and the resistance column of the others stay.
"""
import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("rules")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    scaled = 0
    resistance_table = False
    with open(args.rules) as source, open(args.output, "w") as out:
        for line in source:
            fields = line.split()
            if fields[:1] == ["Metal"] and len(fields) >= 3:
                resistance_table = fields[2].startswith("RES")
            if len(fields) == 4 and not resistance_table:
                try:
                    values = [float(field) for field in fields]
                except ValueError:
                    out.write(line)
                    continue
                values[1] *= args.factor
                values[2] *= args.factor
                out.write(" ".join([fields[0], f"{values[1]:.6g}", f"{values[2]:.6g}", fields[3]]) + "\n")
                scaled += 1
                continue
            out.write(line)
    if scaled == 0:
        raise SystemExit(f"no capacitance rows found in {args.rules}")
    print(f"{scaled} capacitance rows scaled by {args.factor}")


if __name__ == "__main__":
    main()

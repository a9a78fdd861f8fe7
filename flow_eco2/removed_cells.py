"""Cells of a start DEF that a later DEF no longer holds, for the except list of the sign-off's frozen placement."""
import argparse
import re


def components(path):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match and not match.group(2).startswith(("FILLER", "TAPCELL", "DECAP")):
                    names.add(match.group(1).replace("\\", ""))
    if not names:
        raise SystemExit(f"removed_cells: no components in {path}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    arguments = parser.parse_args()
    removed = sorted(components(arguments.start) - components(arguments.final))
    print(f"# {len(removed)} cells removed")
    print("except = [" + ", ".join(f'"{name}"' for name in removed) + "]")


if __name__ == "__main__":
    main()

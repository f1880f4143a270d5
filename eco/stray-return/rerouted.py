#!/usr/bin/env python3
"""Nets whose routing differs between release 1.0's final DEF and the ECO's, split into those that the ECO
changed and those that the router moved. Usage: rerouted.py BEFORE_DEF AFTER_DEF ECO_NETS [MORE_NETS...]"""

import sys


def routes(path):
    nets = {}
    with open(path) as file:
        inside = False
        name, text = None, []
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- ") and name is None:
                name, text = stripped.split()[1].replace("\\", ""), []
            elif name is not None:
                text.append(stripped)
            if name is not None and stripped.endswith(";"):
                routing = [part for part in text if not part.startswith("(")]
                nets[name] = "\n".join(routing)
                name = None
    if not nets:
        sys.exit(f"rerouted: no NETS section in {path}")
    return nets


def main():
    before, after = routes(sys.argv[1]), routes(sys.argv[2])
    changed = set()
    for path in sys.argv[3:]:
        with open(path) as file:
            changed.update(line.strip().replace("\\", "") for line in file if line.strip())
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    differ = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    moved = [name for name in differ if name not in changed]
    print(f"nets rerouted {len(differ) + len(added)}: {len(added)} new, {len(differ) - len(moved)} changed by the ECO, "
          f"{len(moved)} moved by the router")
    print(f"nets removed {len(removed)}")
    for label, names in (("new", added), ("changed", [name for name in differ if name in changed]),
                         ("moved", moved), ("removed", removed)):
        for name in names:
            print(f"{label} {name}")


if __name__ == "__main__":
    main()

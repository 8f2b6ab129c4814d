#!/usr/bin/env python3
# ==================================================================
#  eco_top_frozen.py : late change's top layout against the frozen top
# ==================================================================

"""Usage: eco_top_frozen.py FROZEN.def CHANGED.def

Passes only when the two DEFs are equal, so that no cell is added,
removed, moved or resized and no net is routed again. A changed layout
fails here; signoff's own frozen check judges that case."""

import sys


# ---- sections ------------------------------------------------------

def entries(path, section):
    """Each statement of a DEF section, by its name"""
    found = {}
    inside = False
    current = None
    seen_end = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if text.startswith(section + " "):
                    inside = True
                continue
            if text.startswith("END " + section):
                seen_end = True
                break
            if text.startswith("- "):
                current = text.split()[1]
                found[current] = [text]
            elif current is not None:
                found[current].append(text)
    if not inside or not seen_end:
        raise ValueError(f"{path}: no complete {section} section")
    return found


def main():
    if len(sys.argv) != 3:
        print("eco_top_frozen: FAIL, usage: eco_top_frozen.py FROZEN.def CHANGED.def")
        return 1
    frozen_path, changed_path = sys.argv[1], sys.argv[2]

    try:
        frozen_cells = entries(frozen_path, "COMPONENTS")
        changed_cells = entries(changed_path, "COMPONENTS")
        frozen_nets = entries(frozen_path, "NETS")
        changed_nets = entries(changed_path, "NETS")
        with open(frozen_path, "rb") as handle:
            frozen_bytes = handle.read()
        with open(changed_path, "rb") as handle:
            changed_bytes = handle.read()
    except (OSError, ValueError) as error:
        print(f"eco_top_frozen: FAIL, {error}")
        return 1

    # ---- figures ---------------------------------------------------

    added = sorted(set(changed_cells) - set(frozen_cells))
    removed = sorted(set(frozen_cells) - set(changed_cells))
    changed = sorted(name for name in set(frozen_cells) & set(changed_cells)
                     if frozen_cells[name] != changed_cells[name])
    rerouted = sorted(name for name in set(changed_nets)
                      if changed_nets.get(name) != frozen_nets.get(name))
    print(f"cells              {len(frozen_cells)} frozen, {len(changed_cells)} after the change")
    print(f"cells_added        {len(added)}")
    print(f"cells_removed      {len(removed)}")
    print(f"cells_changed      {len(changed)} (moved, resized or swapped)")
    print(f"nets               {len(frozen_nets)} frozen, {len(changed_nets)} after the change")
    print(f"nets_rerouted      {len(rerouted)}")
    for label, names in (("added", added), ("removed", removed), ("changed", changed),
                         ("rerouted", rerouted)):
        for name in names[:5]:
            print(f"  {label}: {name}")

    # ---- verdict ---------------------------------------------------

    if frozen_bytes == changed_bytes:
        print("eco_top_frozen: PASS, the two layouts are equal")
        return 0
    print("eco_top_frozen: FAIL, the layouts differ")
    return 1


if __name__ == "__main__":
    sys.exit(main())

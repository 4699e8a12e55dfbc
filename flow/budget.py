"""New port budgets of the partition from flat timing and the partition's own timing.

Usage: budget.py FLAT_GROUPS BLOCK_DIR

FLAT_GROUPS is the group table of `make flat-timing` (build/flat/summary.txt). BLOCK_DIR holds
CORNER_MODE/groups.txt from flow/budget.tcl, the partition timed alone under its budgets.
"""
import sys
from pathlib import Path

PERIOD = {"func": 1176.0, "scan_shift": 10000.0}
GROUPS = ["vault_inputs", "vault_outputs", "out_bus", "tag_credit", "config", "reset", "scan"]


def budgets_before(mode):
    top = 0.6 * PERIOD[mode]
    table = {group: (top, 0.0) for group in GROUPS}
    table["vault_inputs"] = (470.0, -30.0)
    table["vault_outputs"] = (500.0, 0.0)
    return table


def read_flat(path):
    flat = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 7 and fields[2] in GROUPS:
            corner, mode, group, setup, setup_copy, hold, hold_copy = fields
            flat[corner, mode, group] = (float(setup), setup_copy, float(hold), hold_copy)
    return flat


def read_block(folder):
    block = {}
    for corner in ("SS", "FF"):
        for mode in PERIOD:
            path = Path(folder) / f"{corner}_{mode}" / "groups.txt"
            for line in path.read_text().splitlines():
                _, group, setup, hold = line.split()
                block[corner, mode, group] = (float(setup), float(hold))
    return block


def main():
    flat = read_flat(sys.argv[1])
    block = read_block(sys.argv[2])
    missing = [key for key in block if key not in flat] + [key for key in flat if key not in block]
    if missing or len(block) != 2 * 2 * len(GROUPS):
        sys.exit(f"FAIL: the tables do not match: {missing}")

    print(f"{'mode':10} {'group':14} {'max':>7} {'new':>7} {'min':>7} {'new':>7}"
          f" {'S_flat':>7} {'S_part':>7} {'H_flat':>7} {'H_part':>7} {'corner':>6}")
    for mode in PERIOD:
        for group in GROUPS:
            budget_max, budget_min = budgets_before(mode)[group]

            # Setup binds at SS. The partition keeps half the flat slack, the top the other half.
            flat_setup = flat["SS", mode, group][0]
            block_setup = block["SS", mode, group][0]
            new_max = budget_max + block_setup - flat_setup / 2

            # One min budget serves both corners. Each corner's candidate halves its flat hold
            # slack; the one whose smaller share, over both corners, is larger is taken.
            best = None
            for corner in ("SS", "FF"):
                shift = flat[corner, mode, group][2] / 2 - block[corner, mode, group][1]
                shares = []
                for other in ("SS", "FF"):
                    block_share = block[other, mode, group][1] + shift
                    shares += [block_share, flat[other, mode, group][2] - block_share]
                if best is None or min(shares) > best[0]:
                    best = (min(shares), shift, corner)
            new_min = budget_min + best[1]

            print(f"{mode:10} {group:14} {budget_max:7.1f} {round(new_max):7d} {budget_min:7.1f}"
                  f" {round(new_min):7d} {flat_setup:7.1f} {block_setup:7.1f}"
                  f" {flat[best[2], mode, group][2]:7.1f} {block[best[2], mode, group][1]:7.1f}"
                  f" {best[2]:>6}")


if __name__ == "__main__":
    main()
